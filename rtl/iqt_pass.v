// Inverse transform pass
module iqt_pass #(
    parameter ROW = 0,
    parameter LANES = 12
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           test_enable,
    input  wire           bit_depth_10,
    input  wire           joint_sign,

    input  wire           desc_valid,
    output reg            desc_ready,
    input  wire [37:0]    desc,
    output wire           fwd_valid,
    input  wire           fwd_ready,
    output wire [37:0]    fwd,

    output reg  [3:0]     cb_re,
    output reg  [27:0]    cb_addr,
    input  wire [255:0]   cb_rdata,
    input  wire [1:0]     slot_full,
    output wire           slot_free,
    output wire           slot_free_id,

    output wire           row_done,
    input  wire           row_ready,

    output wire           wr_valid,
    input  wire           wr_ready,
    output wire           wr_unit,
    output wire [1:0]     wr_comp,
    output wire [5:0]     wr_y,
    output wire [3:0]     wr_w,
    output wire [3:0]     wr_mask,
    output wire [63:0]    wr_data,
    output wire           wr_joint,
    output wire [1:0]     wr_joint_comp,
    output wire [63:0]    wr_joint_data,

    output wire           rd_valid,
    input  wire           rd_ready,
    output wire           rd_unit,
    output wire [1:0]     rd_comp,
    output wire [5:0]     rd_y,
    output wire [3:0]     rd_w,
    input  wire [63:0]    rd_data,

    output wire           unit_done,
    output wire           unit_done_id,
    output reg            busy
);

    localparam GROUPS = LANES / 4;
    localparam HALVES = 2 * GROUPS;
    localparam MATRICES = ROW ? LANES : GROUPS;
    localparam SLOTS = 6;
    localparam WIDTH = ROW ? 13 : 16;

    // descriptor fields
    localparam RR = 0;
    localparam RC = 3;
    localparam JOINT = 6;
    localparam TRV = 8;
    localparam TRH = 10;
    localparam LOG2H = 12;
    localparam LOG2W = 15;
    localparam Y4 = 18;
    localparam X4 = 22;
    localparam COMP = 26;
    localparam SLOT = 28;
    localparam UNIT = 29;
    localparam XHALF = 30;
    localparam YHALF = 31;
    localparam ISP = 36;

    // output word layouts
    localparam PLAIN = 2'd0;
    localparam COLUMN_PAIR = 2'd1;
    localparam ROW_PAIR = 2'd2;
    localparam ROW_FOUR = 2'd3;
    localparam COLUMN_DUAL = 2'd2;

    // TU contexts: the TU being scheduled and the one behind it

    reg  [1:0]  context_valid;
    wire [37:0] tu_desc [0:1];
    reg  [9:0]  cursor;

    reg  [2:0]  tu_log2w [0:1];
    reg  [2:0]  tu_log2h [0:1];
    reg  [2:0]  tu_rc [0:1];
    reg  [2:0]  tu_rr [0:1];
    reg  [1:0]  tu_transform [0:1];
    reg         tu_skip [0:1];
    reg         tu_marker [0:1];
    reg         tu_dct [0:1];
    reg         tu_four [0:1];
    reg         tu_span [0:1];
    reg  [2:0]  tu_log2n [0:1];
    reg  [2:0]  tu_log2l [0:1];
    reg  [10:0] tu_groups [0:1];
    reg  [5:0]  tu_steps [0:1];
    reg  [6:0]  tu_rows [0:1];
    reg         tu_one_d [0:1];
    reg         tu_diagonal [0:1];
    reg         tu_final [0:1];
    reg         tu_mirror [0:1];
    reg         tu_dual [0:1];
    reg  [18:0] tu_unit_fields [0:1];

    // Decoded context fields: log2n, log2l, groups, steps, rows, transform,
    // skip, DCT-II, marker, 4-point DCT-II rows, 32-input rows, index split,
    // one-dimensional rounding, 2-point row pairs, final residual, 2-point
    // column pairs, rows completed in butterfly order, two output rows a group
    localparam INFO = 46;

    function automatic [INFO-1:0] decode;
        input [37:0] d;
        reg   [2:0]  log2w;
        reg   [2:0]  log2h;
        reg   [2:0]  rc;
        reg   [2:0]  rr;
        reg   [1:0]  isp;
        reg   [1:0]  transform;
        reg   [2:0]  log2n;
        reg   [2:0]  log2l;
        reg   [3:0]  log2g;
        reg   [5:0]  steps;
        reg   [2:0]  split;
        reg   [2:0]  across;
        reg   [2:0]  along;
        reg          skip;
        reg          dct;
        reg          one_d;
        reg          diagonal;
        reg          residual;
        reg          pair;
        reg          mirror;
        reg          dual;
        begin
            log2w = d[LOG2W+2:LOG2W];
            log2h = d[LOG2H+2:LOG2H];
            rc = d[RC+2:RC];
            rr = d[RR+2:RR];
            isp = d[ISP+1:ISP];

            // line lengths across and along the columns, from the
            // sub-partitions of a grouped CU
            across = log2w;
            along = log2h;
            if (isp == 2'd2)
                across = (log2w == 3'd2 && log2h != 3'd3) ? 3'd0 : 3'd1;
            if (isp == 2'd1)
                along = (log2h == 3'd2 && log2w != 3'd3) ? 3'd0 : 3'd1;

            if (ROW) begin
                transform = d[TRH+1:TRH];
                skip = (transform == 2'd3) | (across < 3'd2);
                one_d = (along == 3'd0);
                diagonal = 1'b0;
                residual = 1'b1;
                pair = 1'b0;
                mirror = (d[TRV+1:TRV] == 2'd0) & (along >= 3'd2);
                log2n = log2w;
                steps = ({3'd0, rc} + 6'd1) << 2;
            end else begin
                transform = d[TRV+1:TRV];
                skip = (transform == 2'd3) | (along == 3'd0);
                one_d = (across == 3'd0);
                diagonal = (along == 3'd1) & ~skip;
                residual = (transform == 2'd3) | (across < 3'd2);
                pair = (across == 3'd1) & (transform != 2'd3);
                mirror = 1'b0;
                log2n = diagonal ? 3'd1 : log2h;
                steps = diagonal ? 6'd2 : (({3'd0, rr} + 6'd1) << 2);
            end
            dct = (transform == 2'd0);

            // A 2-wide DCT-II chroma TU has only two columns, so each group
            // takes two output rows, lanes 0-1 the first and lanes 2-3 the next.
            dual = (ROW == 0) & (isp == 2'd0) & (log2w == 3'd1) & dct & (log2h >= 3'd2);

            if (dual)
                log2l = 3'd1;
            else if (rc == 3'd0)
                log2l = 3'd2;
            else if (rc == 3'd1)
                log2l = 3'd3;
            else if (rc < 3'd4)
                log2l = 3'd4;
            else
                log2l = 3'd5;
            if (ROW) begin
                split = dct ? log2n - 3'd3 : log2n - 3'd2;
                log2g = {1'b0, log2h} + {1'b0, log2n} - (dct ? 4'd3 : 4'd2);
            end else if (skip) begin
                split = (log2w < 3'd2) ? 3'd0 : log2w - 3'd2;
                log2g = {1'b0, log2h} + {1'b0, split};
                steps = GROUPS;
            end else if (dual) begin
                split = 3'd0;
                log2g = {1'b0, log2h} - 4'd2;
            end else begin
                split = log2l - 3'd2;
                log2g = dct ? ({1'b0, log2h} + {1'b0, split} - 4'd1) : ({1'b0, log2h} + {1'b0, split});
            end
            decode = {dual, mirror, pair, residual, diagonal, one_d,
                      split, ROW && rc[2], ROW && dct && (log2n == 3'd2), (d[COMP+1:COMP] == 2'd3), dct, skip,
                      transform, 7'd1 << log2h, steps, 11'd1 << log2g, log2l, log2n};
        end
    endfunction

    // Decode a descriptor once, as it enters a context, and move the fields
    // with it, to keep the decode out of the chunk formation.
    wire [INFO-1:0] tu_info [0:1];
    reg  [2:0]      tu_split [0:1];

    wire [INFO-1:0] desc_info = decode(desc);

    always @(*) begin : b_decode
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            tu_log2w[c] = tu_desc[c][LOG2W+2:LOG2W];
            tu_log2h[c] = tu_desc[c][LOG2H+2:LOG2H];
            tu_rc[c] = tu_desc[c][RC+2:RC];
            tu_rr[c] = tu_desc[c][RR+2:RR];
            tu_log2n[c] = tu_info[c][2:0];
            tu_log2l[c] = tu_info[c][5:3];
            tu_groups[c] = tu_info[c][16:6];
            tu_steps[c] = tu_info[c][22:17];
            tu_rows[c] = tu_info[c][29:23];
            tu_transform[c] = tu_info[c][31:30];
            tu_skip[c] = tu_info[c][32];
            tu_dct[c] = tu_info[c][33];
            tu_marker[c] = tu_info[c][34];
            tu_four[c] = tu_info[c][35];
            tu_span[c] = tu_info[c][36];
            tu_split[c] = tu_info[c][39:37];
            tu_one_d[c] = tu_info[c][40];
            tu_diagonal[c] = tu_info[c][41];
            tu_final[c] = tu_info[c][42];
            tu_mirror[c] = tu_info[c][44];
            tu_dual[c] = tu_info[c][45];
            tu_unit_fields[c] = {tu_desc[c][UNIT], tu_desc[c][COMP+1:COMP], tu_desc[c][X4+3:X4],
                                 tu_desc[c][Y4+3:Y4], tu_desc[c][JOINT+1:JOINT], tu_one_d[c], tu_desc[c][XHALF],
                                 tu_desc[c][YHALF], tu_info[c][43], (tu_log2w[c] == 3'd1), tu_final[c]};
        end
    end

    // Chunk formation: the next LANES items of the flat item list

    wire [1:0]  slot_seen;
    wire [1:0]  slot_waiting;
    wire [1:0]  slot_ready = slot_seen & ~slot_waiting;
    wire [3:0]  loaded_rows;
    wire [1:0]  loader_position;
    wire [2:0]  consume_slot;

    wire        head_work = context_valid[0] & ~tu_marker[0] & ~(ROW && tu_skip[0]);
    wire        pair_compatible = ROW ? (~tu_marker[1] & ~tu_skip[1])
                                      : ((tu_skip[0] & tu_skip[1]) |
                                         (~tu_skip[0] & ~tu_skip[1] & (tu_log2l[0] <= 3'd3) & (tu_log2l[1] <= 3'd3)));
    wire        pack = context_valid[1] & pair_compatible & (ROW ? 1'b1 : slot_ready[tu_desc[1][SLOT]]);

    reg  [10:0] position_index [0:GROUPS];
    reg         in_head [0:GROUPS];
    reg         in_next [0:GROUPS];
    reg         cut [0:GROUPS];
    reg         cut_chunk;
    reg  [9:0]  pair_cursor;
    reg  [10:0] local_index [0:GROUPS];
    reg         which [0:GROUPS];
    reg  [2:0]  shift_amount;
    reg  [9:0]  major [0:GROUPS];
    reg  [9:0]  minor [0:GROUPS];
    reg  [5:0]  tu_row [0:GROUPS];
    reg  [5:0]  tu_row_second [0:GROUPS];
    reg  [6:0]  relative [0:GROUPS];
    reg  [7:0]  slot_offset [0:GROUPS];
    reg         loaded [0:GROUPS];
    reg  [5:0]  head_row;
    reg  [6:0]  rows_left;
    reg  [7:0]  slots_left;
    reg         head_loaded;
    reg         next_loaded;
    reg         pack_used;
    reg         has_next;
    reg         head_done;
    reg         form;
    reg  [1:0]  retire;
    reg  [9:0]  new_cursor;
    reg  [6:0]  passed_rows;
    reg  [7:0]  passed_slots;
    reg  [5:0]  form_steps;
    reg  [2:0]  distance;

    reg  [GROUPS*25-1:0] form_groups;
    reg  [GROUPS-1:0]    form_valid;
    reg  [GROUPS-1:0]    form_next;
    reg  [GROUPS-1:0]    form_coded;
    reg  [GROUPS*2-1:0]  form_select;
    reg  [GROUPS-1:0]    form_slot;
    reg  [GROUPS-1:0]    form_high;
    reg  [GROUPS*5-1:0]  form_skip_row;
    reg  [GROUPS*6-1:0]  form_output;
    reg  [GROUPS*2-1:0]  form_transform;
    reg  [GROUPS*3-1:0]  form_log2n;
    reg  [GROUPS-1:0]    form_one_d;
    reg  [GROUPS-1:0]    form_four;
    reg  [GROUPS-1:0]    form_span;
    reg  [GROUPS*2-1:0]  form_layout;
    reg  [HALVES*3-1:0]  form_window;
    reg  [SLOTS-1:0]     form_slot_next;

    function automatic [2:0] wrap_slot;
        input [4:0] value;
        begin
            if (value >= 2 * SLOTS)
                wrap_slot = value - 2 * SLOTS;
            else if (value >= SLOTS)
                wrap_slot = value - SLOTS;
            else
                wrap_slot = value[2:0];
        end
    endfunction

    function automatic [5:0] completion_row;
        input [5:0] order;
        input       mirror;
        input [2:0] log2h;
        reg   [6:0] height;
        begin
            height = 7'd1 << log2h;
            if (mirror && order[0])
                completion_row = height[5:0] - 6'd1 - {1'b0, order[5:1]};
            else if (mirror)
                completion_row = {1'b0, order[5:1]};
            else
                completion_row = order;
        end
    endfunction

    reg  [3:0]  last_word;
    reg  [5:0]  item_size;
    reg  [5:0]  row_major;
    reg  [5:0]  row_minor;
    reg  [6:0]  needed;

    always @(*) begin : b_form
        integer g;
        integer h;
        integer c;
        integer s;
        form_groups = {GROUPS*25{1'b0}};
        form_valid = {GROUPS{1'b0}};
        form_next = {GROUPS{1'b0}};
        form_coded = {GROUPS{1'b0}};
        form_select = {GROUPS*2{1'b0}};
        form_slot = {GROUPS{1'b0}};
        form_high = {GROUPS{1'b0}};
        form_skip_row = {GROUPS*5{1'b0}};
        form_output = {GROUPS*6{1'b0}};
        form_transform = {GROUPS*2{1'b0}};
        form_log2n = {GROUPS*3{1'b0}};
        form_one_d = {GROUPS{1'b0}};
        form_four = {GROUPS{1'b0}};
        form_span = {GROUPS{1'b0}};
        form_layout = {GROUPS*2{1'b0}};
        form_window = {HALVES*3{1'b0}};
        form_slot_next = {SLOTS{1'b0}};
        item_size = 6'd0;
        row_major = 6'd0;
        row_minor = 6'd0;
        last_word = 4'd0;

        // place every group position of the chunk, plus the one after it
        for (g = 0; g <= GROUPS; g = g + 1) begin
            position_index[g] = {1'b0, cursor} + g;
            in_head[g] = position_index[g] < tu_groups[0];
            local_index[g] = in_head[g] ? position_index[g] : position_index[g] - tu_groups[0];
            in_next[g] = ~in_head[g] & pack & (local_index[g] < tu_groups[1]);
            which[g] = ~in_head[g];
        end

        // A group of the next row pair of 2-point columns reads other rows
        // of the same SRAM when a row has at most two words, so the chunk
        // ends at the row pair's last group.
        for (g = 0; g <= GROUPS; g = g + 1) begin
            cut[g] = (g > 0) && cut[g > 0 ? g - 1 : 0];
            if (!ROW && g > 0 && tu_diagonal[0] && (tu_log2l[0] <= 3'd3) && in_head[g] &&
                ((tu_log2l[0] == 3'd2) || (g > 1) || cursor[0]))
                cut[g] = 1'b1;
        end
        cut_chunk = cut[GROUPS-1];
        pair_cursor = (tu_log2l[0] == 3'd2) ? cursor + 10'd1 : {cursor[9:1] + 9'd1, 1'b0};

        // split each group index into its row and position
        for (g = 0; g <= GROUPS; g = g + 1) begin
            c = which[g];
            shift_amount = tu_split[c];
            if (ROW) begin
                if (tu_four[c]) begin
                    major[g] = {local_index[g][8:0], 1'b0};
                    minor[g] = 10'd0;
                end else begin
                    major[g] = local_index[g][9:0] >> shift_amount;
                    minor[g] = local_index[g][9:0] & ((10'd1 << shift_amount) - 10'd1);
                end
            end else if (tu_dual[c]) begin
                major[g] = {local_index[g][8:0], 1'b0};
                minor[g] = 10'd0;
            end else begin
                major[g] = local_index[g][9:0] >> shift_amount;
                minor[g] = local_index[g][9:0] & ((10'd1 << shift_amount) - 10'd1);
            end
            tu_row[g] = completion_row(major[g][5:0], tu_mirror[c], tu_log2h[c]);
            tu_row_second[g] = completion_row(major[g][5:0] + 6'd1, tu_mirror[c], tu_log2h[c]);
        end

        // count window rows and slots from the chunk's first row
        head_row = major[0][5:0];
        rows_left = tu_rows[0] - {1'b0, head_row};
        slots_left = {1'b0, rows_left} << tu_span[0];
        for (g = 0; g <= GROUPS; g = g + 1) begin
            c = which[g];
            if (in_head[g]) begin
                relative[g] = {1'b0, major[g][5:0]} - {1'b0, head_row};
                slot_offset[g] = {1'b0, relative[g]} << tu_span[0];
            end else begin
                relative[g] = rows_left + {1'b0, major[g][5:0]};
                slot_offset[g] = slots_left + ({2'd0, major[g][5:0]} << tu_span[1]);
            end
            needed = relative[g] + {6'd0, tu_four[c]};
            loaded[g] = (needed < {3'd0, loaded_rows});
        end

        // decide whether the chunk can start and whether it takes the next TU
        head_loaded = 1'b1;
        next_loaded = 1'b1;
        for (g = 0; g < GROUPS; g = g + 1) begin
            if (ROW && in_head[g] && !loaded[g])
                head_loaded = 1'b0;
            if (ROW && in_next[g] && !loaded[g])
                next_loaded = 1'b0;
        end
        pack_used = pack & next_loaded;
        has_next = 1'b0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            if (in_next[g] && pack_used && !cut[g])
                has_next = 1'b1;
        end
        head_done = (({1'b0, cursor} + GROUPS) >= tu_groups[0]) & ~cut_chunk;
        if (ROW)
            form = head_work & head_loaded;
        else
            form = context_valid[0] & slot_ready[tu_desc[0][SLOT]];

        // a mixed chunk lasts as long as the longer input list
        if (has_next && (tu_steps[1] > tu_steps[0]))
            form_steps = tu_steps[1];
        else
            form_steps = tu_steps[0];

        if (cut_chunk) begin
            retire = 2'd0;
            new_cursor = pair_cursor;
            passed_rows = relative[GROUPS];
            passed_slots = slot_offset[GROUPS];
        end else if (!head_done) begin
            retire = 2'd0;
            new_cursor = position_index[GROUPS][9:0];
            passed_rows = relative[GROUPS];
            passed_slots = slot_offset[GROUPS];
        end else if (!pack_used) begin
            retire = 2'd1;
            new_cursor = 10'd0;
            passed_rows = rows_left;
            passed_slots = slots_left;
        end else if (in_next[GROUPS]) begin
            retire = 2'd1;
            new_cursor = local_index[GROUPS][9:0];
            passed_rows = relative[GROUPS];
            passed_slots = slot_offset[GROUPS];
        end else begin
            retire = 2'd2;
            new_cursor = 10'd0;
            passed_rows = rows_left + tu_rows[1];
            passed_slots = slots_left + ({1'b0, tu_rows[1]} << tu_span[1]);
        end

        // mark the window slots that hold rows of the next TU
        for (s = 0; s < SLOTS; s = s + 1) begin
            if (s >= consume_slot)
                distance = s - consume_slot;
            else
                distance = s + SLOTS - consume_slot;
            form_slot_next[s] = has_next & ({5'd0, distance} >= slots_left);
        end

        // describe each group for the steps and the output words
        for (g = 0; g < GROUPS; g = g + 1) begin
            c = which[g];
            form_valid[g] = (in_head[g] | (in_next[g] & pack_used)) & ~cut[g];
            form_next[g] = which[g];
            form_transform[2*g +: 2] = tu_transform[c];
            form_log2n[3*g +: 3] = tu_log2n[c];
            form_one_d[g] = tu_one_d[c];
            form_four[g] = tu_four[c];
            form_span[g] = tu_span[c];
            if (ROW)
                form_layout[2*g +: 2] = !tu_dct[c] ? PLAIN : (tu_four[c] ? ROW_FOUR : ROW_PAIR);
            else
                form_layout[2*g +: 2] = tu_dual[c] ? COLUMN_DUAL : (tu_dct[c] ? COLUMN_PAIR : PLAIN);
            form_groups[25*g +: 25] = 25'd0;
            form_groups[25*g] = form_valid[g];
            form_groups[25*g+1] = which[g];
            if (ROW) begin
                item_size = 6'd1 << (tu_log2n[c] - 3'd2);
                row_minor = minor[g][5:0];
                form_groups[25*g+2 +: 6] = tu_row[g];
                form_groups[25*g+8 +: 4] = row_minor[3:0];
                if (tu_four[c]) begin
                    form_groups[25*g+13 +: 6] = tu_row_second[g];
                    form_groups[25*g+19 +: 4] = 4'd0;
                end else begin
                    form_groups[25*g+13 +: 6] = tu_row[g];
                    row_major = item_size - 6'd1 - row_minor;
                    form_groups[25*g+19 +: 4] = row_major[3:0];
                end
                form_groups[25*g+24] = tu_dct[c];
                form_output[6*g +: 6] = {row_minor[3:0], 2'b00};
                form_coded[g] = 1'b1;
                form_select[2*g +: 2] = 2'd0;
                form_slot[g] = 1'b0;
                form_high[g] = 1'b0;
                form_skip_row[5*g +: 5] = 5'd0;
            end else if (tu_skip[c]) begin
                last_word = (tu_log2w[c] < 3'd2) ? 4'd0 : ((4'd1 << (tu_log2w[c] - 3'd2)) - 4'd1);
                form_groups[25*g+2 +: 6] = major[g][5:0];
                form_groups[25*g+8 +: 4] = minor[g][3:0];
                form_groups[25*g+12] = (minor[g][3:0] == last_word);
                form_output[6*g +: 6] = 6'd0;
                form_coded[g] = (major[g] < (({7'd0, tu_rr[c]} + 10'd1) << 2)) & (minor[g] <= {7'd0, tu_rc[c]});
                form_select[2*g +: 2] = minor[g][1:0] + {tu_desc[c][SLOT], 1'b0};
                form_slot[g] = tu_desc[c][SLOT];
                form_high[g] = minor[g][2];
                form_skip_row[5*g +: 5] = major[g][4:0];
            end else if (tu_diagonal[c]) begin
                // 2-point columns inside each row pair 2 * major, 2 * major + 1
                form_groups[25*g+2 +: 6] = {major[g][4:0], 1'b0};
                form_groups[25*g+8 +: 4] = minor[g][3:0];
                form_groups[25*g+12] = (minor[g][3:0] == ((4'd1 << (tu_log2l[c] - 3'd2)) - 4'd1));
                form_groups[25*g+13 +: 6] = {major[g][4:0], 1'b1};
                form_groups[25*g+19 +: 4] = minor[g][3:0];
                form_groups[25*g+23] = form_groups[25*g+12];
                form_groups[25*g+24] = 1'b1;
                form_output[6*g +: 6] = 6'd0;
                form_coded[g] = (minor[g] <= {7'd0, tu_rc[c]});
                form_select[2*g +: 2] = minor[g][1:0] + {tu_desc[c][SLOT], 1'b0};
                form_slot[g] = tu_desc[c][SLOT];
                form_high[g] = minor[g][2];
                form_skip_row[5*g +: 5] = {major[g][3:0], 1'b0};
            end else if (tu_dual[c]) begin
                // output rows major and major + 1 with their butterfly partners
                form_groups[25*g+2 +: 6] = major[g][5:0];
                form_groups[25*g+12] = 1'b1;
                form_groups[25*g+13 +: 6] = tu_rows[c][5:0] - 6'd1 - major[g][5:0];
                form_groups[25*g+23] = 1'b1;
                form_groups[25*g+24] = 1'b1;
                form_output[6*g +: 6] = major[g][5:0];
                form_coded[g] = 1'b1;
                form_select[2*g +: 2] = {tu_desc[c][SLOT], 1'b0};
                form_slot[g] = tu_desc[c][SLOT];
                form_high[g] = 1'b0;
                form_skip_row[5*g +: 5] = 5'd0;
            end else begin
                form_groups[25*g+2 +: 6] = major[g][5:0];
                form_groups[25*g+8 +: 4] = minor[g][3:0];
                form_groups[25*g+12] = (minor[g][3:0] == ((4'd1 << (tu_log2l[c] - 3'd2)) - 4'd1));
                form_groups[25*g+13 +: 6] = tu_rows[c][5:0] - 6'd1 - major[g][5:0];
                form_groups[25*g+19 +: 4] = minor[g][3:0];
                form_groups[25*g+23] = form_groups[25*g+12];
                form_groups[25*g+24] = tu_dct[c];
                form_output[6*g +: 6] = major[g][5:0];
                form_coded[g] = (minor[g] <= {7'd0, tu_rc[c]});
                form_select[2*g +: 2] = minor[g][1:0] + {tu_desc[c][SLOT], 1'b0};
                form_slot[g] = tu_desc[c][SLOT];
                form_high[g] = minor[g][2];
                form_skip_row[5*g +: 5] = 5'd0;
            end
            for (h = 0; h < 2; h = h + 1)
                form_window[3*(2*g+h) +: 3] = wrap_slot({2'd0, consume_slot} + slot_offset[g][4:0] +
                                                        ((tu_four[c] && h == 1) ? 5'd1 : 5'd0));
        end
    end

    // Chunk register and step counter

    reg                  chunk_valid;
    reg  [5:0]           chunk_steps;
    reg  [5:0]           chunk_head_steps;
    reg  [5:0]           chunk_next_steps;
    reg                  chunk_head_dct;
    reg                  chunk_next_dct;
    reg                  chunk_is_skip;
    reg  [GROUPS-1:0]    chunk_group_valid;
    reg  [GROUPS-1:0]    chunk_next;
    reg  [GROUPS-1:0]    chunk_coded;
    reg  [GROUPS*2-1:0]  chunk_select;
    reg  [GROUPS-1:0]    chunk_slot;
    reg  [GROUPS-1:0]    chunk_high;
    reg  [GROUPS*5-1:0]  chunk_skip_row;
    reg  [GROUPS*6-1:0]  chunk_output;
    reg  [GROUPS*2-1:0]  chunk_transform;
    reg  [GROUPS*3-1:0]  chunk_log2n;
    reg  [GROUPS-1:0]    chunk_one_d;
    reg  [GROUPS-1:0]    chunk_four;
    reg  [GROUPS-1:0]    chunk_span;
    reg  [GROUPS*2-1:0]  chunk_layout;
    reg  [HALVES*3-1:0]  chunk_window;
    reg  [SLOTS-1:0]     chunk_slot_next;
    wire [GROUPS*25-1:0] chunk_groups;
    reg  [37:0]          chunk_units;
    reg                  chunk_free_first;
    reg                  chunk_free_second;
    reg  [1:0]           chunk_free_slots;
    reg  [3:0]           chunk_release;
    reg  [5:0]           step;

    wire        gate_open;
    wire        park;
    wire        parked;
    wire        unpark;
    wire        last_step = (step == chunk_steps - 6'd1);
    wire        issue = chunk_valid & ~parked & (~last_step | gate_open);
    wire        finish_chunk = issue & last_step;
    wire        load_chunk = ~chunk_valid | (finish_chunk & ~park) | unpark;
    wire        take = load_chunk & form;
    wire        first_step = (step == 6'd0);
    wire [3:0]  release_slots = (ROW && finish_chunk) ? chunk_release : 4'd0;
    reg         consume_pending;
    reg  [3:0]  consume_count;
    reg  [3:0]  consume_slots;
    wire [3:0]  consume_rows = (ROW && consume_pending) ? consume_count : 4'd0;

    // Walk each TU's own input list. DCT-II takes its even inputs, then its
    // odd ones; the shorter TU of a mixed chunk takes zeros after its end.
    wire [5:0]  head_half = {1'b0, chunk_head_steps[5:1]};
    wire [5:0]  head_offset = step - head_half;
    wire        head_odd = chunk_head_dct & (step >= head_half);
    wire [5:0]  head_index = chunk_head_dct ? (head_odd ? {head_offset[4:0], 1'b1} : {step[4:0], 1'b0}) : step;
    wire        head_active = (step < chunk_head_steps);
    wire        head_swap = chunk_head_dct & (step == head_half);

    wire [5:0]  next_half = {1'b0, chunk_next_steps[5:1]};
    wire [5:0]  next_offset = step - next_half;
    wire        next_odd = chunk_next_dct & (step >= next_half);
    wire [5:0]  next_index = chunk_next_dct ? (next_odd ? {next_offset[4:0], 1'b1} : {step[4:0], 1'b0}) : step;
    wire        next_active = (step < chunk_next_steps);
    wire        next_swap = chunk_next_dct & (step == next_half);

    // Apply the rows that a chunk passes one cycle after it is formed. The
    // next formation is at least three cycles away, so it sees them.
    always @(posedge clk) begin
        if (rst)
            consume_pending <= 1'b0;
        else
            consume_pending <= take;
    end


    // load a new chunk or step through the current one
    always @(posedge clk) begin
        if (rst) begin
            chunk_valid <= 1'b0;
            step <= 6'd0;
        end else begin
            if (load_chunk) begin
                chunk_valid <= form;
                step <= 6'd0;
            end else if (issue) begin
                step <= step + 6'd1;
            end
        end
    end

    // Clock the chunk registers only when a chunk is taken, in clusters of
    // about 30 flops that each have their own gate. Fields that one pass
    // does not use are left out of its netlist, so the clusters mix them.
    wire [4:0] chunk_clk;

    generate
        genvar cluster;
        for (cluster = 0; cluster < 5; cluster = cluster + 1) begin : g_chunk
            iqt_clock_gate u_gate_chunk (
                .clk(clk),
                .enable(take),
                .test_enable(test_enable),
                .gated_clk(chunk_clk[cluster])
            );
        end
    endgenerate

    always @(posedge chunk_clk[0]) begin
        chunk_steps <= form_steps;
        chunk_head_steps <= tu_steps[0];
        chunk_next_steps <= tu_steps[1];
        chunk_head_dct <= tu_dct[0];
        chunk_next_dct <= tu_dct[1];
        chunk_is_skip <= tu_skip[0];
        chunk_free_first <= head_done;
        chunk_free_second <= (retire == 2'd2);
        chunk_free_slots <= {tu_desc[1][SLOT], tu_desc[0][SLOT]};
    end

    always @(posedge chunk_clk[1]) begin
        chunk_group_valid <= form_valid;
        chunk_next <= form_next;
        chunk_coded <= form_coded;
        chunk_select <= form_select;
        chunk_slot <= form_slot;
        chunk_high <= form_high;
        chunk_four <= form_four;
        chunk_span <= form_span;
        chunk_release <= passed_slots[3:0];
        consume_count <= passed_rows[3:0];
        consume_slots <= passed_slots[3:0];
    end

    always @(posedge chunk_clk[2]) begin
        chunk_output <= form_output;
        chunk_transform <= form_transform;
        chunk_log2n <= form_log2n;
        chunk_one_d <= form_one_d;
    end

    always @(posedge chunk_clk[3]) begin
        chunk_window <= form_window;
        chunk_slot_next <= form_slot_next;
        chunk_layout <= form_layout;
        chunk_skip_row <= form_skip_row;
    end

    always @(posedge chunk_clk[4]) begin
        chunk_units <= {tu_unit_fields[1], tu_unit_fields[0]};
    end

    // the output words of each group, with a gate of their own
    generate
        genvar group;
        for (group = 0; group < GROUPS; group = group + 1) begin : g_chunk_group
            wire       group_clk;
            reg [24:0] group_fields;

            iqt_clock_gate u_gate_chunk_group (
                .clk(clk),
                .enable(take),
                .test_enable(test_enable),
                .gated_clk(group_clk)
            );

            always @(posedge group_clk) begin
                group_fields <= form_groups[25*group +: 25];
            end

            assign chunk_groups[25*group +: 25] = group_fields;
        end
    endgenerate

    // Context queue and descriptor intake

    wire        accept = desc_valid & desc_ready;
    wire        accept_context = accept & (ROW ? 1'b1 : (desc[COMP+1:COMP] != 2'd3));
    wire        marker_leaves;
    wire        skip_leaves;
    wire [1:0]  drop = take ? retire : {1'b0, marker_leaves | skip_leaves};
    reg  [1:0]  kept_valid;
    reg  [1:0]  next_context_valid;
    reg         forward_pending;

    always @(*) begin
        if (drop == 2'd0)
            kept_valid = context_valid;
        else if (drop == 2'd1)
            kept_valid = {1'b0, context_valid[1]};
        else
            kept_valid = 2'b00;
        next_context_valid = kept_valid;
        if (accept_context) begin
            if (!kept_valid[0])
                next_context_valid[0] = 1'b1;
            else
                next_context_valid[1] = 1'b1;
        end
        forward_pending = ROW ? 1'b0 : ((fwd_valid & ~fwd_ready) | accept);
    end

    always @(posedge clk) begin
        if (rst) begin
            context_valid <= 2'b00;
            cursor <= 10'd0;
            desc_ready <= 1'b0;
        end else begin
            context_valid <= next_context_valid;
            if (take)
                cursor <= new_cursor;
            else if (drop != 2'd0)
                cursor <= 10'd0;
            desc_ready <= ~next_context_valid[1] & ~forward_pending;
        end
    end

    // Load the incoming descriptor into every context that is free after
    // this cycle's drop, whether or not it is accepted. Only the valid bits
    // depend on desc_valid, which keeps the input off the payload muxes.
    wire [1:0] context_load = {~kept_valid[1], ~kept_valid[0] | (drop != 2'd0)};

    generate
        genvar t;
        for (t = 0; t < 2; t = t + 1) begin : g_context
            wire             desc_clk;
            wire             info_low_clk;
            wire             info_high_clk;
            wire             take_input = (t == 0) ? ~kept_valid[0] : 1'b1;
            reg  [37:0]      desc_fields;
            reg  [19:0]      info_low;
            reg  [INFO-21:0] info_high;

            iqt_clock_gate u_gate_desc (
                .clk(clk),
                .enable(context_load[t]),
                .test_enable(test_enable),
                .gated_clk(desc_clk)
            );

            iqt_clock_gate u_gate_info_low (
                .clk(clk),
                .enable(context_load[t]),
                .test_enable(test_enable),
                .gated_clk(info_low_clk)
            );

            iqt_clock_gate u_gate_info_high (
                .clk(clk),
                .enable(context_load[t]),
                .test_enable(test_enable),
                .gated_clk(info_high_clk)
            );

            // the first context takes the second one's fields when it moves up
            always @(posedge desc_clk) begin
                desc_fields <= take_input ? desc : tu_desc[1];
            end

            always @(posedge info_low_clk) begin
                info_low <= take_input ? desc_info[19:0] : tu_info[1][19:0];
            end

            always @(posedge info_high_clk) begin
                info_high <= take_input ? desc_info[INFO-1:20] : tu_info[1][INFO-1:20];
            end

            assign tu_desc[t] = desc_fields;
            assign tu_info[t] = {info_high, info_low};
        end
    endgenerate

    // register the configuration, which only changes while the pass is idle
    reg config_bit_depth_10;
    reg config_joint_sign;

    always @(posedge clk) begin
        config_bit_depth_10 <= bit_depth_10;
        config_joint_sign <= joint_sign;
    end

    // Issue stage

    reg                  issue_valid;
    reg                  issue_last;
    reg                  issue_skip;
    reg  [MATRICES-1:0]  issue_step;
    reg  [MATRICES-1:0]  issue_first;
    reg  [MATRICES-1:0]  issue_swap;
    reg  [GROUPS-1:0]    issue_odd;
    reg  [GROUPS-1:0]    issue_zero;
    reg  [GROUPS-1:0]    issue_one;
    reg  [GROUPS-1:0]    issue_four;
    reg  [GROUPS-1:0]    issue_one_d;
    reg  [GROUPS*2-1:0]  issue_transform;
    reg  [GROUPS*3-1:0]  issue_log2n;
    reg  [GROUPS*2-1:0]  issue_select;
    reg  [GROUPS*6-1:0]  issue_output;
    reg  [GROUPS-1:0]    issue_dual;
    wire [SLOTS*4-1:0]   issue_read;
    wire [HALVES*3-1:0]  issue_window;
    reg  [3:0]           read_enable;
    reg  [27:0]          read_address;
    reg  [GROUPS-1:0]    reading;
    reg  [GROUPS*6-1:0]  group_index;
    reg  [GROUPS-1:0]    group_active;
    reg  [GROUPS-1:0]    group_swap;
    reg  [6:0]           group_address;
    reg  [HALVES*3-1:0]  step_window;
    reg  [SLOTS*4-1:0]   step_read;
    reg  [2:0]           half_slot;
    reg  [6:0]           sram_address [0:3];
    reg  [3:0]           sram_claimed;
    reg                  read_conflict;

    // give each group its TU's input and collect the coefficient buffer reads
    always @(*) begin : b_reads
        integer g;
        integer h;
        integer s;
        integer r;
        read_enable = 4'd0;
        read_address = 28'd0;
        sram_claimed = 4'd0;
        read_conflict = 1'b0;
        for (r = 0; r < 4; r = r + 1)
            sram_address[r] = 7'd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            group_index[6*g +: 6] = chunk_next[g] ? next_index : head_index;
            group_active[g] = chunk_next[g] ? next_active : head_active;
            group_swap[g] = chunk_next[g] ? next_swap : head_swap;
            reading[g] = chunk_group_valid[g] & chunk_coded[g] & group_active[g] & (~chunk_is_skip | (step == g));
            group_address = {chunk_slot[g], (chunk_is_skip ? chunk_skip_row[5*g +: 5] :
                                              (group_index[6*g +: 5] | chunk_skip_row[5*g +: 5])), chunk_high[g]};
            for (r = 0; r < 4; r = r + 1) begin
                if (reading[g] && chunk_select[2*g +: 2] == r) begin
                    read_enable[r] = 1'b1;
                    read_address[7*r +: 7] = group_address;
                    if (sram_claimed[r] && sram_address[r] != group_address)
                        read_conflict = 1'b1;
                    sram_claimed[r] = 1'b1;
                    sram_address[r] = group_address;
                end
            end
        end
        for (h = 0; h < HALVES; h = h + 1) begin
            half_slot = chunk_window[3*h +: 3];
            if (chunk_span[h/2] && group_index[6*(h/2)+4])
                step_window[3*h +: 3] = wrap_slot({2'd0, half_slot} + 5'd1);
            else
                step_window[3*h +: 3] = half_slot;
        end
        for (s = 0; s < SLOTS; s = s + 1)
            step_read[4*s +: 4] = chunk_slot_next[s] ? next_index[3:0] : head_index[3:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_step <= {MATRICES{1'b0}};
        end else begin
            issue_valid <= issue;
            issue_step <= {MATRICES{issue}};
        end
    end

    always @(posedge clk) begin
        if (rst)
            cb_re <= 4'd0;
        else if (ROW)
            cb_re <= 4'd0;
        else
            cb_re <= issue ? read_enable : 4'd0;
    end

    // The coefficient buffer address sits at the macros' pins, apart from
    // the other issue registers, and keeps its own load term.
    always @(posedge clk) begin
        if (issue)
            cb_addr <= ROW ? 28'd0 : read_address;
    end

    // Clock the issue registers only when a step issues.
    wire [2:0] issue_clk;

    generate
        genvar issue_cluster;
        for (issue_cluster = 0; issue_cluster < 3; issue_cluster = issue_cluster + 1) begin : g_issue
            iqt_clock_gate u_gate_issue (
                .clk(clk),
                .enable(issue),
                .test_enable(test_enable),
                .gated_clk(issue_clk[issue_cluster])
            );
        end
    endgenerate

    // Each matrix lookup gets its own copy of the step controls, because
    // one register cannot drive the phase enables of every lane in time.
    always @(posedge issue_clk[0]) begin : b_issue_controls
        integer m;
        integer g;
        for (m = 0; m < MATRICES; m = m + 1) begin
            issue_first[m] <= first_step;
            issue_swap[m] <= group_swap[m*GROUPS/MATRICES];
        end
        for (g = 0; g < GROUPS; g = g + 1) begin
            issue_odd[g] <= group_index[6*g];
            issue_zero[g] <= ~chunk_coded[g] | ~group_active[g] | (chunk_is_skip & (step != g));
            issue_one[g] <= chunk_is_skip;
        end
    end

    always @(posedge issue_clk[1]) begin
        issue_last <= last_step;
        issue_skip <= chunk_is_skip;
        issue_four <= chunk_four;
        issue_one_d <= chunk_one_d;
        issue_transform <= chunk_transform;
        issue_log2n <= chunk_log2n;
    end

    always @(posedge issue_clk[2]) begin : b_issue_words
        integer g;
        issue_select <= chunk_select;
        issue_output <= chunk_output;
        for (g = 0; g < GROUPS; g = g + 1)
            issue_dual[g] <= ~ROW & (chunk_layout[2*g +: 2] == COLUMN_DUAL);
    end

    // the window read index and slots, which only the row pass uses
    generate
        if (ROW) begin : g_issue_window
            wire read_clk;
            wire window_clk;

            iqt_clock_gate u_gate_issue_read (
                .clk(clk),
                .enable(issue),
                .test_enable(test_enable),
                .gated_clk(read_clk)
            );

            iqt_clock_gate u_gate_issue_window (
                .clk(clk),
                .enable(issue),
                .test_enable(test_enable),
                .gated_clk(window_clk)
            );

            reg [SLOTS*4-1:0]  read_index;
            reg [HALVES*3-1:0] window_slots;

            always @(posedge read_clk) begin
                read_index <= step_read;
            end

            always @(posedge window_clk) begin
                window_slots <= step_window;
            end

            assign issue_read = read_index;
            assign issue_window = window_slots;
        end else begin : g_no_issue_window
            assign issue_read = {SLOTS*4{1'b0}};
            assign issue_window = {HALVES*3{1'b0}};
        end
    endgenerate

    // Coefficient buffer read stage (column pass only)

    reg                  ahead_valid;
    reg                  ahead_last;
    reg                  ahead_skip;
    reg  [MATRICES-1:0]  ahead_step;
    reg  [MATRICES-1:0]  ahead_first;
    reg  [MATRICES-1:0]  ahead_swap;
    reg  [GROUPS-1:0]    ahead_odd;
    reg  [GROUPS-1:0]    ahead_zero;
    reg  [GROUPS-1:0]    ahead_one;
    reg  [GROUPS-1:0]    ahead_four;
    reg  [GROUPS-1:0]    ahead_one_d;
    reg  [GROUPS*2-1:0]  ahead_transform;
    reg  [GROUPS*3-1:0]  ahead_log2n;
    reg  [GROUPS*2-1:0]  ahead_select;
    reg  [GROUPS*6-1:0]  ahead_output;
    reg  [GROUPS-1:0]    ahead_dual;

    generate
        if (ROW) begin : g_no_ahead
            always @(*) begin
                ahead_valid = issue_valid;
                ahead_last = issue_last;
                ahead_skip = issue_skip;
                ahead_step = issue_step;
                ahead_first = issue_first;
                ahead_swap = issue_swap;
                ahead_odd = issue_odd;
                ahead_zero = issue_zero;
                ahead_one = issue_one;
                ahead_four = issue_four;
                ahead_one_d = issue_one_d;
                ahead_transform = issue_transform;
                ahead_log2n = issue_log2n;
                ahead_select = issue_select;
                ahead_output = issue_output;
                ahead_dual = issue_dual;
            end
        end else begin : g_ahead
            always @(posedge clk) begin
                if (rst) begin
                    ahead_valid <= 1'b0;
                    ahead_step <= {MATRICES{1'b0}};
                end else begin
                    ahead_valid <= issue_valid;
                    ahead_step <= issue_step;
                end
            end

            always @(posedge clk) begin
                ahead_last <= issue_last;
                ahead_skip <= issue_skip;
                ahead_first <= issue_first;
                ahead_swap <= issue_swap;
                ahead_odd <= issue_odd;
                ahead_zero <= issue_zero;
                ahead_one <= issue_one;
                ahead_four <= issue_four;
                ahead_one_d <= issue_one_d;
                ahead_transform <= issue_transform;
                ahead_log2n <= issue_log2n;
                ahead_select <= issue_select;
                ahead_output <= issue_output;
                ahead_dual <= issue_dual;
            end
        end
    endgenerate

    // Data stage: buffered source data and matrix phase

    reg                  data_valid;
    reg                  data_last;
    reg                  data_skip;
    reg  [GROUPS-1:0]    data_first;
    reg  [GROUPS-1:0]    data_swap;
    reg  [GROUPS-1:0]    data_odd;
    reg  [GROUPS-1:0]    data_zero;
    reg  [GROUPS-1:0]    data_one;
    reg  [GROUPS-1:0]    data_one_d;
    reg  [GROUPS*2-1:0]  data_select;
    reg  [GROUPS-1:0]    data_dual;
    reg  [HALVES*3-1:0]  data_window;

    always @(posedge clk) begin
        if (rst)
            data_valid <= 1'b0;
        else
            data_valid <= ahead_valid;
    end

    always @(posedge clk) begin : b_data
        integer g;
        data_last <= ahead_last;
        data_skip <= ahead_skip;
        for (g = 0; g < GROUPS; g = g + 1) begin
            data_first[g] <= ahead_first[g*MATRICES/GROUPS];
            data_swap[g] <= ahead_swap[g*MATRICES/GROUPS];
        end
        data_odd <= ahead_odd;
        data_zero <= ahead_zero;
        data_one <= ahead_one;
        data_one_d <= ahead_one_d;
        data_select <= ahead_select;
        data_dual <= ahead_dual;
        data_window <= issue_window;
    end

    wire [SLOTS*16-1:0] window_values;
    wire [255:0]        source;
    wire                window_write;
    wire [2:0]          window_write_slot;
    wire [1:0]          window_write_word;
    wire [63:0]         window_write_data;
    wire                window_write_shift;
    wire                loader_busy;

    generate
        if (ROW) begin : g_window
            iqt_pass_window #(.SLOTS(SLOTS)) u_window (
                .clk         (clk),
                .test_enable (test_enable),
                .write       (window_write),
                .write_slot  (window_write_slot),
                .write_word  (window_write_word),
                .write_data  (window_write_data),
                .write_shift (window_write_shift),
                .read_index  (issue_read),
                .values      (window_values)
            );

            iqt_pass_loader #(.SLOTS(SLOTS)) u_loader (
                .clk             (clk),
                .rst             (rst),
                .test_enable     (test_enable),
                .context_valid   (context_valid),
                .context_first   (tu_desc[0]),
                .context_second  (tu_desc[1]),
                .retire          (drop),
                .row_ready       (row_ready),
                .release_slots   (release_slots),
                .consume_rows    (consume_rows),
                .rd_valid        (rd_valid),
                .rd_ready        (rd_ready),
                .rd_unit         (rd_unit),
                .rd_comp         (rd_comp),
                .rd_y            (rd_y),
                .rd_w            (rd_w),
                .rd_data         (rd_data),
                .write           (window_write),
                .write_slot      (window_write_slot),
                .write_word      (window_write_word),
                .write_data      (window_write_data),
                .write_shift     (window_write_shift),
                .loaded_rows     (loaded_rows),
                .position        (loader_position),
                .busy            (loader_busy)
            );

            assign source = 256'd0;
        end else begin : g_buffer
            reg [3:0] buffer_load;

            // Register the coefficient buffer words before the lane select.
            // A word loads only in the cycle after its read, since the macro
            // holds its output between reads.
            always @(posedge clk) begin
                if (rst)
                    buffer_load <= 4'd0;
                else
                    buffer_load <= cb_re;
            end

            genvar word;
            genvar slice;
            for (word = 0; word < 4; word = word + 1) begin : g_word
                for (slice = 0; slice < 2; slice = slice + 1) begin : g_slice
                    wire       slice_clk;
                    reg [31:0] bits;

                    iqt_clock_gate u_gate_buffer (
                        .clk(clk),
                        .enable(buffer_load[word]),
                        .test_enable(test_enable),
                        .gated_clk(slice_clk)
                    );

                    always @(posedge slice_clk) begin
                        bits <= cb_rdata[64*word+32*slice +: 32];
                    end

                    assign source[64*word+32*slice +: 32] = bits;
                end
            end

            assign window_values = {SLOTS*16{1'b0}};
            assign loaded_rows = 4'd0;
            assign loader_position = 2'd0;
            assign loader_busy = 1'b0;
            assign rd_valid = 1'b0;
            assign rd_unit = 1'b0;
            assign rd_comp = 2'd0;
            assign rd_y = 6'd0;
            assign rd_w = 4'd0;
            assign window_write = 1'b0;
            assign window_write_slot = 3'd0;
            assign window_write_word = 2'd0;
            assign window_write_data = 64'd0;
            assign window_write_shift = 1'b0;
        end
    endgenerate

    // Lane stage: lane inputs and matrix entries

    reg                  lane_valid;
    reg                  lane_last;
    reg                  lane_skip;
    reg  [GROUPS-1:0]    lane_first;
    reg  [GROUPS-1:0]    lane_swap;
    reg  [GROUPS-1:0]    lane_one_d;
    reg  [LANES*16-1:0]  lane_data;
    wire [LANES-1:0]     lane_negative;
    wire [LANES*7-1:0]   lane_magnitude;

    always @(posedge clk) begin
        if (rst)
            lane_valid <= 1'b0;
        else
            lane_valid <= data_valid;
    end

    // Clock the lane inputs only when the data stage is valid: one gate for
    // the controls and one for each pair of lanes.
    wire              controls_clk;
    wire [HALVES-1:0] input_clk;

    iqt_clock_gate u_gate_lane_controls (
        .clk(clk),
        .enable(data_valid),
        .test_enable(test_enable),
        .gated_clk(controls_clk)
    );

    always @(posedge controls_clk) begin
        lane_last <= data_last;
        lane_skip <= data_skip;
        lane_first <= data_first;
        lane_swap <= data_swap;
        lane_one_d <= data_one_d;
    end

    // pad the window to eight slots so that every select value is defined
    wire [127:0] window_padded = {{(8-SLOTS)*16{1'b0}}, window_values};

    // select each lane's input value
    generate
        genvar lane;
        genvar half;
        for (half = 0; half < HALVES; half = half + 1) begin : g_input
            iqt_clock_gate u_gate_lane_input (
                .clk(clk),
                .enable(data_valid),
                .test_enable(test_enable),
                .gated_clk(input_clk[half])
            );
        end

        if (ROW) begin : g_row_data
            for (half = 0; half < HALVES; half = half + 1) begin : g_half
                reg [15:0] value;

                always @(posedge input_clk[half]) begin
                    value <= window_padded[data_window[3*half +: 3]*16 +: 16];
                end

                always @(*) begin
                    lane_data[32*half +: 16] = value;
                    lane_data[32*half+16 +: 16] = value;
                end
            end
        end else begin : g_column_data
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                reg [15:0] value;

                // lanes 2-3 of a group with two output rows take columns 0-1 again
                wire [1:0] column = (data_dual[lane/4] && lane % 4 >= 2) ? lane % 2 : lane % 4;

                always @(posedge input_clk[lane/2]) begin
                    value <= source[64*data_select[2*(lane/4) +: 2] + 16*column +: 16];
                end

                always @(*) begin
                    lane_data[16*lane +: 16] = value;
                end
            end
        end
    endgenerate

    // look up the matrix entries with each group's own transform and size
    generate
        genvar entry;
        if (ROW) begin : g_row_entries
            for (entry = 0; entry < LANES; entry = entry + 1) begin : g_entry
                wire [5:0] output_index = ahead_four[entry/4] ? {5'd0, entry[0]} :
                                          (ahead_output[6*(entry/4) +: 6] + (entry % 4));

                wire step_clk;

                iqt_clock_gate u_gate_phase (
                    .clk(clk),
                    .enable(ahead_step[entry]),
                    .test_enable(test_enable),
                    .gated_clk(step_clk)
                );

                iqt_pass_matrix u_matrix (
                    .step_clk          (step_clk),
                    .entry_clk         (input_clk[entry/2]),
                    .first             (ahead_first[entry]),
                    .swap              (ahead_swap[entry]),
                    .transform         (ahead_transform[2*(entry/4) +: 2]),
                    .log2_size         (ahead_log2n[3*(entry/4) +: 3]),
                    .output_index      (output_index),
                    .dual              (1'b0),
                    .input_odd         (data_odd[entry/4]),
                    .force_zero        (data_zero[entry/4]),
                    .force_one         (1'b0),
                    .negative_entry    (lane_negative[entry]),
                    .magnitude_entry   (lane_magnitude[7*entry +: 7])
                );
            end
        end else begin : g_column_entries
            for (entry = 0; entry < GROUPS; entry = entry + 1) begin : g_entry
                wire step_clk;
                wire entry_clk;

                iqt_clock_gate u_gate_phase (
                    .clk(clk),
                    .enable(ahead_step[entry]),
                    .test_enable(test_enable),
                    .gated_clk(step_clk)
                );

                iqt_clock_gate u_gate_entry (
                    .clk(clk),
                    .enable(data_valid),
                    .test_enable(test_enable),
                    .gated_clk(entry_clk)
                );

                // one entry register for each lane pair, which a 2-wide TU
                // with two output rows gives entries of their own
                wire [1:0]  pair_negative;
                wire [13:0] pair_magnitude;

                assign lane_negative[4*entry +: 4] = {{2{pair_negative[1]}}, {2{pair_negative[0]}}};
                assign lane_magnitude[28*entry +: 28] = {{2{pair_magnitude[13:7]}}, {2{pair_magnitude[6:0]}}};

                iqt_pass_matrix #(.COPIES(2), .DUAL(1)) u_matrix (
                    .step_clk          (step_clk),
                    .entry_clk         (entry_clk),
                    .first             (ahead_first[entry]),
                    .swap              (ahead_swap[entry]),
                    .transform         (ahead_transform[2*entry +: 2]),
                    .log2_size         (ahead_log2n[3*entry +: 3]),
                    .output_index      (ahead_output[6*entry +: 6]),
                    .dual              (data_dual[entry]),
                    .input_odd         (data_odd[entry]),
                    .force_zero        (data_zero[entry]),
                    .force_one         (data_one[entry]),
                    .negative_entry    (pair_negative),
                    .magnitude_entry   (pair_magnitude)
                );
            end
        end
    endgenerate

    // Multiply, accumulate and result stages

    reg                  multiply_valid;
    reg                  multiply_last;
    reg                  sum_finish;
    reg                  result_land;
    wire                 result_hold;

    // A chunk's sums stay in the accumulators while the output still holds
    // words of the chunk before it. A parked chunk lands as its results
    // load, a cycle early, since its description is already in place.
    always @(posedge clk) begin
        if (rst) begin
            multiply_valid <= 1'b0;
            sum_finish <= 1'b0;
            result_land <= 1'b0;
        end else begin
            multiply_valid <= lane_valid;
            sum_finish <= (multiply_valid & multiply_last) | (sum_finish & result_hold);
            result_land <= sum_finish & ~result_hold & ~parked;
        end
    end

    always @(posedge clk) begin
        multiply_last <= lane_last;
    end

    wire [LANES*WIDTH-1:0] plus;
    wire [LANES*WIDTH-1:0] minus;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lanes
            iqt_pass_lane #(.ROW(ROW)) u_lane (
                .clk        (clk),
                .rst        (rst),
                .test_enable(test_enable),
                .data       (lane_data[16*lane +: 16]),
                .negative   (lane_negative[lane]),
                .magnitude  (lane_magnitude[7*lane +: 7]),
                .valid      (lane_valid),
                .first      (lane_first[lane/4]),
                .swap       (lane_swap[lane/4]),
                .last       (lane_last),
                .hold       (result_hold),
                .mode       (ROW ? config_bit_depth_10 : lane_skip),
                .one_d      (lane_one_d[lane/4]),
                .depth_10   (config_bit_depth_10),
                .plus       (plus[WIDTH*lane +: WIDTH]),
                .minus      (minus[WIDTH*lane +: WIDTH])
            );
        end
    endgenerate

    // Output words

    wire output_empty;

    iqt_pass_output #(.ROW(ROW), .GROUPS(GROUPS)) u_output (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (test_enable),
        .joint_sign      (config_joint_sign),
        .bit_depth_10    (config_bit_depth_10),
        .capture         (finish_chunk),
        .capture_groups  (chunk_groups),
        .capture_units   (chunk_units),
        .capture_layout  (chunk_layout),
        .land            (result_land | (sum_finish & ~result_hold & parked)),
        .plus            (plus),
        .minus           (minus),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_unit         (wr_unit),
        .wr_comp         (wr_comp),
        .wr_y            (wr_y),
        .wr_w            (wr_w),
        .wr_mask         (wr_mask),
        .wr_data         (wr_data),
        .wr_joint        (wr_joint),
        .wr_joint_comp   (wr_joint_comp),
        .wr_joint_data   (wr_joint_data),
        .row_done        (row_done),
        .open            (gate_open),
        .park            (park),
        .waiting         (parked),
        .unpark          (unpark),
        .hold            (result_hold),
        .empty           (output_empty)
    );

    // Slots, forwarding, unit markers and busy

    wire pipeline_empty = ~chunk_valid & ~issue_valid & ~ahead_valid & ~data_valid & ~lane_valid &
                          ~multiply_valid & ~sum_finish & ~result_land & output_empty;

    assign marker_leaves = ROW && context_valid[0] && tu_marker[0] && (loader_position != 2'd0) && pipeline_empty;
    assign skip_leaves = ROW && context_valid[0] && !tu_marker[0] && tu_skip[0] && (loader_position != 2'd0);

    wire second_free;

    generate
        if (ROW) begin : g_row_control
            reg       done_pulse;
            reg       done_unit;
            reg [2:0] consume_pointer;

            // report a unit once every earlier write has been granted
            always @(posedge clk) begin
                if (rst) begin
                    done_pulse <= 1'b0;
                    done_unit <= 1'b0;
                end else begin
                    done_pulse <= marker_leaves;
                    if (marker_leaves)
                        done_unit <= tu_desc[0][UNIT];
                end
            end

            // follow the window slot of the next unread row
            always @(posedge clk) begin
                if (rst)
                    consume_pointer <= 3'd0;
                else if (consume_pending)
                    consume_pointer <= wrap_slot({2'd0, consume_pointer} + {1'b0, consume_slots});
            end

            assign unit_done = done_pulse;
            assign unit_done_id = done_unit;
            assign consume_slot = consume_pointer;
            assign fwd_valid = 1'b0;
            assign fwd = 38'd0;
            assign slot_free = 1'b0;
            assign slot_free_id = 1'b0;
            assign slot_seen = 2'b00;
            assign slot_waiting = 2'b00;
            assign second_free = 1'b0;
        end else begin : g_column_control
            reg        forward_valid;
            reg [37:0] forward_desc;
            reg [1:0]  seen;
            reg [1:0]  waiting;
            reg        free_pulse;
            reg        free_id;
            reg        free_again;
            reg        free_again_id;
            reg        free_late;
            reg        free_late_id;

            // forward every descriptor in order
            always @(posedge clk) begin
                if (rst)
                    forward_valid <= 1'b0;
                else if (accept)
                    forward_valid <= 1'b1;
                else if (fwd_ready)
                    forward_valid <= 1'b0;
            end

            wire forward_clk;

            iqt_clock_gate u_gate_forward (
                .clk(clk),
                .enable(accept),
                .test_enable(test_enable),
                .gated_clk(forward_clk)
            );

            always @(posedge forward_clk) begin
                forward_desc <= desc;
            end

            // Free a slot one cycle after its last read has been sampled by the
            // buffer, so that the first refill write never meets that read.
            // The slot stops counting as ready when the chunk with its last
            // reads is taken, so that a chunk formed as that one finishes
            // cannot take the slot's next TU before the refill.
            always @(posedge clk) begin : b_slots
                integer c;
                if (rst) begin
                    seen <= 2'b00;
                    waiting <= 2'b00;
                    free_pulse <= 1'b0;
                    free_id <= 1'b0;
                    free_again <= 1'b0;
                    free_again_id <= 1'b0;
                    free_late <= 1'b0;
                    free_late_id <= 1'b0;
                end else begin
                    seen <= slot_full;
                    free_late <= 1'b0;
                    free_again <= 1'b0;
                    if (finish_chunk && chunk_free_first) begin
                        free_late <= 1'b1;
                        free_late_id <= chunk_free_slots[0];
                        if (chunk_free_second) begin
                            free_again <= 1'b1;
                            free_again_id <= chunk_free_slots[1];
                        end
                    end else if (free_again) begin
                        free_late <= 1'b1;
                        free_late_id <= free_again_id;
                    end
                    free_pulse <= free_late;
                    free_id <= free_late_id;
                    for (c = 0; c < 2; c = c + 1) begin
                        if (take && head_done && tu_desc[0][SLOT] == c[0])
                            waiting[c] <= 1'b1;
                        else if (take && retire == 2'd2 && tu_desc[1][SLOT] == c[0])
                            waiting[c] <= 1'b1;
                        else if (!seen[c])
                            waiting[c] <= 1'b0;
                    end
                end
            end

            assign unit_done = 1'b0;
            assign unit_done_id = 1'b0;
            assign consume_slot = 3'd0;
            assign fwd_valid = forward_valid;
            assign fwd = forward_desc;
            assign slot_free = free_pulse;
            assign slot_free_id = free_id;
            assign slot_seen = seen;
            assign slot_waiting = waiting;
            assign second_free = free_again | free_late;
        end
    endgenerate

    // Check the stream invariants that narrow TUs rely on: the groups of
    // one step never read two words of one coefficient SRAM, a chunk starts
    // inside its head TU, and a 4-wide DCT-II TU at the head of the row
    // pass finds the window pointer even.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(issue && !ROW && read_conflict));
            assert (!(take && ({1'b0, cursor} >= tu_groups[0])));
            assert (!(take && ROW && tu_four[0] && consume_slot[0]));
        end
    end

    always @(posedge clk) begin
        if (rst)
            busy <= 1'b0;
        else
            busy <= (context_valid != 2'b00) | ~pipeline_empty | fwd_valid | slot_free | second_free |
                    (slot_waiting != 2'b00) | loader_busy;
    end

endmodule
