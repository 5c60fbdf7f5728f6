// Dequantizer

module iqt_dequant (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,

    // Beats from the intake
    input  wire        beat_valid,
    output wire        beat_ready,
    input  wire [1:0]  beat_kind,
    input  wire [7:0]  beat_pos,
    input  wire        beat_last,
    input  wire [63:0] beat_data,

    // Picture settings
    input  wire        bit_depth_10,
    input  wire        scaling_on,

    // Scaling-list writes
    input  wire        scale_wr_valid,
    input  wire [7:0]  scale_wr_addr,
    input  wire [63:0] scale_wr_data,

    // Coefficient buffer writes
    output reg         cw_valid,
    output reg         cw_slot,
    output reg  [4:0]  cw_row,
    output reg  [2:0]  cw_word,
    output reg  [63:0] cw_data,
    output reg  [3:0]  cw_mask,
    input  wire [1:0]  slot_busy,

    // Descriptor queue
    output wire        dq_valid,
    input  wire        dq_ready,
    output wire [35:0] dq_data,

    // Coded-map marks
    output reg         mark_valid,
    output reg         mark_unit,
    output reg  [1:0]  mark_comp,
    output reg  [3:0]  mark_x4,
    output reg  [3:0]  mark_y4,
    output reg  [1:0]  mark_joint,
    output reg  [2:0]  mark_log2w,
    output reg  [2:0]  mark_log2h,
    output reg         mark_x_half,
    output reg         mark_y_half,

    // Unit sizes
    output reg         size_valid,
    output reg         size_unit,
    output reg  [4:0]  size_w4,
    output reg  [4:0]  size_h4,

    output wire        idle
);

    localparam KIND_COEF = 2'd0;
    localparam KIND_HEADER = 2'd1;
    localparam KIND_END = 2'd3;

    localparam TRANSFORM_SKIP = 2'd3;
    localparam MARKER = {8'd0, 2'b11, 26'd0};

    // Coefficient group shapes
    localparam SHAPE_4X4 = 3'd0;
    localparam SHAPE_16X1 = 3'd1;
    localparam SHAPE_1X16 = 3'd2;
    localparam SHAPE_8X2 = 3'd3;
    localparam SHAPE_2X8 = 3'd4;
    localparam SHAPE_2X2 = 3'd5;

    // DC values of matrices 14 to 21 sit in word 224, those of 22 to 27 in word 225
    localparam DC_WORD = 8'd224;

    localparam signed [38:0] CLIP_HIGH = 39'sd32767;
    localparam signed [38:0] CLIP_LOW = -39'sd32768;

    // Stage words: kind, position, last, slot and lane mask, then the stage's data
    localparam CONTROL = 16;
    localparam S1_WIDTH = CONTROL + 64;
    localparam S3_WIDTH = CONTROL + 92;
    localparam S4_WIDTH = CONTROL + 92 + 32;
    localparam S5_WIDTH = CONTROL + 108 + 108 + 24;
    localparam S6_WIDTH = CONTROL + 124 + 20;

    // Gates of each stage, each clocking at most 32 flops
    localparam S1_GATES = (S1_WIDTH + 31) / 32;
    localparam S3_GATES = (S3_WIDTH + 31) / 32;
    localparam S4_GATES = (S4_WIDTH + 31) / 32;
    localparam S5_GATES = (S5_WIDTH + 31) / 32;
    localparam S6_GATES = (S6_WIDTH + 31) / 32;

    // Give the size of one sub-partition of a grouped ISP CU, else the TU's size.
    // A 4x8 or 8x4 CU splits in two, every other grouped CU in four.
    function automatic [5:0] part_size;
        input [2:0] log2w;
        input [2:0] log2h;
        input [1:0] isp;
        reg   [2:0] cut;
        begin
            cut = (({1'b0, log2w} + {1'b0, log2h}) == 4'd5) ? 3'd1 : 3'd2;
            part_size = {log2w, log2h};
            if (isp == 2'd2) begin
                part_size[5:3] = log2w - cut;
            end
            if (isp == 2'd1) begin
                part_size[2:0] = log2h - cut;
            end
        end
    endfunction

    // Input control
    reg         fill_slot;
    reg  [1:0]  slot_claimed;
    reg         tu_open;
    reg  [1:0]  outstanding;
    wire        accept;
    wire        beat_pushes;
    wire        header_ok;
    wire        credit_ok;
    wire        push_done;

    // Beats split into word writes
    reg  [2:0]  group_shape;
    reg  [2:0]  beat_shape;
    reg  [1:0]  beat_part;
    reg  [1:0]  last_part_index;
    wire [5:0]  beat_part_size;
    wire        last_part;
    wire        item_ready;
    wire        issue;
    wire        item_last;
    reg  [7:0]  item_pos;
    reg  [3:0]  item_mask;
    reg  [63:0] item_data;
    wire [2:0]  gx;
    wire [2:0]  gy;
    wire [1:0]  beat_row;

    // Stage 1: registered beat
    reg         s1_valid;
    wire [S1_WIDTH-1:0] s1_word;
    wire [S1_WIDTH-1:0] s1_next;
    wire [1:0]  s1_kind;
    wire [7:0]  s1_pos;
    wire        s1_last;
    wire        s1_slot;
    wire [3:0]  s1_mask;
    wire [63:0] s1_data;

    // Header fields
    wire [1:0]  header_comp;
    wire [3:0]  header_x4;
    wire [3:0]  header_y4;
    wire [2:0]  header_log2w;
    wire [2:0]  header_log2h;
    wire [1:0]  header_tr_hor;
    wire [1:0]  header_tr_ver;
    wire [2:0]  header_rc;
    wire [2:0]  header_rr;
    wire [6:0]  header_qp;
    wire        header_intra;
    wire [1:0]  header_joint;
    wire        header_dep_quant;
    wire        header_bypass;
    wire        header_x_half;
    wire        header_y_half;
    wire [1:0]  header_isp;
    wire [3:0]  header_sub_coded;
    wire [2:0]  part_log2w;
    wire [2:0]  part_log2h;
    wire [4:0]  row_local;
    wire [4:0]  column_local;

    // Header decode
    wire        skip;
    wire        flat;
    wire        dep_quant;
    wire [2:0]  size_class;
    reg  [4:0]  matrix_id;
    wire [1:0]  matrix_log2;
    wire [2:0]  row_code;
    wire [2:0]  col_code;
    wire [6:0]  qp_scaled;
    wire [13:0] qp_times_43;
    wire [3:0]  qp_div6;
    wire [2:0]  qp_mod6;
    wire [3:0]  log2_sum;
    wire        rect;
    reg  [6:0]  level_scale;
    wire [3:0]  bit_depth;
    wire [4:0]  bd_shift;
    wire [4:0]  net_shift;

    // Per-slot TU parameters
    wire [27:0] slot_desc [0:1];
    wire [7:0]  slot_extra [0:1];
    wire [4:0]  slot_row_local [0:1];
    wire [4:0]  slot_column_local [0:1];
    wire [4:0]  slot_id [0:1];
    wire [2:0]  slot_row_code [0:1];
    wire [2:0]  slot_col_code [0:1];
    wire        slot_flat [0:1];
    wire        slot_bypass [0:1];
    wire        slot_dc_on [0:1];
    wire [6:0]  slot_scale [0:1];
    wire [4:0]  slot_shift [0:1];
    reg  [7:0]  slot_dc [0:1];
    wire [1:0]  slot_load;

    // Scaling RAM port
    reg         ram_ce;
    reg         ram_we;
    reg  [7:0]  ram_addr;
    reg  [63:0] ram_wdata;
    wire [63:0] ram_rdata;
    wire        ram_clk;
    wire [7:0]  row_shifted;
    wire [2:0]  matrix_row;

    // Stage 2: SRAM address issued
    reg         s2_valid;
    wire [S1_WIDTH-1:0] s2_word;
    wire [1:0]  s2_kind;
    wire [7:0]  s2_pos;
    wire        s2_last;
    wire        s2_slot;
    wire [3:0]  s2_mask;
    wire [63:0] s2_data;

    // Stage 3: SRAM data, level times levelScale
    reg         s3_valid;
    wire [S3_WIDTH-1:0] s3_word;
    wire [S3_WIDTH-1:0] s3_next;
    reg  [91:0] s3_scaled_next;
    wire [1:0]  s3_kind;
    wire [7:0]  s3_pos;
    wire        s3_last;
    wire        s3_slot;
    wire [3:0]  s3_mask;
    wire [91:0] s3_scaled;

    // Stage 4: scaling factors
    reg         s4_valid;
    wire [S4_WIDTH-1:0] s4_word;
    wire [S4_WIDTH-1:0] s4_next;
    wire [1:0]  s4_kind;
    wire [7:0]  s4_pos;
    wire        s4_last;
    wire        s4_slot;
    wire [3:0]  s4_mask;
    wire [91:0] s4_scaled;
    wire [31:0] s4_factor;

    // Stage 5: half products
    reg         s5_valid;
    wire [S5_WIDTH-1:0] s5_word;
    wire [S5_WIDTH-1:0] s5_next;
    reg  [107:0] s5_low_next;
    reg  [107:0] s5_high_next;
    wire [1:0]  s5_kind;
    wire [7:0]  s5_pos;
    wire        s5_last;
    wire        s5_slot;
    wire [3:0]  s5_mask;
    wire [107:0] s5_low;
    wire [107:0] s5_high;
    wire [23:0]  s5_round;

    // Stage 6: full products
    reg         s6_valid;
    wire [S6_WIDTH-1:0] s6_word;
    wire [S6_WIDTH-1:0] s6_next;
    reg  [123:0] s6_product_next;
    reg  [19:0]  s6_shift_next;
    wire [1:0]  s6_kind;
    wire [7:0]  s6_pos;
    wire        s6_last;
    wire        s6_slot;
    wire [3:0]  s6_mask;
    wire [123:0] s6_product;
    wire [19:0]  s6_shift;

    // Lane arithmetic
    reg  [4:0]  lane_column;
    reg  [7:0]  column_shifted;
    reg         dc_position;
    reg  [2:0]  matrix_column;
    reg  [7:0]  lane_factor;
    reg  [38:0] widened;
    reg  [38:0] shifted;
    reg  [15:0] clipped;
    reg  [4:0]  shift_amount;
    reg  [4:0]  round_position;
    reg  [23:0] round_bit;
    reg  [31:0] factor;
    reg  [63:0] result;
    integer     lane;

    genvar      slice;
    genvar      slot;

    // Output stage push request
    reg         out_push;
    reg         out_marker;
    reg         out_slot;

    // Push queue
    reg         queue_marker [0:1];
    reg         queue_slot [0:1];
    reg         queue_write;
    reg         queue_read;
    reg  [1:0]  queue_count;
    wire        queue_head_marker;
    wire        queue_head_slot;

    // Unit sizes of markers in flight
    reg  [9:0]  size_store [0:1];
    reg         size_write;
    reg         size_read;
    reg         push_unit;
    wire        report_clock;

    // Issue a write when its slot is free and its push fits in the queue, and take the beat with its last write
    assign beat_pushes = (beat_kind == KIND_END) | ((beat_kind == KIND_COEF) & beat_last);
    assign header_ok = (beat_kind != KIND_HEADER) | ~(slot_busy[fill_slot] | slot_claimed[fill_slot]);
    assign credit_ok = ~beat_pushes | (outstanding != 2'd2);
    assign item_ready = ~rst & ~scale_wr_valid & header_ok & credit_ok;
    assign last_part = (beat_kind != KIND_COEF) | (beat_part == last_part_index);
    assign beat_ready = item_ready & last_part;
    assign issue = beat_valid & item_ready;
    assign accept = beat_valid & beat_ready;
    assign push_done = dq_valid & dq_ready;

    // Find the group shape of each TU from its header, with the sub-partition's size in a grouped CU
    assign beat_part_size = part_size(beat_data[12:10], beat_data[15:13], beat_data[41:40]);

    always @(*) begin
        if (beat_part_size[5:3] == 3'd0) begin
            beat_shape = SHAPE_1X16;
        end else if (beat_part_size[2:0] == 3'd0) begin
            beat_shape = SHAPE_16X1;
        end else if (beat_part_size[5:3] == 3'd1) begin
            beat_shape = (beat_part_size[2:0] > 3'd2) ? SHAPE_2X8 : SHAPE_2X2;
        end else if (beat_part_size[2:0] == 3'd1) begin
            beat_shape = (beat_part_size[5:3] > 3'd2) ? SHAPE_8X2 : SHAPE_2X2;
        end else begin
            beat_shape = SHAPE_4X4;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            group_shape <= SHAPE_4X4;
        end else if (accept & (beat_kind == KIND_HEADER)) begin
            group_shape <= beat_shape;
        end
    end

    // Count the writes of a beat that spans several coefficient words
    always @(*) begin
        case (group_shape)
            SHAPE_1X16: last_part_index = 2'd3;
            SHAPE_2X8: last_part_index = 2'd1;
            SHAPE_2X2: last_part_index = 2'd1;
            default: last_part_index = 2'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            beat_part <= 2'd0;
        end else if (accept) begin
            beat_part <= 2'd0;
        end else if (issue) begin
            beat_part <= beat_part + 2'd1;
        end
    end

    // Map each write to a row and word of the slot, with its lanes.
    // A write into single lanes repeats the levels over all four lanes, so that every lane scales as its own column.
    assign gx = beat_pos[7:5];
    assign gy = beat_pos[4:2];
    assign beat_row = beat_pos[1:0];
    assign item_last = beat_last & last_part;

    always @(*) begin
        item_pos = beat_pos;
        item_mask = 4'b1111;
        item_data = beat_data;
        if (beat_kind == KIND_COEF) begin
            case (group_shape)
                SHAPE_16X1: begin
                    item_pos = {gx[0], beat_row, 2'd0, gy};
                end
                SHAPE_8X2: begin
                    item_pos = {gx[1:0], beat_row[0], 1'b0, gy, beat_row[1]};
                end
                SHAPE_1X16: begin
                    item_pos = {3'd0, gy[0], beat_row, beat_part};
                    item_mask = 4'b0001 << gx[1:0];
                    item_data = {4{beat_data[16 * beat_part +: 16]}};
                end
                SHAPE_2X8: begin
                    item_pos = {1'b0, gx[2:1], gy[1:0], beat_row, beat_part[0]};
                    item_mask = gx[0] ? 4'b1100 : 4'b0011;
                    item_data = {2{beat_data[32 * beat_part[0] +: 32]}};
                end
                SHAPE_2X2: begin
                    item_pos = {1'b0, gx[2:1], 1'b0, gy, beat_part[0]};
                    item_mask = gx[0] ? 4'b1100 : 4'b0011;
                    item_data = {2{beat_data[32 * beat_part[0] +: 32]}};
                end
                default: begin
                    item_pos = beat_pos;
                end
            endcase
        end
    end

    // Alternate slots per TU and count pushes not yet taken by the queue.
    // A slot stays claimed here from its header until the buffer shows it busy, which happens at the TU's first write.
    always @(posedge clk) begin
        if (rst) begin
            slot_claimed <= 2'b00;
        end else begin
            if (slot_busy[0]) begin
                slot_claimed[0] <= 1'b0;
            end
            if (slot_busy[1]) begin
                slot_claimed[1] <= 1'b0;
            end
            if (accept & (beat_kind == KIND_HEADER)) begin
                slot_claimed[fill_slot] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fill_slot <= 1'b0;
            tu_open <= 1'b0;
            outstanding <= 2'd0;
        end else begin
            if (accept & (beat_kind == KIND_COEF) & beat_last) begin
                fill_slot <= ~fill_slot;
                tu_open <= 1'b0;
            end
            if (accept & (beat_kind == KIND_HEADER)) begin
                tu_open <= 1'b1;
            end
            if ((accept & beat_pushes) & ~push_done) begin
                outstanding <= outstanding + 2'd1;
            end
            if (~(accept & beat_pushes) & push_done) begin
                outstanding <= outstanding - 2'd1;
            end
        end
    end

    // Register the beat
    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
        end
    end

    // Clock each stage's registers only when the stage before it holds a beat.
    // A stage's registers are used only while its valid is high, so they may keep an old beat.
    assign s1_next = {beat_kind, item_pos, item_last, fill_slot, item_mask, item_data};

    generate
        for (slice = 0; slice < S1_GATES; slice = slice + 1) begin : gen_s1
            localparam LOW = slice * S1_WIDTH / S1_GATES;
            localparam HIGH = (slice + 1) * S1_WIDTH / S1_GATES;

            wire stage_clock;
            reg  [HIGH-LOW-1:0] stage_register;

            iqt_clock_gate u_gate_s1 (
                .clk(clk),
                .enable(issue),
                .test_enable(test_enable),
                .gated_clk(stage_clock)
            );

            always @(posedge stage_clock) begin
                stage_register <= s1_next[HIGH-1:LOW];
            end

            assign s1_word[HIGH-1:LOW] = stage_register;
        end
    endgenerate

    assign {s1_kind, s1_pos, s1_last, s1_slot, s1_mask, s1_data} = s1_word;

    // Split the header
    assign header_comp = s1_data[1:0];
    assign header_x4 = s1_data[5:2];
    assign header_y4 = s1_data[9:6];
    assign header_log2w = s1_data[12:10];
    assign header_log2h = s1_data[15:13];
    assign header_tr_hor = s1_data[17:16];
    assign header_tr_ver = s1_data[19:18];
    assign header_rc = s1_data[22:20];
    assign header_rr = s1_data[25:23];
    assign header_qp = s1_data[32:26];
    assign header_intra = s1_data[33];
    assign header_joint = s1_data[35:34];
    assign header_dep_quant = s1_data[36];
    assign header_bypass = s1_data[37];
    assign header_x_half = s1_data[38];
    assign header_y_half = s1_data[39];
    assign header_isp = s1_data[41:40];
    assign header_sub_coded = s1_data[45:42];

    // Scale with the sub-partition's size in a grouped CU
    assign {part_log2w, part_log2h} = part_size(header_log2w, header_log2h, header_isp);

    // Pick the scaling matrix from component, prediction mode and the larger side
    assign skip = (header_tr_hor == TRANSFORM_SKIP);
    assign flat = ~scaling_on | skip;
    assign size_class = (part_log2w > part_log2h) ? part_log2w : part_log2h;

    always @(*) begin
        if (size_class == 3'd6) begin
            if (header_comp == 2'd0) begin
                matrix_id = header_intra ? 5'd26 : 5'd27;
            end else begin
                matrix_id = (header_intra ? 5'd20 : 5'd23) + {3'd0, header_comp};
            end
        end else begin
            matrix_id = 5'd2 + 5'd6 * ({2'd0, size_class} - 5'd2) + (header_intra ? 5'd0 : 5'd3) + {3'd0, header_comp};
        end
    end

    // Map TU rows and columns to matrix rows and columns, as (position << 3) >> code.
    // The three bits kept never reach above a sub-partition's side, so a sub-partition needs no offset.
    assign matrix_log2 = (size_class == 3'd2) ? 2'd2 : 2'd3;
    assign row_code = part_log2h + 3'd3 - {1'b0, matrix_log2};
    assign col_code = part_log2w + 3'd3 - {1'b0, matrix_log2};

    // Keep the position bits inside one sub-partition, which find its DC entry
    assign row_local = ~(5'b11111 << part_log2h);
    assign column_local = ~(5'b11111 << part_log2w);

    // Split qP into a levelScale entry and a power of two.
    // Multiplying by 43 and dropping eight bits divides by 6 exactly for every qP up to 95.
    assign dep_quant = header_dep_quant & ~skip;
    assign qp_scaled = header_qp + {6'd0, dep_quant};
    assign qp_times_43 = qp_scaled * 7'd43;
    assign qp_div6 = qp_times_43[11:8];
    assign qp_mod6 = qp_scaled[2:0] - 3'd6 * qp_div6[2:0];
    assign log2_sum = {1'b0, part_log2w} + {1'b0, part_log2h};
    assign rect = log2_sum[0] & ~skip;

    always @(*) begin
        case ({rect, qp_mod6})
            4'b0_000: level_scale = 7'd40;
            4'b0_001: level_scale = 7'd45;
            4'b0_010: level_scale = 7'd51;
            4'b0_011: level_scale = 7'd57;
            4'b0_100: level_scale = 7'd64;
            4'b0_101: level_scale = 7'd72;
            4'b1_000: level_scale = 7'd57;
            4'b1_001: level_scale = 7'd64;
            4'b1_010: level_scale = 7'd72;
            4'b1_011: level_scale = 7'd80;
            4'b1_100: level_scale = 7'd90;
            default: level_scale = 7'd102;
        endcase
    end

    // Combine bdShift and the power of two into one right shift of the product scaled by 128
    assign bit_depth = bit_depth_10 ? 4'd10 : 4'd8;
    assign bd_shift = skip ? 5'd10 : {1'b0, bit_depth} + {4'd0, rect} + {2'd0, log2_sum[3:1]} - 5'd5 + {4'd0, dep_quant};
    assign net_shift = 5'd7 + bd_shift - {1'b0, qp_div6};

    // Store the TU parameters in its slot, through gates for the descriptor, the scaling parameters and the group fields
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : gen_slot
            assign slot_load[slot] = s1_valid & (s1_kind == KIND_HEADER) & (s1_slot == slot);

            wire        desc_clock;
            wire        scaling_clock;
            wire        group_clock;
            reg  [27:0] desc;
            reg  [7:0]  extra;
            reg  [4:0]  row_part;
            reg  [4:0]  column_part;
            reg  [4:0]  matrix;
            reg  [2:0]  row_shift;
            reg  [2:0]  column_shift;
            reg         flat_factor;
            reg         bypass;
            reg         dc_on;
            reg  [6:0]  scale;
            reg  [4:0]  shift;

            iqt_clock_gate u_gate_slot_desc (
                .clk(clk),
                .enable(slot_load[slot]),
                .test_enable(test_enable),
                .gated_clk(desc_clock)
            );

            iqt_clock_gate u_gate_slot_scaling (
                .clk(clk),
                .enable(slot_load[slot]),
                .test_enable(test_enable),
                .gated_clk(scaling_clock)
            );

            iqt_clock_gate u_gate_slot_group (
                .clk(clk),
                .enable(slot_load[slot]),
                .test_enable(test_enable),
                .gated_clk(group_clock)
            );

            always @(posedge desc_clock) begin
                desc <= {header_comp, header_x4, header_y4, header_log2w, header_log2h, header_tr_hor, header_tr_ver, header_joint, header_rc, header_rr};
            end

            always @(posedge scaling_clock) begin
                matrix <= matrix_id;
                row_shift <= row_code;
                column_shift <= col_code;
                flat_factor <= flat;
                bypass <= header_bypass;
                dc_on <= (matrix_id > 5'd13);
                scale <= header_bypass ? 7'd1 : level_scale;
                shift <= header_bypass ? 5'd7 : net_shift;
            end

            always @(posedge group_clock) begin
                extra <= {header_isp, header_sub_coded, header_y_half, header_x_half};
                row_part <= row_local;
                column_part <= column_local;
            end

            assign slot_desc[slot] = desc;
            assign slot_extra[slot] = extra;
            assign slot_row_local[slot] = row_part;
            assign slot_column_local[slot] = column_part;
            assign slot_id[slot] = matrix;
            assign slot_row_code[slot] = row_shift;
            assign slot_col_code[slot] = column_shift;
            assign slot_flat[slot] = flat_factor;
            assign slot_bypass[slot] = bypass;
            assign slot_dc_on[slot] = dc_on;
            assign slot_scale[slot] = scale;
            assign slot_shift[slot] = shift;
        end
    endgenerate

    // Find the matrix row of a coefficient row
    assign row_shifted = {s1_pos[4:0], 3'd0} >> slot_row_code[s1_slot];
    assign matrix_row = row_shifted[2:0];

    // Drive the scaling RAM: list writes, the DC word for a header, one matrix row per coefficient beat
    always @(posedge clk) begin
        if (rst) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= scale_wr_valid | (s1_valid & (s1_kind == KIND_HEADER) & ~flat & ~header_bypass & (matrix_id > 5'd13)) | (s1_valid & (s1_kind == KIND_COEF) & ~slot_flat[s1_slot] & ~slot_bypass[s1_slot]);
            ram_we <= scale_wr_valid;
        end
    end

    always @(posedge clk) begin
        ram_wdata <= scale_wr_data;
        if (scale_wr_valid) begin
            ram_addr <= scale_wr_addr;
        end else if (s1_valid & (s1_kind == KIND_HEADER)) begin
            ram_addr <= DC_WORD + {7'd0, (matrix_id > 5'd21)};
        end else if (s1_valid) begin
            ram_addr <= {slot_id[s1_slot], matrix_row};
        end
    end

    // Gate the RAM clock in cycles without an access
    iqt_clock_gate u_scale_clock_gate (
        .clk(clk),
        .enable(ram_ce),
        .test_enable(test_enable),
        .gated_clk(ram_clk)
    );

    iqt_sram_256x64 u_scale_ram (
        .clk(ram_clk),
        .ce(ram_ce),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(ram_wdata),
        .rdata(ram_rdata)
    );

    // Advance the pipeline valid bits
    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
        end
    end

    // Hold the beat while the RAM reads
    generate
        for (slice = 0; slice < S1_GATES; slice = slice + 1) begin : gen_s2
            localparam LOW = slice * S1_WIDTH / S1_GATES;
            localparam HIGH = (slice + 1) * S1_WIDTH / S1_GATES;

            wire stage_clock;
            reg  [HIGH-LOW-1:0] stage_register;

            iqt_clock_gate u_gate_s2 (
                .clk(clk),
                .enable(s1_valid),
                .test_enable(test_enable),
                .gated_clk(stage_clock)
            );

            always @(posedge stage_clock) begin
                stage_register <= s1_word[HIGH-1:LOW];
            end

            assign s2_word[HIGH-1:LOW] = stage_register;
        end
    endgenerate

    assign {s2_kind, s2_pos, s2_last, s2_slot, s2_mask, s2_data} = s2_word;

    // Multiply each level by levelScale
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            s3_scaled_next[lane * 23 +: 23] = $signed(s2_data[lane * 16 +: 16]) * $signed({1'b0, slot_scale[s2_slot]});
        end
    end

    assign s3_next = {s2_kind, s2_pos, s2_last, s2_slot, s2_mask, s3_scaled_next};

    generate
        for (slice = 0; slice < S3_GATES; slice = slice + 1) begin : gen_s3
            localparam LOW = slice * S3_WIDTH / S3_GATES;
            localparam HIGH = (slice + 1) * S3_WIDTH / S3_GATES;

            wire stage_clock;
            reg  [HIGH-LOW-1:0] stage_register;

            iqt_clock_gate u_gate_s3 (
                .clk(clk),
                .enable(s2_valid),
                .test_enable(test_enable),
                .gated_clk(stage_clock)
            );

            always @(posedge stage_clock) begin
                stage_register <= s3_next[HIGH-1:LOW];
            end

            assign s3_word[HIGH-1:LOW] = stage_register;
        end
    endgenerate

    assign {s3_kind, s3_pos, s3_last, s3_slot, s3_mask, s3_scaled} = s3_word;

    // Keep the DC value of the TU from the word read for its header
    always @(posedge clk) begin
        if (s3_valid & (s3_kind == KIND_HEADER)) begin
            slot_dc[s3_slot] <= ram_rdata[{slot_id[s3_slot][2:0] + 3'd2, 3'd0} +: 8];
        end
    end

    // Select each lane's scaling factor from the matrix row
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            lane_column = {s3_pos[7:5], lane[1:0]};
            column_shifted = {lane_column, 3'd0} >> slot_col_code[s3_slot];
            matrix_column = column_shifted[2:0];
            lane_factor = ram_rdata[{matrix_column, 3'd0} +: 8];
            dc_position = ((s3_pos[4:0] & slot_row_local[s3_slot]) == 5'd0) & ((lane_column & slot_column_local[s3_slot]) == 5'd0);
            if (slot_dc_on[s3_slot] & dc_position) begin
                lane_factor = slot_dc[s3_slot];
            end
            if (slot_flat[s3_slot]) begin
                lane_factor = 8'd16;
            end
            if (slot_bypass[s3_slot]) begin
                lane_factor = 8'd1;
            end
            factor[lane * 8 +: 8] = lane_factor;
        end
    end

    assign s4_next = {s3_kind, s3_pos, s3_last, s3_slot, s3_mask, s3_scaled, factor};

    generate
        for (slice = 0; slice < S4_GATES; slice = slice + 1) begin : gen_s4
            localparam LOW = slice * S4_WIDTH / S4_GATES;
            localparam HIGH = (slice + 1) * S4_WIDTH / S4_GATES;

            wire stage_clock;
            reg  [HIGH-LOW-1:0] stage_register;

            iqt_clock_gate u_gate_s4 (
                .clk(clk),
                .enable(s3_valid),
                .test_enable(test_enable),
                .gated_clk(stage_clock)
            );

            always @(posedge stage_clock) begin
                stage_register <= s4_next[HIGH-1:LOW];
            end

            assign s4_word[HIGH-1:LOW] = stage_register;
        end
    endgenerate

    assign {s4_kind, s4_pos, s4_last, s4_slot, s4_mask, s4_scaled, s4_factor} = s4_word;

    // Multiply by the two halves of the scaling factor.
    // The whole product leaves no margin in one cycle at the slow corner, so the halves are added in the next stage.
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            s5_low_next[lane * 27 +: 27] = $signed(s4_scaled[lane * 23 +: 23]) * $signed({1'b0, s4_factor[lane * 8 +: 4]});
            s5_high_next[lane * 27 +: 27] = $signed(s4_scaled[lane * 23 +: 23]) * $signed({1'b0, s4_factor[lane * 8 + 4 +: 4]});
        end
    end

    // Decode the rounding offset of the TU's shift, which is half of the
    // shift's unit on the product scaled by 128, so that the product adder
    // takes it and the last stage only shifts and clips.
    always @(*) begin
        round_position = slot_shift[s4_slot] - 5'd8;
        round_bit = 24'd0;
        if (slot_shift[s4_slot] > 5'd7) begin
            round_bit[round_position] = 1'b1;
        end
    end

    assign s5_next = {s4_kind, s4_pos, s4_last, s4_slot, s4_mask, s5_low_next, s5_high_next, round_bit};

    generate
        for (slice = 0; slice < S5_GATES; slice = slice + 1) begin : gen_s5
            localparam LOW = slice * S5_WIDTH / S5_GATES;
            localparam HIGH = (slice + 1) * S5_WIDTH / S5_GATES;

            wire stage_clock;
            reg  [HIGH-LOW-1:0] stage_register;

            iqt_clock_gate u_gate_s5 (
                .clk(clk),
                .enable(s4_valid),
                .test_enable(test_enable),
                .gated_clk(stage_clock)
            );

            always @(posedge stage_clock) begin
                stage_register <= s5_next[HIGH-1:LOW];
            end

            assign s5_word[HIGH-1:LOW] = stage_register;
        end
    endgenerate

    assign {s5_kind, s5_pos, s5_last, s5_slot, s5_mask, s5_low, s5_high, s5_round} = s5_word;

    // Add the halves and the rounding offset, and take each lane's copy of the shift
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            s6_product_next[lane * 31 +: 31] = {{4{s5_low[lane * 27 + 26]}}, s5_low[lane * 27 +: 27]} + {s5_high[lane * 27 +: 27], 4'd0} + {7'd0, s5_round};
            s6_shift_next[lane * 5 +: 5] = slot_shift[s5_slot];
        end
    end

    assign s6_next = {s5_kind, s5_pos, s5_last, s5_slot, s5_mask, s6_product_next, s6_shift_next};

    generate
        for (slice = 0; slice < S6_GATES; slice = slice + 1) begin : gen_s6
            localparam LOW = slice * S6_WIDTH / S6_GATES;
            localparam HIGH = (slice + 1) * S6_WIDTH / S6_GATES;

            wire stage_clock;
            reg  [HIGH-LOW-1:0] stage_register;

            iqt_clock_gate u_gate_s6 (
                .clk(clk),
                .enable(s5_valid),
                .test_enable(test_enable),
                .gated_clk(stage_clock)
            );

            always @(posedge stage_clock) begin
                stage_register <= s6_next[HIGH-1:LOW];
            end

            assign s6_word[HIGH-1:LOW] = stage_register;
        end
    endgenerate

    assign {s6_kind, s6_pos, s6_last, s6_slot, s6_mask, s6_product, s6_shift} = s6_word;

    // Round, shift and clip to 16 bits
    always @(posedge clk) begin
        if (rst) begin
            cw_valid <= 1'b0;
            out_push <= 1'b0;
        end else begin
            cw_valid <= s6_valid & (s6_kind == KIND_COEF);
            out_push <= s6_valid & (((s6_kind == KIND_COEF) & s6_last) | (s6_kind == KIND_END));
        end
    end

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            shift_amount = s6_shift[lane * 5 +: 5];
            widened = {s6_product[lane * 31 + 30], s6_product[lane * 31 +: 31], 7'd0};
            shifted = $signed(widened) >>> shift_amount;
            clipped = shifted[15:0];
            if ($signed(shifted) > CLIP_HIGH) begin
                clipped = 16'h7fff;
            end
            if ($signed(shifted) < CLIP_LOW) begin
                clipped = 16'h8000;
            end
            result[lane * 16 +: 16] = clipped;
        end
    end

    always @(posedge clk) begin
        cw_slot <= s6_slot;
        cw_row <= s6_pos[4:0];
        cw_word <= s6_pos[7:5];
        cw_data <= result;
        cw_mask <= s6_mask;
        out_marker <= (s6_kind == KIND_END);
        out_slot <= s6_slot;
    end

    // Queue descriptor pushes behind the last write of each TU
    always @(posedge clk) begin
        if (out_push) begin
            queue_marker[queue_write] <= out_marker;
            queue_slot[queue_write] <= out_slot;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 1'b0;
            queue_read <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (out_push) begin
                queue_write <= ~queue_write;
            end
            if (push_done) begin
                queue_read <= ~queue_read;
            end
            if (out_push & ~push_done) begin
                queue_count <= queue_count + 2'd1;
            end
            if (~out_push & push_done) begin
                queue_count <= queue_count - 2'd1;
            end
        end
    end

    assign queue_head_marker = queue_marker[queue_read];
    assign queue_head_slot = queue_slot[queue_read];
    assign dq_valid = (queue_count != 2'd0);
    assign dq_data = queue_head_marker ? MARKER : {slot_extra[queue_head_slot], slot_desc[queue_head_slot]};

    // Keep each unit-end beat's size until its marker is pushed
    always @(posedge clk) begin
        if (accept & (beat_kind == KIND_END)) begin
            size_store[size_write] <= beat_data[9:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            size_write <= 1'b0;
            size_read <= 1'b0;
            push_unit <= 1'b0;
        end else begin
            if (accept & (beat_kind == KIND_END)) begin
                size_write <= ~size_write;
            end
            if (push_done & queue_head_marker) begin
                size_read <= ~size_read;
                push_unit <= ~push_unit;
            end
        end
    end

    // Report the coded TU or the unit size after each push
    always @(posedge clk) begin
        if (rst) begin
            mark_valid <= 1'b0;
            size_valid <= 1'b0;
        end else begin
            mark_valid <= push_done & ~queue_head_marker;
            size_valid <= push_done & queue_head_marker;
        end
    end

    // Clock the report registers only at a push
    iqt_clock_gate u_gate_report (
        .clk(clk),
        .enable(push_done),
        .test_enable(test_enable),
        .gated_clk(report_clock)
    );

    always @(posedge report_clock) begin
        mark_unit <= push_unit;
        mark_comp <= dq_data[27:26];
        mark_x4 <= dq_data[25:22];
        mark_y4 <= dq_data[21:18];
        mark_joint <= dq_data[7:6];
        mark_log2w <= dq_data[17:15];
        mark_log2h <= dq_data[14:12];
        mark_x_half <= dq_data[28];
        mark_y_half <= dq_data[29];
        size_unit <= push_unit;
        size_w4 <= size_store[size_read][4:0];
        size_h4 <= size_store[size_read][9:5];
    end

    assign idle = ~(tu_open | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | cw_valid | out_push | dq_valid);

endmodule
