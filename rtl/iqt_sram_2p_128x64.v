// Two-port 128x64 SRAM wrapper

module iqt_sram_2p_128x64 (
    input  wire        read_clk,
    input  wire        re,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        write_clk,
    input  wire        we,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [3:0]  wmask
);

    // Spread each lane's mask bit over its 16 bits
    wire [63:0] bit_mask;

    assign bit_mask = {{16{wmask[3]}}, {16{wmask[2]}}, {16{wmask[1]}}, {16{wmask[0]}}};

    fakeregfile_128x64 u_macro (
        .rclk(read_clk),
        .ren_in(re),
        .raddr_in(raddr),
        .rdata_out(rdata),
        .wclk(write_clk),
        .wen_in(we),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in(bit_mask)
    );

endmodule
