// Result words to the bank write port
module iqt_pass_output #(
    parameter ROW = 0,
    parameter GROUPS = 3
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       test_enable,
    input  wire                       joint_sign,
    input  wire                       bit_depth_10,

    input  wire                       capture,
    input  wire [GROUPS*25-1:0]       capture_groups,
    input  wire [37:0]                capture_units,
    input  wire [GROUPS*2-1:0]        capture_layout,
    input  wire                       land,
    input  wire [GROUPS*4*WIDTH-1:0]  plus,
    input  wire [GROUPS*4*WIDTH-1:0]  minus,

    output reg                        wr_valid,
    input  wire                       wr_ready,
    output reg                        wr_unit,
    output reg  [1:0]                 wr_comp,
    output reg  [5:0]                 wr_y,
    output reg  [3:0]                 wr_w,
    output reg  [3:0]                 wr_mask,
    output wire [63:0]                wr_data,
    output reg                        wr_joint,
    output reg  [1:0]                 wr_joint_comp,
    output wire [63:0]                wr_joint_data,
    output reg                        row_done,
    output wire                       open,
    output wire                       park,
    output wire                       waiting,
    output wire                       unpark,
    output wire                       hold,
    output wire                       empty
);

    localparam WIDTH = ROW ? 13 : 16;
    localparam WORDS = 2 * GROUPS;

    // Layouts: plain words, column butterfly pairs, row butterfly pairs
    // with the second word reversed, and two 4-point rows per group. In the
    // column pass the third value marks a group of two output rows.
    localparam PLAIN = 2'd0;
    localparam COLUMN_PAIR = 2'd1;
    localparam ROW_PAIR = 2'd2;
    localparam ROW_FOUR = 2'd3;
    localparam COLUMN_DUAL = 2'd2;

    wire [GROUPS*25-1:0] groups;
    reg  [37:0]          units;
    wire [GROUPS*2-1:0]  layout;
    reg                  in_flight;
    reg  [WORDS-1:0]     pending;
    reg  [WORDS-1:0]     select;
    reg                  current_narrow;
    reg                  parked;

    integer g;

    // A chunk of the column pass with TUs of partial writes lets the next
    // chunk finish while its words wait for the banks' read-modify-writes.
    // That chunk waits parked: its results stay in the lanes' accumulators
    // while words are pending, and its description stays in the pass's
    // chunk register until its results land.
    wire words_left = (pending != {WORDS{1'b0}});
    wire capture_current = capture & ~park;

    assign waiting = (ROW == 0) & parked;
    assign park = (ROW == 0) & current_narrow & ~in_flight & words_left & ~parked;
    assign unpark = land & waiting;
    assign hold = (ROW == 0) & words_left;

    // mark the words of a landed chunk
    wire [GROUPS*25-1:0] landing_groups = waiting ? capture_groups : groups;
    reg  [WORDS-1:0]     landed;

    always @(*) begin
        for (g = 0; g < GROUPS; g = g + 1) begin
            landed[2*g] = landing_groups[25*g];
            landed[2*g+1] = landing_groups[25*g] & landing_groups[25*g+24];
        end
    end

    // The picked word is the lowest pending word. It is kept as a one-hot
    // register, loaded from the next pending state, to keep the pick out
    // of the data path.
    wire found = (select != {WORDS{1'b0}});

    function automatic [WORDS-1:0] lowest;
        input [WORDS-1:0] words;
        integer           w;
        reg               seen;
        begin
            lowest = {WORDS{1'b0}};
            seen = 1'b0;
            for (w = 0; w < WORDS; w = w + 1) begin
                if (words[w] && !seen) begin
                    lowest[w] = 1'b1;
                    seen = 1'b1;
                end
            end
        end
    endfunction

    wire advance = found & (~wr_valid | wr_ready);

    // A result word of a TU at x offset 2 is two partial writes, lanes 2-3
    // of its word and lanes 0-1 of the next one. A word of a group with two
    // output rows is two partial writes as well, one to each row. The word
    // stays picked until its second write has advanced.
    reg  half_sent;
    wire split_word;
    wire word_done = ~split_word | half_sent;

    wire [WORDS-1:0] remaining = (advance && word_done) ? pending & ~select : pending;
    wire [WORDS-1:0] pending_next = land ? landed : remaining;

    always @(posedge clk) begin
        if (rst) begin
            in_flight <= 1'b0;
            parked <= 1'b0;
            pending <= {WORDS{1'b0}};
            select <= {WORDS{1'b0}};
            half_sent <= 1'b0;
        end else begin
            if (capture_current)
                in_flight <= 1'b1;
            else if (land)
                in_flight <= 1'b0;
            if (capture & park)
                parked <= 1'b1;
            else if (land)
                parked <= 1'b0;
            pending <= pending_next;
            select <= lowest(pending_next);
            if (advance)
                half_sent <= split_word & ~half_sent;
        end
    end

    // Mark a chunk that holds a TU of partial writes.
    reg capture_narrow;
    reg [18:0] capture_fields;

    always @(*) begin
        capture_narrow = 1'b0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            capture_fields = capture_groups[25*g+1] ? capture_units[37:19] : capture_units[18:0];
            if (capture_groups[25*g] && (capture_fields[4] || capture_fields[1]))
                capture_narrow = 1'b1;
        end
    end

    // Hold the description of the chunk whose words go out, one gate for
    // each group's fields and one for the unit fields. A parked chunk's
    // description loads as its results land.
    wire load_current = capture_current | unpark;
    wire units_clk;

    iqt_clock_gate u_gate_units (
        .clk(clk),
        .enable(load_current),
        .test_enable(test_enable),
        .gated_clk(units_clk)
    );

    always @(posedge units_clk) begin
        units <= capture_units;
        current_narrow <= (ROW == 0) & capture_narrow;
    end

    generate
        genvar c;
        for (c = 0; c < GROUPS; c = c + 1) begin : g_capture
            wire group_clk;

            iqt_clock_gate u_gate_group (
                .clk(clk),
                .enable(load_current),
                .test_enable(test_enable),
                .gated_clk(group_clk)
            );

            reg [24:0] group_fields;
            reg [1:0]  group_layout;

            always @(posedge group_clk) begin
                group_fields <= capture_groups[25*c +: 25];
                group_layout <= capture_layout[2*c +: 2];
            end

            assign groups[25*c +: 25] = group_fields;
            assign layout[2*c +: 2] = group_layout;
        end
    endgenerate

    assign open = (~in_flight & ~words_left & ~waiting) | park;
    assign empty = ~in_flight & ~words_left & ~waiting & ~wr_valid;

    // Gather the picked word's values and place. In the column pass the
    // second word of a group is always the minus half of a butterfly.
    reg [WIDTH-1:0] plus_value [0:3];
    reg [WIDTH-1:0] minus_value [0:3];
    reg [24:0]      group;
    reg [1:0]       group_layout;
    reg             second;
    integer         k;

    always @(*) begin
        group = 25'd0;
        group_layout = 2'd0;
        second = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            plus_value[k] = {WIDTH{1'b0}};
            minus_value[k] = {WIDTH{1'b0}};
        end
        for (g = 0; g < WORDS; g = g + 1) begin
            if (select[g]) begin
                group = group | groups[25*(g/2) +: 25];
                group_layout = group_layout | layout[2*(g/2) +: 2];
                second = second | g[0];
                for (k = 0; k < 4; k = k + 1) begin
                    if (ROW == 0 && g % 2 == 1)
                        plus_value[k] = plus_value[k] | minus[(4*(g/2)+k)*WIDTH +: WIDTH];
                    else
                        plus_value[k] = plus_value[k] | plus[(4*(g/2)+k)*WIDTH +: WIDTH];
                    minus_value[k] = minus_value[k] | minus[(4*(g/2)+k)*WIDTH +: WIDTH];
                end
            end
        end
    end

    // Unit fields, msb first: unit, comp, x4, y4, joint mode, one rounding,
    // x offset 2, y offset 2, 2-point row pairs, 2 samples wide, final
    // residual.
    wire [18:0] unit_fields = group[1] ? units[37:19] : units[18:0];
    wire        final_word = unit_fields[0];
    wire        two_wide = unit_fields[1];
    wire        row_pairs = (ROW == 0) & unit_fields[2];
    wire        y_half = unit_fields[3];
    wire        x_half = unit_fields[4];
    wire        one_d = unit_fields[5];
    wire [1:0]  joint_mode = unit_fields[7:6];
    wire [1:0]  comp = unit_fields[17:16];
    wire [5:0]  tu_y = second ? group[18:13] : group[7:2];
    wire [3:0]  tu_w = second ? group[22:19] : group[11:8];
    wire        tu_row_last = second ? group[23] : group[12];

    // the second write of a dual word goes to the next output row, which
    // lies one row down for the plus half and one row up for the minus half
    wire        dual = (ROW == 0) & (group_layout == COLUMN_DUAL);
    wire        dual_second = dual & half_sent;
    wire [5:0]  dual_step = dual_second ? (second ? 6'h3f : 6'd1) : 6'd0;
    wire        rotate = x_half ^ dual_second;

    assign split_word = (x_half & ~two_wide) | dual;

    // arrange the values in column order
    reg [WIDTH-1:0] arranged [0:3];
    reg [WIDTH-1:0] value [0:3];

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            arranged[k] = plus_value[k];
        case (ROW ? group_layout : PLAIN)
            ROW_PAIR: begin
                if (second) begin
                    for (k = 0; k < 4; k = k + 1)
                        arranged[k] = minus_value[3-k];
                end
            end
            ROW_FOUR: begin
                if (second) begin
                    arranged[0] = plus_value[2];
                    arranged[1] = plus_value[3];
                    arranged[2] = minus_value[3];
                    arranged[3] = minus_value[2];
                end else begin
                    arranged[2] = minus_value[1];
                    arranged[3] = minus_value[0];
                end
            end
            default: begin
            end
        endcase

        // Swap the lane pairs of a TU at x offset 2, and bring the second
        // row of a dual word to the TU's lanes.
        for (k = 0; k < 4; k = k + 1)
            value[k] = arranged[rotate ? k ^ 2 : k];
    end

    // Finish the rounding of narrow lines. A 2-wide column pass result
    // gets the 2-point row transform of each lane pair: 64 * (a + b) and
    // 64 * (a - b), rounded by 20 - bit depth, are a + b and a - b rounded
    // by 14 - bit depth. A one-rounding line arrives shifted but not
    // rounded, and the last 4 bits (column pass) or 1 bit (row pass) of its
    // shift round it here.
    reg  [WIDTH:0]   result [0:3];
    reg  [WIDTH+1:0] pair_total [0:3];
    reg  [WIDTH+1:0] first_term [0:3];
    reg  [WIDTH+1:0] second_term [0:3];
    wire             short_shift = one_d | bit_depth_10 | (ROW != 0);
    wire [WIDTH+1:0] pair_offset = (ROW != 0) ? 'd1 : (short_shift ? 'd8 : 'd32);
    wire             finish_here = row_pairs | one_d;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (row_pairs) begin
                first_term[k] = {{2{value[k & 2][WIDTH-1]}}, value[k & 2]};
                second_term[k] = {{2{value[k | 1][WIDTH-1]}}, value[k | 1]};
                // subtract as the complement, with its carry in the sum
                if (k % 2 == 1)
                    second_term[k] = ~second_term[k];
            end else begin
                first_term[k] = {{2{value[k][WIDTH-1]}}, value[k]};
                second_term[k] = {(WIDTH+2){1'b0}};
            end
            pair_total[k] = first_term[k] + second_term[k] + pair_offset + {{(WIDTH+1){1'b0}}, row_pairs && k % 2 == 1};
            if (!finish_here)
                result[k] = {value[k][WIDTH-1], value[k]};
            else if (ROW != 0)
                result[k] = {pair_total[k][WIDTH+1], pair_total[k][WIDTH+1:1]};
            else if (short_shift)
                result[k] = {{3{pair_total[k][WIDTH+1]}}, pair_total[k][WIDTH+1:4]};
            else
                result[k] = {{5{pair_total[k][WIDTH+1]}}, pair_total[k][WIDTH+1:6]};
        end
    end

    // clip residuals and derive the joint chroma word
    reg  [63:0] residual_word;
    reg  [63:0] joint_word;
    reg  [12:0] narrow;
    reg  [13:0] signed_value;
    reg  [13:0] joint_source;
    reg  [11:0] residual_sample;
    reg  [11:0] joint_sample;
    reg  [63:0] plain_word;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (result[k][WIDTH:12] == {(WIDTH-11){1'b0}} || result[k][WIDTH:12] == {(WIDTH-11){1'b1}})
                narrow = result[k][12:0];
            else
                narrow = result[k][WIDTH] ? 13'h1000 : 13'h0fff;
            if (narrow[12:11] == 2'b00 || narrow[12:11] == 2'b11)
                residual_sample = narrow[11:0];
            else
                residual_sample = narrow[12] ? 12'h800 : 12'h7ff;
            signed_value = joint_sign ? (14'd0 - {narrow[12], narrow}) : {narrow[12], narrow};
            joint_source = (joint_mode == 2'd2) ? signed_value : {signed_value[13], signed_value[13:1]};
            if (joint_source[13:11] == 3'b000 || joint_source[13:11] == 3'b111)
                joint_sample = joint_source[11:0];
            else
                joint_sample = joint_source[13] ? 12'h800 : 12'h7ff;
            residual_word[16*k +: 16] = {{4{residual_sample[11]}}, residual_sample};
            joint_word[16*k +: 16] = {{4{joint_sample[11]}}, joint_sample};
            plain_word[16*k +: 16] = $signed(value[k]);
        end
    end

    // load the output register
    reg wr_row_last;

    always @(posedge clk) begin
        if (rst) begin
            wr_valid <= 1'b0;
            row_done <= 1'b0;
        end else begin
            if (advance)
                wr_valid <= 1'b1;
            else if (wr_ready)
                wr_valid <= 1'b0;
            row_done <= wr_valid & wr_ready & wr_row_last;
        end
    end

    // Partial writes go only to chroma banks.
    always @(posedge clk) begin
        if (!rst)
            assert (!(wr_valid && wr_mask != 4'b1111 && wr_comp == 2'd0));
    end

    // The lane mask of the write is reset, because the banks choose a
    // read-modify-write from it.
    always @(posedge clk) begin
        if (rst)
            wr_mask <= 4'b1111;
        else if (advance)
            wr_mask <= two_wide ? (x_half ? 4'b1100 : 4'b0011) : (x_half ? (half_sent ? 4'b0011 : 4'b1100) : 4'b1111);
    end

    // Clock the write request only when a word advances into it: one gate
    // for the place, two for each data word.
    wire       place_clk;
    wire [3:0] word_clk;

    iqt_clock_gate u_gate_place (
        .clk(clk),
        .enable(advance),
        .test_enable(test_enable),
        .gated_clk(place_clk)
    );

    always @(posedge place_clk) begin
        wr_unit <= unit_fields[18];
        wr_comp <= comp;
        wr_y <= {unit_fields[11:8], y_half, 1'b0} + tu_y + dual_step;
        wr_w <= unit_fields[15:12] + tu_w + {3'd0, half_sent & ~dual};
        wr_joint <= final_word & (joint_mode != 2'd0);
        wr_joint_comp <= (comp == 2'd1) ? 2'd2 : 2'd1;
        wr_row_last <= tu_row_last & (word_done | dual);
    end

    generate
        genvar h;
        for (h = 0; h < 2; h = h + 1) begin : g_word
            iqt_clock_gate u_gate_data (
                .clk(clk),
                .enable(advance),
                .test_enable(test_enable),
                .gated_clk(word_clk[h])
            );

            iqt_clock_gate u_gate_joint (
                .clk(clk),
                .enable(advance),
                .test_enable(test_enable),
                .gated_clk(word_clk[2+h])
            );

            // Residual samples are held as 12 bits and sign-extended at the
            // port, since their upper four bits copy the sign.
            reg [23:0] joint_half;

            always @(posedge word_clk[2+h]) begin
                joint_half <= {joint_word[32*h+16 +: 12], joint_word[32*h +: 12]};
            end

            assign wr_joint_data[32*h +: 32] = {{4{joint_half[23]}}, joint_half[23:12], {4{joint_half[11]}}, joint_half[11:0]};

            if (ROW) begin : g_residual
                reg [23:0] data_half;

                always @(posedge word_clk[h]) begin
                    data_half <= {residual_word[32*h+16 +: 12], residual_word[32*h +: 12]};
                end

                assign wr_data[32*h +: 32] = {{4{data_half[23]}}, data_half[23:12], {4{data_half[11]}}, data_half[11:0]};
            end else begin : g_value
                reg [31:0] data_half;

                always @(posedge word_clk[h]) begin
                    data_half <= final_word ? residual_word[32*h +: 32] : plain_word[32*h +: 32];
                end

                assign wr_data[32*h +: 32] = data_half;
            end
        end
    endgenerate

endmodule
