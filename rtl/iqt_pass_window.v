// Row window of the row pass
module iqt_pass_window #(
    parameter SLOTS = 6
) (
    input  wire                  clk,
    input  wire                  write,
    input  wire [2:0]            write_slot,
    input  wire [1:0]            write_word,
    input  wire [63:0]           write_data,
    input  wire [SLOTS*4-1:0]    read_index,
    output reg  [SLOTS*16-1:0]   values
);

    reg [255:0] slot [0:SLOTS-1];

    integer s;
    integer w;

    // Store a returned bank word. Each word takes a constant select, because a
    // variable-base write elaborates to a shift whose netlist form simulates wrongly.
    always @(posedge clk) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            for (w = 0; w < 4; w = w + 1) begin
                if (write && write_slot == s && write_word == w)
                    slot[s][64*w +: 64] <= write_data;
            end
        end
    end

    // read each slot at its own TU's input index
    always @(posedge clk) begin
        for (s = 0; s < SLOTS; s = s + 1)
            values[s*16 +: 16] <= slot[s][read_index[4*s +: 4]*16 +: 16];
    end

endmodule
