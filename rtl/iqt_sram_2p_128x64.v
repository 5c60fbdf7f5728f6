// Two-port 128x64 SRAM wrapper

module iqt_sram_2p_128x64 (
    input  wire        read_clk,
    input  wire        re,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        write_clk,
    input  wire        we,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata
);

    // Write whole words only
    fakeregfile_128x64 u_macro (
        .rclk(read_clk),
        .ren_in(re),
        .raddr_in(raddr),
        .rdata_out(rdata),
        .wclk(write_clk),
        .wen_in(we),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in({64{1'b1}})
    );

endmodule
