// Inverse transform pass
module iqt_pass #(
    parameter ROW = 0,
    parameter LANES = 12
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           bit_depth_10,
    input  wire           joint_sign,

    input  wire           desc_valid,
    output reg            desc_ready,
    input  wire [29:0]    desc,
    output wire           fwd_valid,
    input  wire           fwd_ready,
    output wire [29:0]    fwd,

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

    // output word layouts
    localparam PLAIN = 2'd0;
    localparam COLUMN_PAIR = 2'd1;
    localparam ROW_PAIR = 2'd2;
    localparam ROW_FOUR = 2'd3;

    // TU contexts: the TU being scheduled and the one behind it

    reg  [1:0]  context_valid;
    reg  [29:0] tu_desc [0:1];
    reg  [9:0]  cursor;

    reg  [2:0]  tu_log2w [0:1];
    reg  [2:0]  tu_log2h [0:1];
    reg  [2:0]  tu_rc [0:1];
    reg  [2:0]  tu_rr [0:1];
    reg  [1:0]  tu_transform [0:1];
    reg  [1:0]  tu_vertical [0:1];
    reg         tu_skip [0:1];
    reg         tu_marker [0:1];
    reg         tu_dct [0:1];
    reg  [2:0]  tu_log2n [0:1];
    reg  [2:0]  tu_log2l [0:1];
    reg  [3:0]  tu_log2g [0:1];
    reg  [10:0] tu_groups [0:1];
    reg  [5:0]  tu_steps [0:1];
    reg  [6:0]  tu_rows [0:1];
    reg  [13:0] tu_unit_fields [0:1];

    // decode both contexts
    always @(*) begin : b_decode
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            tu_log2w[c] = tu_desc[c][LOG2W+2:LOG2W];
            tu_log2h[c] = tu_desc[c][LOG2H+2:LOG2H];
            tu_rc[c] = tu_desc[c][RC+2:RC];
            tu_rr[c] = tu_desc[c][RR+2:RR];
            tu_vertical[c] = tu_desc[c][TRV+1:TRV];
            tu_marker[c] = (tu_desc[c][COMP+1:COMP] == 2'd3);
            tu_rows[c] = 7'd1 << tu_log2h[c];
            if (ROW) begin
                tu_transform[c] = tu_desc[c][TRH+1:TRH];
                tu_log2n[c] = tu_log2w[c];
                tu_steps[c] = ({3'd0, tu_rc[c]} + 6'd1) << 2;
            end else begin
                tu_transform[c] = tu_vertical[c];
                tu_log2n[c] = tu_log2h[c];
                tu_steps[c] = ({3'd0, tu_rr[c]} + 6'd1) << 2;
            end
            tu_skip[c] = (tu_transform[c] == 2'd3);
            tu_dct[c] = (tu_transform[c] == 2'd0);
            if (tu_rc[c] == 3'd0)
                tu_log2l[c] = 3'd2;
            else if (tu_rc[c] == 3'd1)
                tu_log2l[c] = 3'd3;
            else if (tu_rc[c] < 3'd4)
                tu_log2l[c] = 3'd4;
            else
                tu_log2l[c] = 3'd5;
            if (ROW) begin
                if (tu_dct[c])
                    tu_log2g[c] = {1'b0, tu_log2h[c]} + {1'b0, tu_log2n[c]} - 4'd3;
                else
                    tu_log2g[c] = {1'b0, tu_log2h[c]} + {1'b0, tu_log2n[c]} - 4'd2;
            end else begin
                if (tu_skip[c]) begin
                    tu_log2g[c] = {1'b0, tu_log2h[c]} + {1'b0, tu_log2w[c]} - 4'd2;
                    tu_steps[c] = GROUPS;
                end else if (tu_dct[c]) begin
                    tu_log2g[c] = {1'b0, tu_log2n[c]} + {1'b0, tu_log2l[c]} - 4'd3;
                end else begin
                    tu_log2g[c] = {1'b0, tu_log2n[c]} + {1'b0, tu_log2l[c]} - 4'd2;
                end
            end
            tu_groups[c] = 11'd1 << tu_log2g[c];
            tu_unit_fields[c] = {tu_desc[c][UNIT], tu_desc[c][COMP+1:COMP], tu_desc[c][X4+3:X4],
                                 tu_desc[c][Y4+3:Y4], tu_desc[c][JOINT+1:JOINT], (ROW != 0) | tu_skip[c]};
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
    wire        pair_compatible = ROW ? (~tu_marker[1] & ~tu_skip[1] & (tu_log2w[0] == tu_log2w[1]) &
                                         (tu_transform[0] == tu_transform[1]) & (tu_rc[0] == tu_rc[1]))
                                      : ((tu_skip[0] & tu_skip[1]) |
                                         (~tu_skip[0] & ~tu_skip[1] & (tu_log2h[0] == tu_log2h[1]) &
                                          (tu_vertical[0] == tu_vertical[1]) & (tu_rr[0] == tu_rr[1]) &
                                          (tu_log2l[0] <= 3'd3) & (tu_log2l[1] <= 3'd3)));
    wire        pack = context_valid[1] & pair_compatible & (ROW ? 1'b1 : slot_ready[tu_desc[1][SLOT]]);
    wire        chunk_dct = tu_dct[0];
    wire        chunk_four = ROW && tu_dct[0] && (tu_log2n[0] == 3'd2);
    wire        chunk_span = ROW && tu_rc[0][2];

    reg  [10:0] position_index [0:GROUPS];
    reg         in_head [0:GROUPS];
    reg         in_next [0:GROUPS];
    reg  [10:0] local_index [0:GROUPS];
    reg         which [0:GROUPS];
    reg  [2:0]  shift_amount;
    reg  [9:0]  major [0:GROUPS];
    reg  [9:0]  minor [0:GROUPS];
    reg  [5:0]  tu_row [0:GROUPS];
    reg  [5:0]  tu_row_second [0:GROUPS];
    reg  [6:0]  relative [0:GROUPS];
    reg         loaded [0:GROUPS];
    reg  [5:0]  head_row;
    reg         head_loaded;
    reg         next_loaded;
    reg         pack_used;
    reg         head_done;
    reg         form;
    reg  [1:0]  retire;
    reg  [9:0]  new_cursor;
    reg  [6:0]  passed_rows;
    reg  [1:0]  layout;

    reg  [GROUPS*25-1:0] form_groups;
    reg  [GROUPS-1:0]    form_valid;
    reg  [GROUPS-1:0]    form_coded;
    reg  [GROUPS*2-1:0]  form_select;
    reg  [GROUPS-1:0]    form_slot;
    reg  [GROUPS-1:0]    form_high;
    reg  [GROUPS*5-1:0]  form_skip_row;
    reg  [GROUPS*6-1:0]  form_output;
    reg  [HALVES*3-1:0]  form_window;

    function [2:0] wrap_slot;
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

    function [5:0] completion_row;
        input [5:0] order;
        input [1:0] vertical;
        input [2:0] log2h;
        reg   [6:0] height;
        begin
            height = 7'd1 << log2h;
            if (vertical == 2'd0 && order[0])
                completion_row = height[5:0] - 6'd1 - {1'b0, order[5:1]};
            else if (vertical == 2'd0)
                completion_row = {1'b0, order[5:1]};
            else
                completion_row = order;
        end
    endfunction

    reg  [5:0]  item_size;
    reg  [5:0]  row_major;
    reg  [5:0]  row_minor;
    reg  [6:0]  needed;

    always @(*) begin : b_form
        integer g;
        integer h;
        integer c;
        form_groups = {GROUPS*25{1'b0}};
        form_valid = {GROUPS{1'b0}};
        form_coded = {GROUPS{1'b0}};
        form_select = {GROUPS*2{1'b0}};
        form_slot = {GROUPS{1'b0}};
        form_high = {GROUPS{1'b0}};
        form_skip_row = {GROUPS*5{1'b0}};
        form_output = {GROUPS*6{1'b0}};
        form_window = {HALVES*3{1'b0}};
        item_size = 6'd0;
        row_major = 6'd0;
        row_minor = 6'd0;

        // place every group position of the chunk, plus the one after it
        for (g = 0; g <= GROUPS; g = g + 1) begin
            position_index[g] = {1'b0, cursor} + g;
            in_head[g] = position_index[g] < tu_groups[0];
            local_index[g] = in_head[g] ? position_index[g] : position_index[g] - tu_groups[0];
            in_next[g] = ~in_head[g] & pack & (local_index[g] < tu_groups[1]);
            which[g] = ~in_head[g];
        end

        // split each group index into its row and position
        for (g = 0; g <= GROUPS; g = g + 1) begin
            c = which[g];
            if (ROW) begin
                if (tu_dct[c])
                    shift_amount = tu_log2n[c] - 3'd3;
                else
                    shift_amount = tu_log2n[c] - 3'd2;
                if (tu_dct[c] && tu_log2n[c] == 3'd2) begin
                    major[g] = {local_index[g][8:0], 1'b0};
                    minor[g] = 10'd0;
                end else begin
                    major[g] = local_index[g][9:0] >> shift_amount;
                    minor[g] = local_index[g][9:0] & ((10'd1 << shift_amount) - 10'd1);
                end
            end else begin
                if (tu_skip[c])
                    shift_amount = tu_log2w[c] - 3'd2;
                else
                    shift_amount = tu_log2l[c] - 3'd2;
                major[g] = local_index[g][9:0] >> shift_amount;
                minor[g] = local_index[g][9:0] & ((10'd1 << shift_amount) - 10'd1);
            end
            tu_row[g] = completion_row(major[g][5:0], tu_vertical[c], tu_log2h[c]);
            tu_row_second[g] = completion_row(major[g][5:0] + 6'd1, tu_vertical[c], tu_log2h[c]);
        end

        // count window rows from the chunk's first row
        head_row = major[0][5:0];
        for (g = 0; g <= GROUPS; g = g + 1) begin
            if (in_head[g])
                relative[g] = {1'b0, major[g][5:0]} - {1'b0, head_row};
            else
                relative[g] = tu_rows[0] - {1'b0, head_row} + {1'b0, major[g][5:0]};
            needed = relative[g] + {6'd0, chunk_four};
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
        head_done = ({1'b0, cursor} + GROUPS) >= tu_groups[0];
        if (ROW)
            form = head_work & head_loaded;
        else
            form = context_valid[0] & slot_ready[tu_desc[0][SLOT]];

        if (!head_done) begin
            retire = 2'd0;
            new_cursor = position_index[GROUPS][9:0];
            passed_rows = relative[GROUPS];
        end else if (!pack_used) begin
            retire = 2'd1;
            new_cursor = 10'd0;
            passed_rows = tu_rows[0] - {1'b0, head_row};
        end else if (in_next[GROUPS]) begin
            retire = 2'd1;
            new_cursor = local_index[GROUPS][9:0];
            passed_rows = relative[GROUPS];
        end else begin
            retire = 2'd2;
            new_cursor = 10'd0;
            passed_rows = tu_rows[0] - {1'b0, head_row} + tu_rows[1];
        end

        // describe each group for the steps and the output words
        if (ROW)
            layout = !chunk_dct ? PLAIN : (chunk_four ? ROW_FOUR : ROW_PAIR);
        else
            layout = (chunk_dct && !tu_skip[0]) ? COLUMN_PAIR : PLAIN;
        for (g = 0; g < GROUPS; g = g + 1) begin
            c = which[g];
            form_valid[g] = in_head[g] | (in_next[g] & pack_used);
            form_groups[25*g +: 25] = 25'd0;
            form_groups[25*g] = form_valid[g];
            form_groups[25*g+1] = which[g];
            if (ROW) begin
                item_size = 6'd1 << (tu_log2n[c] - 3'd2);
                row_minor = minor[g][5:0];
                form_groups[25*g+2 +: 6] = tu_row[g];
                form_groups[25*g+8 +: 4] = row_minor[3:0];
                if (chunk_four) begin
                    form_groups[25*g+13 +: 6] = tu_row_second[g];
                    form_groups[25*g+19 +: 4] = 4'd0;
                end else begin
                    form_groups[25*g+13 +: 6] = tu_row[g];
                    row_major = item_size - 6'd1 - row_minor;
                    form_groups[25*g+19 +: 4] = row_major[3:0];
                end
                form_groups[25*g+24] = chunk_dct;
                form_output[6*g +: 6] = {row_minor[3:0], 2'b00};
                form_coded[g] = 1'b1;
                form_select[2*g +: 2] = 2'd0;
                form_slot[g] = 1'b0;
                form_high[g] = 1'b0;
                form_skip_row[5*g +: 5] = 5'd0;
            end else if (tu_skip[c]) begin
                form_groups[25*g+2 +: 6] = major[g][5:0];
                form_groups[25*g+8 +: 4] = minor[g][3:0];
                form_groups[25*g+12] = (minor[g][3:0] == ((4'd1 << (tu_log2w[c] - 3'd2)) - 4'd1));
                form_output[6*g +: 6] = 6'd0;
                form_coded[g] = (major[g] < (({7'd0, tu_rr[c]} + 10'd1) << 2)) & (minor[g] <= {7'd0, tu_rc[c]});
                form_select[2*g +: 2] = minor[g][1:0] + {tu_desc[c][SLOT], 1'b0};
                form_slot[g] = tu_desc[c][SLOT];
                form_high[g] = minor[g][2];
                form_skip_row[5*g +: 5] = major[g][4:0];
            end else begin
                form_groups[25*g+2 +: 6] = major[g][5:0];
                form_groups[25*g+8 +: 4] = minor[g][3:0];
                form_groups[25*g+12] = (minor[g][3:0] == ((4'd1 << (tu_log2l[c] - 3'd2)) - 4'd1));
                form_groups[25*g+13 +: 6] = tu_rows[c][5:0] - 6'd1 - major[g][5:0];
                form_groups[25*g+19 +: 4] = minor[g][3:0];
                form_groups[25*g+23] = form_groups[25*g+12];
                form_groups[25*g+24] = chunk_dct;
                form_output[6*g +: 6] = major[g][5:0];
                form_coded[g] = (minor[g] <= {7'd0, tu_rc[c]});
                form_select[2*g +: 2] = minor[g][1:0] + {tu_desc[c][SLOT], 1'b0};
                form_slot[g] = tu_desc[c][SLOT];
                form_high[g] = minor[g][2];
                form_skip_row[5*g +: 5] = 5'd0;
            end
            for (h = 0; h < 2; h = h + 1)
                form_window[3*(2*g+h) +: 3] = wrap_slot({2'd0, consume_slot} +
                    ((relative[g][4:0] + ((chunk_four && h == 1) ? 5'd1 : 5'd0)) << chunk_span));
        end
    end

    // Chunk register and step counter

    reg                  chunk_valid;
    reg  [5:0]           chunk_steps;
    reg                  chunk_is_dct;
    reg                  chunk_is_skip;
    reg                  chunk_is_span;
    reg  [1:0]           chunk_transform;
    reg  [2:0]           chunk_log2n;
    reg  [1:0]           chunk_layout;
    reg  [GROUPS-1:0]    chunk_group_valid;
    reg  [GROUPS-1:0]    chunk_coded;
    reg  [GROUPS*2-1:0]  chunk_select;
    reg  [GROUPS-1:0]    chunk_slot;
    reg  [GROUPS-1:0]    chunk_high;
    reg  [GROUPS*5-1:0]  chunk_skip_row;
    reg  [GROUPS*6-1:0]  chunk_output;
    reg  [HALVES*3-1:0]  chunk_window;
    reg  [GROUPS*25-1:0] chunk_groups;
    reg  [27:0]          chunk_units;
    reg                  chunk_free_first;
    reg                  chunk_free_second;
    reg  [1:0]           chunk_free_slots;
    reg  [3:0]           chunk_release;
    reg  [5:0]           step;

    wire        gate_open;
    wire [5:0]  half_steps = {1'b0, chunk_steps[5:1]};
    wire        last_step = (step == chunk_steps - 6'd1);
    wire        issue = chunk_valid & (~last_step | gate_open);
    wire        finish_chunk = issue & last_step;
    wire        load_chunk = ~chunk_valid | finish_chunk;
    wire        take = load_chunk & form;
    wire        odd_half = chunk_is_dct & (step >= half_steps);
    wire [5:0]  odd_offset = step - half_steps;
    wire [5:0]  input_index = chunk_is_dct ? (odd_half ? {odd_offset[4:0], 1'b1} : {step[4:0], 1'b0}) : step;
    wire        first_step = (step == 6'd0);
    wire        swap_step = chunk_is_dct & (step == half_steps);
    wire [3:0]  release_slots = (ROW && finish_chunk) ? chunk_release : 4'd0;
    reg         consume_pending;
    reg  [3:0]  consume_count;
    wire [3:0]  consume_rows = (ROW && consume_pending) ? consume_count : 4'd0;

    // Apply the rows that a chunk passes one cycle after it is formed. The
    // next formation is at least three cycles away, so it sees them.
    always @(posedge clk) begin
        if (rst)
            consume_pending <= 1'b0;
        else
            consume_pending <= take;
    end

    always @(posedge clk) begin
        if (take)
            consume_count <= passed_rows[3:0];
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

    always @(posedge clk) begin
        if (take) begin
            chunk_steps <= tu_steps[0];
            chunk_is_dct <= chunk_dct & ~tu_skip[0];
            chunk_is_skip <= tu_skip[0];
            chunk_is_span <= chunk_span;
            chunk_transform <= tu_transform[0];
            chunk_log2n <= tu_log2n[0];
            chunk_layout <= layout;
            chunk_group_valid <= form_valid;
            chunk_coded <= form_coded;
            chunk_select <= form_select;
            chunk_slot <= form_slot;
            chunk_high <= form_high;
            chunk_skip_row <= form_skip_row;
            chunk_output <= form_output;
            chunk_window <= form_window;
            chunk_groups <= form_groups;
            chunk_units <= {tu_unit_fields[1], tu_unit_fields[0]};
            chunk_free_first <= head_done;
            chunk_free_second <= (retire == 2'd2);
            chunk_free_slots <= {tu_desc[1][SLOT], tu_desc[0][SLOT]};
            chunk_release <= passed_rows[3:0] << chunk_span;
        end
    end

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

    always @(posedge clk) begin
        if (drop != 2'd0)
            tu_desc[0] <= tu_desc[1];
        if (accept_context) begin
            if (!kept_valid[0])
                tu_desc[0] <= desc;
            else
                tu_desc[1] <= desc;
        end
    end

    // Issue stage

    reg                  issue_valid;
    reg                  issue_first;
    reg                  issue_swap;
    reg                  issue_last;
    reg                  issue_odd;
    reg                  issue_skip;
    reg  [1:0]           issue_transform;
    reg  [2:0]           issue_log2n;
    reg  [GROUPS-1:0]    issue_zero;
    reg  [GROUPS-1:0]    issue_one;
    reg  [GROUPS*2-1:0]  issue_select;
    reg  [GROUPS*6-1:0]  issue_output;
    reg  [3:0]           issue_read;
    reg  [HALVES*3-1:0]  issue_window;
    reg  [3:0]           read_enable;
    reg  [27:0]          read_address;
    reg  [GROUPS-1:0]    reading;
    reg  [6:0]           group_address;
    reg  [HALVES*3-1:0]  step_window;
    reg  [2:0]           half_slot;

    // collect the coefficient buffer reads of this step
    always @(*) begin : b_reads
        integer g;
        integer h;
        read_enable = 4'd0;
        read_address = 28'd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            reading[g] = chunk_group_valid[g] & chunk_coded[g] & (~chunk_is_skip | (step == g));
            group_address = {chunk_slot[g], (chunk_is_skip ? chunk_skip_row[5*g +: 5] : input_index[4:0]), chunk_high[g]};
            if (reading[g]) begin
                read_enable[chunk_select[2*g +: 2]] = 1'b1;
                read_address[7*chunk_select[2*g +: 2] +: 7] = group_address;
            end
        end
        for (h = 0; h < HALVES; h = h + 1) begin
            half_slot = chunk_window[3*h +: 3];
            if (chunk_is_span && input_index[4])
                step_window[3*h +: 3] = wrap_slot({2'd0, half_slot} + 5'd1);
            else
                step_window[3*h +: 3] = half_slot;
        end
    end

    always @(posedge clk) begin
        if (rst)
            issue_valid <= 1'b0;
        else
            issue_valid <= issue;
    end

    always @(posedge clk) begin
        if (rst)
            cb_re <= 4'd0;
        else if (ROW)
            cb_re <= 4'd0;
        else
            cb_re <= issue ? read_enable : 4'd0;
    end

    always @(posedge clk) begin : b_issue
        integer g;
        if (issue) begin
            cb_addr <= ROW ? 28'd0 : read_address;
            issue_first <= first_step;
            issue_swap <= swap_step;
            issue_last <= last_step;
            issue_odd <= input_index[0];
            issue_skip <= chunk_is_skip;
            issue_transform <= chunk_transform;
            issue_log2n <= chunk_log2n;
            for (g = 0; g < GROUPS; g = g + 1) begin
                issue_zero[g] <= ~chunk_coded[g] | (chunk_is_skip & (step != g));
                issue_one[g] <= chunk_is_skip;
            end
            issue_select <= chunk_select;
            issue_output <= chunk_output;
            issue_read <= input_index[3:0];
            issue_window <= step_window;
        end
    end

    // Coefficient buffer read stage (column pass only)

    reg                  ahead_valid;
    reg                  ahead_first;
    reg                  ahead_swap;
    reg                  ahead_last;
    reg                  ahead_odd;
    reg                  ahead_skip;
    reg  [1:0]           ahead_transform;
    reg  [2:0]           ahead_log2n;
    reg  [GROUPS-1:0]    ahead_zero;
    reg  [GROUPS-1:0]    ahead_one;
    reg  [GROUPS*2-1:0]  ahead_select;
    reg  [GROUPS*6-1:0]  ahead_output;

    generate
        if (ROW) begin : g_no_ahead
            always @(*) begin
                ahead_valid = issue_valid;
                ahead_first = issue_first;
                ahead_swap = issue_swap;
                ahead_last = issue_last;
                ahead_odd = issue_odd;
                ahead_skip = issue_skip;
                ahead_transform = issue_transform;
                ahead_log2n = issue_log2n;
                ahead_zero = issue_zero;
                ahead_one = issue_one;
                ahead_select = issue_select;
                ahead_output = issue_output;
            end
        end else begin : g_ahead
            always @(posedge clk) begin
                if (rst)
                    ahead_valid <= 1'b0;
                else
                    ahead_valid <= issue_valid;
            end

            always @(posedge clk) begin
                ahead_first <= issue_first;
                ahead_swap <= issue_swap;
                ahead_last <= issue_last;
                ahead_odd <= issue_odd;
                ahead_skip <= issue_skip;
                ahead_transform <= issue_transform;
                ahead_log2n <= issue_log2n;
                ahead_zero <= issue_zero;
                ahead_one <= issue_one;
                ahead_select <= issue_select;
                ahead_output <= issue_output;
            end
        end
    endgenerate

    // Data stage: buffered source data and matrix phase

    reg                  data_valid;
    reg                  data_first;
    reg                  data_swap;
    reg                  data_last;
    reg                  data_odd;
    reg                  data_skip;
    reg  [GROUPS-1:0]    data_zero;
    reg  [GROUPS-1:0]    data_one;
    reg  [GROUPS*2-1:0]  data_select;
    reg  [HALVES*3-1:0]  data_window;

    always @(posedge clk) begin
        if (rst)
            data_valid <= 1'b0;
        else
            data_valid <= ahead_valid;
    end

    always @(posedge clk) begin
        data_first <= ahead_first;
        data_swap <= ahead_swap;
        data_last <= ahead_last;
        data_odd <= ahead_odd;
        data_skip <= ahead_skip;
        data_zero <= ahead_zero;
        data_one <= ahead_one;
        data_select <= ahead_select;
        data_window <= issue_window;
    end

    wire [SLOTS*16-1:0] window_values;
    wire [255:0]        source;
    wire                window_write;
    wire [2:0]          window_write_slot;
    wire [1:0]          window_write_word;
    wire [63:0]         window_write_data;
    wire                loader_busy;

    generate
        if (ROW) begin : g_window
            reg [1:0] skip_wait;

            iqt_pass_window #(.SLOTS(SLOTS)) u_window (
                .clk         (clk),
                .write       (window_write),
                .write_slot  (window_write_slot),
                .write_word  (window_write_word),
                .write_data  (window_write_data),
                .read_index  (issue_read),
                .values      (window_values)
            );

            iqt_pass_loader #(.SLOTS(SLOTS)) u_loader (
                .clk             (clk),
                .rst             (rst),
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
                .loaded_rows     (loaded_rows),
                .position        (loader_position),
                .busy            (loader_busy)
            );

            assign source = 256'd0;
        end else begin : g_buffer
            reg [255:0] buffer_data;

            // register the coefficient buffer words before the lane select
            always @(posedge clk) begin
                buffer_data <= cb_rdata;
            end

            assign source = buffer_data;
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
        end
    endgenerate

    // Lane stage: lane inputs and matrix entries

    reg                  lane_valid;
    reg                  lane_first;
    reg                  lane_swap;
    reg                  lane_last;
    reg                  lane_skip;
    reg  [LANES*16-1:0]  lane_data;
    wire [LANES-1:0]     lane_negative;
    wire [LANES*7-1:0]   lane_magnitude;

    always @(posedge clk) begin
        if (rst)
            lane_valid <= 1'b0;
        else
            lane_valid <= data_valid;
    end

    always @(posedge clk) begin
        lane_first <= data_first;
        lane_swap <= data_swap;
        lane_last <= data_last;
        lane_skip <= data_skip;
    end

    // select each lane's input value
    generate
        genvar lane;
        genvar half;
        if (ROW) begin : g_row_data
            for (half = 0; half < HALVES; half = half + 1) begin : g_half
                reg [15:0] value;

                always @(posedge clk) begin
                    value <= window_values[data_window[3*half +: 3]*16 +: 16];
                end

                always @(*) begin
                    lane_data[32*half +: 16] = value;
                    lane_data[32*half+16 +: 16] = value;
                end
            end
        end else begin : g_column_data
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                always @(posedge clk) begin
                    lane_data[16*lane +: 16] <= source[64*data_select[2*(lane/4) +: 2] + 16*(lane%4) +: 16];
                end
            end
        end
    endgenerate

    // look up the matrix entries
    wire ahead_four = (ahead_transform == 2'd0) && (ahead_log2n == 3'd2);

    generate
        genvar entry;
        if (ROW) begin : g_row_entries
            for (entry = 0; entry < LANES; entry = entry + 1) begin : g_entry
                wire [5:0] output_index = ahead_four ? {5'd0, entry[0]} :
                                          (ahead_output[6*(entry/4) +: 6] + (entry % 4));

                iqt_pass_matrix u_matrix (
                    .clk               (clk),
                    .step              (ahead_valid),
                    .first             (ahead_first),
                    .swap              (ahead_swap),
                    .transform         (ahead_transform),
                    .log2_size         (ahead_log2n),
                    .output_index      (output_index),
                    .input_odd         (data_odd),
                    .force_zero        (1'b0),
                    .force_one         (1'b0),
                    .negative_entry    (lane_negative[entry]),
                    .magnitude_entry   (lane_magnitude[7*entry +: 7])
                );
            end
        end else begin : g_column_entries
            for (entry = 0; entry < GROUPS; entry = entry + 1) begin : g_entry
                wire       shared_negative;
                wire [6:0] shared_magnitude;

                iqt_pass_matrix u_matrix (
                    .clk               (clk),
                    .step              (ahead_valid),
                    .first             (ahead_first),
                    .swap              (ahead_swap),
                    .transform         (ahead_transform),
                    .log2_size         (ahead_log2n),
                    .output_index      (ahead_output[6*entry +: 6]),
                    .input_odd         (data_odd),
                    .force_zero        (data_zero[entry]),
                    .force_one         (data_one[entry]),
                    .negative_entry    (shared_negative),
                    .magnitude_entry   (shared_magnitude)
                );

                assign lane_negative[4*entry +: 4] = {4{shared_negative}};
                assign lane_magnitude[28*entry +: 28] = {4{shared_magnitude}};
            end
        end
    endgenerate

    // Multiply, accumulate and result stages

    reg                  multiply_valid;
    reg                  multiply_first;
    reg                  multiply_swap;
    reg                  multiply_last;
    reg                  multiply_skip;
    reg                  sum_finish;
    reg                  sum_skip;
    reg                  result_land;

    always @(posedge clk) begin
        if (rst) begin
            multiply_valid <= 1'b0;
            sum_finish <= 1'b0;
            result_land <= 1'b0;
        end else begin
            multiply_valid <= lane_valid;
            sum_finish <= multiply_valid & multiply_last;
            result_land <= sum_finish;
        end
    end

    always @(posedge clk) begin
        multiply_first <= lane_first;
        multiply_swap <= lane_swap;
        multiply_last <= lane_last;
        multiply_skip <= lane_skip;
        sum_skip <= multiply_skip;
    end

    wire [LANES*WIDTH-1:0] plus;
    wire [LANES*WIDTH-1:0] minus;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lanes
            iqt_pass_lane #(.ROW(ROW)) u_lane (
                .clk          (clk),
                .data         (lane_data[16*lane +: 16]),
                .negative     (lane_negative[lane]),
                .magnitude    (lane_magnitude[7*lane +: 7]),
                .accumulate   (multiply_valid),
                .first        (multiply_first),
                .swap         (multiply_swap),
                .finish       (sum_finish),
                .offset_mode  (ROW ? bit_depth_10 : multiply_skip),
                .shift_mode   (ROW ? bit_depth_10 : sum_skip),
                .plus         (plus[WIDTH*lane +: WIDTH]),
                .minus        (minus[WIDTH*lane +: WIDTH])
            );
        end
    endgenerate

    // Output words

    wire output_empty;

    iqt_pass_output #(.ROW(ROW), .GROUPS(GROUPS)) u_output (
        .clk             (clk),
        .rst             (rst),
        .joint_sign      (joint_sign),
        .capture         (finish_chunk),
        .capture_groups  (chunk_groups),
        .capture_units   (chunk_units),
        .capture_layout  (chunk_layout),
        .land            (result_land),
        .plus            (plus),
        .minus           (minus),
        .wr_valid        (wr_valid),
        .wr_ready        (wr_ready),
        .wr_unit         (wr_unit),
        .wr_comp         (wr_comp),
        .wr_y            (wr_y),
        .wr_w            (wr_w),
        .wr_data         (wr_data),
        .wr_joint        (wr_joint),
        .wr_joint_comp   (wr_joint_comp),
        .wr_joint_data   (wr_joint_data),
        .row_done        (row_done),
        .open            (gate_open),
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
                    consume_pointer <= wrap_slot({2'd0, consume_pointer} + {1'b0, consume_count << chunk_is_span});
            end

            assign unit_done = done_pulse;
            assign unit_done_id = done_unit;
            assign consume_slot = consume_pointer;
            assign fwd_valid = 1'b0;
            assign fwd = 30'd0;
            assign slot_free = 1'b0;
            assign slot_free_id = 1'b0;
            assign slot_seen = 2'b00;
            assign slot_waiting = 2'b00;
            assign second_free = 1'b0;
        end else begin : g_column_control
            reg        forward_valid;
            reg [29:0] forward_desc;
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

            always @(posedge clk) begin
                if (accept)
                    forward_desc <= desc;
            end

            // Free a slot one cycle after its last read has been sampled by the
            // buffer, so that the first refill write never meets that read.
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
                        if (finish_chunk && chunk_free_first && chunk_free_slots[0] == c[0])
                            waiting[c] <= 1'b1;
                        else if (finish_chunk && chunk_free_second && chunk_free_slots[1] == c[0])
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

    always @(posedge clk) begin
        if (rst)
            busy <= 1'b0;
        else
            busy <= (context_valid != 2'b00) | ~pipeline_empty | fwd_valid | slot_free | second_free |
                    (slot_waiting != 2'b00) | loader_busy;
    end

endmodule
