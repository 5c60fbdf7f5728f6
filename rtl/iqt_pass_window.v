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
    input  wire                  write_shift,
    input  wire [SLOTS*4-1:0]    read_index,
    output reg  [SLOTS*16-1:0]   values
);

    wire [SLOTS*256-1:0] slots;

    // Store a returned bank word. Each 32-bit half of a word has its own
    // clock gate, open in the cycle that writes that word. A row of a
    // 4-wide TU at x offset 2 comes as two words, whose lanes 2-3 and 0-1
    // go to the first two halves of the slot.
    wire [63:0] shifted_data = write_shift ? {write_data[31:0], write_data[63:32]} : write_data;

    wire [7:0] half_write;

    assign half_write[0] = (write_word == 2'd0);
    assign half_write[1] = (write_word == {1'b0, write_shift});
    assign half_write[2] = ~write_shift & (write_word == 2'd1);
    assign half_write[3] = ~write_shift & (write_word == 2'd1);
    assign half_write[4] = (write_word == 2'd2);
    assign half_write[5] = (write_word == 2'd2);
    assign half_write[6] = (write_word == 2'd3);
    assign half_write[7] = (write_word == 2'd3);

    generate
        genvar s;
        genvar k;
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            for (k = 0; k < 8; k = k + 1) begin : g_slice
                wire       slice_clk;
                reg [31:0] bits;

                iqt_clock_gate u_gate_slot (
                    .clk(clk),
                    .enable(write && write_slot == s && half_write[k]),
                    .test_enable(test_enable),
                    .gated_clk(slice_clk)
                );

                always @(posedge slice_clk) begin
                    bits <= ((k < 2) ? shifted_data[32*(k%2) +: 32] : write_data[32*(k%2) +: 32]);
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
