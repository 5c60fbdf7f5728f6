// Retire controller

module iqt_retire (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_reset,
    input  wire        test_enable,

    // Reconstruction request
    input  wire        req_valid,
    output reg         req_ready,
    input  wire [15:0] req_data,

    // Residual
    output reg         res_valid,
    input  wire        res_ready,
    output reg  [47:0] res_data,
    output reg         res_last,

    // Unit events
    input  wire        unit_claim,
    input  wire        unit_claim_id,
    input  wire        unit_done,
    input  wire        unit_done_id,
    input  wire        unit_size_valid,
    input  wire        unit_size_unit,
    input  wire [4:0]  unit_size_w4,
    input  wire [4:0]  unit_size_h4,
    input  wire        picture_monochrome,
    output wire [1:0]  unit_free,

    // Coded-map marks
    input  wire        mark_valid,
    input  wire        mark_unit,
    input  wire [1:0]  mark_comp,
    input  wire [3:0]  mark_x4,
    input  wire [3:0]  mark_y4,
    input  wire [1:0]  mark_joint,
    input  wire [2:0]  mark_log2w,
    input  wire [2:0]  mark_log2h,
    input  wire        mark_x_half,
    input  wire        mark_y_half,

    // Bank reads
    output reg         rd_valid,
    output reg         rd_unit,
    output reg  [1:0]  rd_comp,
    output reg  [5:0]  rd_y,
    output reg  [3:0]  rd_w,
    output reg  [1:0]  rd_keep,
    input  wire [47:0] rd_data
);

    localparam FREE = 2'd0;
    localparam FILLING = 2'd1;
    localparam FULL = 2'd2;
    localparam RETIRING = 2'd3;

    // Beats that may be issued but not yet sent: the output register and a queue for the reads in flight
    localparam QUEUE_DEPTH = 4;
    localparam CAPACITY = QUEUE_DEPTH + 1;

    // Request skid buffer
    reg  [15:0] request_head;
    reg  [15:0] request_spare;
    reg  [1:0]  request_count;
    wire        request_accept;
    wire        head_valid;
    wire [1:0]  head_comp;
    wire [3:0]  head_x4;
    wire [3:0]  head_y4;
    wire [2:0]  head_log2w;
    wire [2:0]  head_log2h;

    // Units
    reg  [1:0]  state [0:1];
    reg  [10:0] unit_beats [0:1];
    wire [511:0] luma_map;
    wire [511:0] cb_map;
    wire [511:0] cr_map;
    wire        mark_luma;
    wire        mark_cb;
    wire        mark_cr;
    wire [3:0]  mark_column;
    wire [3:0]  mark_row;
    reg  [2:0]  mark_columns_log2;
    reg  [2:0]  mark_rows_log2;
    reg  [15:0] column_span;
    reg  [15:0] row_span;
    reg  [4:0]  column_offset;
    reg  [4:0]  row_offset;
    integer     position;
    wire [255:0] mark_area;
    wire [1:0]  map_clear;
    reg         size_pending;
    reg         size_unit;
    reg  [8:0]  size_area;
    wire [10:0] size_beats;
    reg         release_unit;
    reg         release_now;

    // Beat generator
    reg         issue_unit;
    reg  [10:0] issue_count;
    reg         busy;
    reg  [1:0]  beat_comp;
    reg  [5:0]  beat_y;
    reg  [3:0]  beat_w;
    reg  [3:0]  first_w;
    reg  [5:0]  end_y;
    reg  [3:0]  end_w;
    reg  [2:0]  occupancy;
    wire        unit_ready;
    wire        room;
    wire        start;
    wire        advance;
    wire        issue;
    wire [1:0]  position_comp;
    wire [5:0]  position_y;
    wire [3:0]  position_w;
    reg  [1:0]  position_keep;
    reg  [3:0]  head_words;
    wire [5:0]  head_rows;
    wire [5:0]  head_y;
    wire [5:0]  head_end_y;
    wire [3:0]  head_end_w;
    wire        head_single;
    wire        beat_last;
    wire        issue_last;
    wire        issue_end;
    wire        start_clock;
    wire        issue_clock;

    // Read pipeline, one stage per cycle of the bank read
    reg         stage_a_valid;
    reg         stage_a_last;
    reg         stage_a_end;
    reg         stage_b_valid;
    reg         stage_b_last;
    reg         stage_b_end;
    reg         stage_b_unit;
    reg         stage_c_valid;
    reg         stage_c_last;
    reg         stage_c_end;
    reg         stage_c_unit;
    wire [47:0] arrival_data;

    // Output queue and register
    wire [51*QUEUE_DEPTH-1:0] queue;
    wire [50:0] queue_entry;
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    wire [50:0] queue_head;
    wire        queue_empty;
    wire        output_load;
    wire        queue_pop;
    wire        queue_push;
    wire        transfer;
    wire [50:0] output_next;
    wire        output_fill;
    reg         res_end;
    reg         res_unit;

    // Accept requests into the skid buffer. The head entry is always the oldest, so that the lookup starts at a flop.
    assign request_accept = req_valid & req_ready;
    assign head_valid = request_count != 2'd0;

    always @(posedge clk) begin
        if (start & (request_count == 2'd2)) begin
            request_head <= request_spare;
        end else if (request_accept & ((request_count == 2'd0) | start)) begin
            request_head <= req_data;
        end
    end

    always @(posedge clk) begin
        if (request_accept & (request_count == 2'd1) & ~start) begin
            request_spare <= req_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            request_count <= 2'd0;
        end else begin
            request_count <= request_count + {1'b0, request_accept} - {1'b0, start};
        end
    end

    always @(posedge clk) begin
        if (rst | port_reset) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= (request_count + {1'b0, request_accept} - {1'b0, start}) < 2'd2;
        end
    end

    // Decode the request at the head
    assign head_comp = request_head[1:0];
    assign head_x4 = request_head[5:2];
    assign head_y4 = request_head[9:6];
    assign head_log2w = request_head[12:10];
    assign head_log2h = request_head[15:13];
    // A chroma plane is 8 units of 4 rows tall, so the top bit of a chroma y field moves the rectangle down by
    // 2 rows instead. This lets a chroma TU of height 2, or at a y of 2 mod 4, be requested on its own.
    assign head_y = (head_comp == 2'd0) ? {head_y4, 2'b00} : {1'b0, head_y4[2:0], head_y4[3], 1'b0};
    assign head_rows = (6'd1 << head_log2h) - 6'd1;
    assign head_end_y = head_y + head_rows;
    assign head_end_w = head_x4 + head_words;
    assign head_single = (head_rows == 6'd0) & (head_words == 4'd0);

    // Count the words of a row, less one
    always @(*) begin
        case (head_log2w)
            3'd3:    head_words = 4'd1;
            3'd4:    head_words = 4'd3;
            3'd5:    head_words = 4'd7;
            3'd6:    head_words = 4'd15;
            default: head_words = 4'd0;
        endcase
    end

    // Look up the coverage of the beat about to issue: one luma block, or the two chroma quads under lanes 0-1 and 2-3
    assign position_comp = busy ? beat_comp : head_comp;
    assign position_y = busy ? beat_y : head_y;
    assign position_w = busy ? beat_w : head_x4;

    always @(*) begin
        case (position_comp)
            2'd0:    position_keep = {2{luma_map[{issue_unit, position_y[5:2], position_w}]}};
            2'd1:    position_keep = cb_map[{issue_unit, position_y[4:1], position_w[2:0], 1'b0} +: 2];
            default: position_keep = cr_map[{issue_unit, position_y[4:1], position_w[2:0], 1'b0} +: 2];
        endcase
    end

    // Issue one beat a cycle while the output queue has room for every beat in flight
    assign unit_ready = state[issue_unit][1];
    assign room = occupancy < CAPACITY;
    assign start = ~busy & head_valid & unit_ready & room;
    assign advance = busy & room;
    assign issue = start | advance;
    assign beat_last = (beat_y == end_y) & (beat_w == end_w);
    assign issue_last = busy ? beat_last : head_single;
    assign issue_end = issue_last & (issue_count + 11'd1 >= unit_beats[issue_unit]);

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            issue_unit <= 1'b0;
            issue_count <= 11'd0;
        end else begin
            if (start) begin
                busy <= ~head_single;
            end else if (advance & beat_last) begin
                busy <= 1'b0;
            end
            if (issue & issue_end) begin
                issue_unit <= ~issue_unit;
                issue_count <= 11'd0;
            end else if (issue) begin
                issue_count <= issue_count + 11'd1;
            end
        end
    end

    // Clock the TU record at a start, and the beat position and read address at every issue
    iqt_clock_gate u_gate_start (
        .clk(clk),
        .enable(start),
        .test_enable(test_enable),
        .gated_clk(start_clock)
    );

    iqt_clock_gate u_gate_issue (
        .clk(clk),
        .enable(issue),
        .test_enable(test_enable),
        .gated_clk(issue_clock)
    );

    // Step through the TU in raster order
    always @(posedge start_clock) begin
        beat_comp <= head_comp;
        first_w <= head_x4;
        end_y <= head_end_y;
        end_w <= head_end_w;
    end

    always @(posedge issue_clock) begin
        if (start) begin
            if (head_words == 4'd0) begin
                beat_y <= head_y + 6'd1;
                beat_w <= head_x4;
            end else begin
                beat_y <= head_y;
                beat_w <= head_x4 + 4'd1;
            end
        end else if (beat_w == end_w) begin
            beat_y <= beat_y + 6'd1;
            beat_w <= first_w;
        end else begin
            beat_w <= beat_w + 4'd1;
        end
    end

    // Present the beat to the banks, reading only when part of it is covered.
    // The banks zero the lanes of an uncovered quad through the registered read selects.
    always @(posedge clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
            stage_a_valid <= 1'b0;
        end else begin
            rd_valid <= issue & (|position_keep);
            stage_a_valid <= issue;
        end
    end

    always @(posedge issue_clock) begin
        rd_unit <= issue_unit;
        rd_comp <= busy ? beat_comp : head_comp;
        rd_y <= busy ? beat_y : head_y;
        rd_w <= busy ? beat_w : head_x4;
        rd_keep <= position_keep;
        stage_a_last <= issue_last;
        stage_a_end <= issue_end;
    end

    // Follow the read through the banks
    always @(posedge clk) begin
        if (rst) begin
            stage_b_valid <= 1'b0;
            stage_c_valid <= 1'b0;
        end else begin
            stage_b_valid <= stage_a_valid;
            stage_c_valid <= stage_b_valid;
        end
    end

    always @(posedge clk) begin
        stage_b_last <= stage_a_last;
        stage_b_end <= stage_a_end;
        stage_b_unit <= rd_unit;
        stage_c_last <= stage_b_last;
        stage_c_end <= stage_b_end;
        stage_c_unit <= stage_b_unit;
    end

    // Take the beat from the banks, where an uncoded beat arrives as zero
    assign arrival_data = rd_data;

    // Queue beats that arrive while the output is held
    assign transfer = res_valid & res_ready;
    assign output_load = ~res_valid | res_ready;
    assign queue_empty = queue_count == 3'd0;
    assign queue_head = queue[51*queue_read +: 51];
    assign queue_pop = output_load & ~queue_empty;
    assign queue_push = stage_c_valid & ~(output_load & queue_empty);

    // Write every arriving beat into the free slot at the write pointer, and advance the pointer only when the
    // beat stays in the queue. This keeps res_ready off the enables of the queue entries.
    assign queue_entry = {stage_c_unit, stage_c_end, stage_c_last, arrival_data};

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : gen_queue
            wire       low_clock;
            wire       high_clock;
            reg [23:0] low_register;
            reg [26:0] high_register;

            iqt_clock_gate u_gate_queue_low (
                .clk(clk),
                .enable(stage_c_valid & (queue_write == entry)),
                .test_enable(test_enable),
                .gated_clk(low_clock)
            );

            iqt_clock_gate u_gate_queue_high (
                .clk(clk),
                .enable(stage_c_valid & (queue_write == entry)),
                .test_enable(test_enable),
                .gated_clk(high_clock)
            );

            always @(posedge low_clock) begin
                low_register <= queue_entry[23:0];
            end

            always @(posedge high_clock) begin
                high_register <= queue_entry[50:24];
            end

            assign queue[51*entry +: 51] = {high_register, low_register};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
            occupancy <= 3'd0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
            occupancy <= occupancy + {2'b00, issue} - {2'b00, transfer};
        end
    end

    // Load the output register from the queue first, else straight from the banks
    always @(posedge clk) begin
        if (rst | port_reset) begin
            res_valid <= 1'b0;
        end else if (output_load) begin
            res_valid <= output_fill;
        end
    end

    assign output_next = queue_empty ? {stage_c_unit, stage_c_end, stage_c_last, arrival_data} : queue_head;
    assign output_fill = ~queue_empty | stage_c_valid;

    always @(posedge clk) begin
        if (rst | port_reset) begin
            res_last <= 1'b0;
        end else if (output_load & output_fill) begin
            res_last <= output_next[48];
        end
    end

    always @(posedge clk) begin
        if (output_load & output_fill) begin
            res_unit <= output_next[50];
            res_end <= output_next[49];
            res_data <= output_next[47:0];
        end
    end

    // Release a unit in the cycle after its final beat leaves, to keep res_ready off the coded maps
    always @(posedge clk) begin
        if (rst) begin
            release_now <= 1'b0;
        end else begin
            release_now <= transfer & res_end;
        end
    end

    always @(posedge clk) begin
        release_unit <= res_unit;
    end

    // Convert the unit size to beats of four samples (width times height times 3/2 over 4, or width times height
    // over 4 for a 4:0:0 unit) in two steps
    always @(posedge clk) begin
        if (rst) begin
            size_pending <= 1'b0;
        end else begin
            size_pending <= unit_size_valid;
        end
    end

    always @(posedge clk) begin
        if (unit_size_valid) begin
            size_unit <= unit_size_unit;
            size_area <= unit_size_w4 * unit_size_h4;
        end
    end

    // Take the 4:0:0 flag straight from the intake. The count loads two cycles after the unit-end marker enters the
    // coefficient buffer, and the intake takes no settings packet behind that marker until the buffer has drained.
    assign size_beats = {size_area, 2'b00} + {1'b0, size_area & {9{~picture_monochrome}}, 1'b0};

    // Mark every luma block or chroma quad that a coded TU or grouped CU covers, in both chroma maps for a joint one
    assign mark_luma = mark_valid & (mark_comp == 2'd0);
    assign mark_cb = mark_valid & ((mark_comp == 2'd1) | ((mark_comp == 2'd2) & (mark_joint != 2'd0)));
    assign mark_cr = mark_valid & ((mark_comp == 2'd2) | ((mark_comp == 2'd1) & (mark_joint != 2'd0)));

    // Find the first column and row of the area and their counts as powers of two, in blocks of 4 luma or quads of 2 chroma samples
    assign mark_column = (mark_comp == 2'd0) ? mark_x4 : {mark_x4[2:0], mark_x_half};
    assign mark_row = (mark_comp == 2'd0) ? mark_y4 : {mark_y4[2:0], mark_y_half};

    always @(*) begin
        if (mark_comp == 2'd0) begin
            mark_columns_log2 = (mark_log2w > 3'd2) ? mark_log2w - 3'd2 : 3'd0;
            mark_rows_log2 = (mark_log2h > 3'd2) ? mark_log2h - 3'd2 : 3'd0;
        end else begin
            mark_columns_log2 = (mark_log2w > 3'd1) ? mark_log2w - 3'd1 : 3'd0;
            mark_rows_log2 = (mark_log2h > 3'd1) ? mark_log2h - 3'd1 : 3'd0;
        end
    end

    // Decode the spans of columns and rows, each a run of set bits from the first
    always @(*) begin
        for (position = 0; position < 16; position = position + 1) begin
            column_offset = position[4:0] - {1'b0, mark_column};
            row_offset = position[4:0] - {1'b0, mark_row};
            column_span[position] = ~column_offset[4] & ((column_offset[3:0] >> mark_columns_log2) == 4'd0);
            row_span[position] = ~row_offset[4] & ((row_offset[3:0] >> mark_rows_log2) == 4'd0);
        end
    end

    // Form the area once for every map, unit and plane
    genvar span_row;
    generate
        for (span_row = 0; span_row < 16; span_row = span_row + 1) begin : gen_area
            assign mark_area[16*span_row +: 16] = {16{row_span[span_row]}} & column_span;
        end
    endgenerate

    // Clock each group of two map rows when the area reaches one of them or the map is cleared.
    // The bits of a group load separately, so each one keeps its own value unless set or cleared.
    // A group's clock runs only for a mark that reaches it, so the area alone picks the bits to set.
    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : gen_luma_map
            wire       map_clock;
            wire       rows_hit;
            wire       luma_hit;
            reg [31:0] entries;

            assign rows_hit = (mark_unit == group / 8) & (row_span[2*(group % 8)] | row_span[2*(group % 8)+1]);
            assign luma_hit = mark_luma & rows_hit;

            iqt_clock_gate u_gate_luma_map (
                .clk(clk),
                .enable(map_clear[group / 8] | luma_hit),
                .test_enable(test_enable),
                .gated_clk(map_clock)
            );

            always @(posedge map_clock) begin
                if (map_clear[group / 8]) begin
                    entries <= 32'd0;
                end else begin
                    entries <= entries | mark_area[32*(group % 8) +: 32];
                end
            end

            assign luma_map[32*group +: 32] = entries;
        end

        for (group = 0; group < 16; group = group + 1) begin : gen_chroma_map
            wire       cb_clock;
            wire       cr_clock;
            wire       rows_hit;
            wire       cb_hit;
            wire       cr_hit;
            reg [31:0] cb_entries;
            reg [31:0] cr_entries;

            assign rows_hit = (mark_unit == group / 8) & (row_span[2*(group % 8)] | row_span[2*(group % 8)+1]);
            assign cb_hit = mark_cb & rows_hit;
            assign cr_hit = mark_cr & rows_hit;

            iqt_clock_gate u_gate_cb_map (
                .clk(clk),
                .enable(map_clear[group / 8] | cb_hit),
                .test_enable(test_enable),
                .gated_clk(cb_clock)
            );

            iqt_clock_gate u_gate_cr_map (
                .clk(clk),
                .enable(map_clear[group / 8] | cr_hit),
                .test_enable(test_enable),
                .gated_clk(cr_clock)
            );

            always @(posedge cb_clock) begin
                if (map_clear[group / 8]) begin
                    cb_entries <= 32'd0;
                end else begin
                    cb_entries <= cb_entries | mark_area[32*(group % 8) +: 32];
                end
            end

            always @(posedge cr_clock) begin
                if (map_clear[group / 8]) begin
                    cr_entries <= 32'd0;
                end else begin
                    cr_entries <= cr_entries | mark_area[32*(group % 8) +: 32];
                end
            end

            assign cb_map[32*group +: 32] = cb_entries;
            assign cr_map[32*group +: 32] = cr_entries;
        end
    endgenerate

    // Track each unit from claim to release
    genvar unit;
    generate
        for (unit = 0; unit < 2; unit = unit + 1) begin : gen_unit
            always @(posedge clk) begin
                if (rst) begin
                    state[unit] <= FREE;
                end else if (release_now & (release_unit == unit)) begin
                    state[unit] <= FREE;
                end else if (unit_claim & (unit_claim_id == unit) & (state[unit] == FREE)) begin
                    state[unit] <= FILLING;
                end else if (unit_done & (unit_done_id == unit) & (state[unit] == FILLING)) begin
                    state[unit] <= FULL;
                end else if (start & (issue_unit == unit)) begin
                    state[unit] <= RETIRING;
                end
            end

            always @(posedge clk) begin
                if (size_pending & (size_unit == unit)) begin
                    unit_beats[unit] <= size_beats;
                end
            end

            assign map_clear[unit] = rst | (release_now & (release_unit == unit));

            assign unit_free[unit] = state[unit] == FREE;
        end
    endgenerate

endmodule
