// Row window of the row pass
module iqt_pass_window #(
    parameter SLOTS = 6
) (
    input  wire                  clk,
    input  wire                  test_enable,
    input  wire                  write,
    input  wire [2:0]            write_slot,
    input  wire [1:0]            write_word,
    input  wire [63:0]           write_data,
    input  wire [SLOTS*4-1:0]    read_index,
    output reg  [SLOTS*16-1:0]   values
);

    wire [SLOTS*256-1:0] slots;

    // Store a returned bank word. Each 32-bit half of a word has its own
    // clock gate, open in the cycle that writes that word.
    generate
        genvar s;
        genvar k;
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            for (k = 0; k < 8; k = k + 1) begin : g_slice
                wire       slice_clk;
                reg [31:0] bits;

                iqt_clock_gate u_gate_slot (
                    .clk(clk),
                    .enable(write && write_slot == s && write_word == k / 2),
                    .test_enable(test_enable),
                    .gated_clk(slice_clk)
                );

                always @(posedge slice_clk) begin
                    bits <= write_data[32*(k%2) +: 32];
                end

                assign slots[256*s+32*k +: 32] = bits;
            end
        end
    endgenerate

    // read each slot at its own TU's input index
    integer r;

    always @(posedge clk) begin
        for (r = 0; r < SLOTS; r = r + 1)
            values[r*16 +: 16] <= slots[256*r+read_index[4*r +: 4]*16 +: 16];
    end

endmodule
