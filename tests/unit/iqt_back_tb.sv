// Residual bank and retire test
`timescale 1ns/1ps
module iqt_back_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;

    // run the clock
    initial begin
        forever #0.5 clk = ~clk;
    end

    // Pass ports
    reg         row_wr_valid = 1'b0;
    wire        row_wr_ready;
    reg         row_wr_unit = 1'b0;
    reg  [1:0]  row_wr_comp = 2'd0;
    reg  [5:0]  row_wr_y = 6'd0;
    reg  [3:0]  row_wr_w = 4'd0;
    reg  [63:0] row_wr_data = 64'd0;
    reg  [3:0]  row_wr_mask = 4'hf;
    reg         row_wr_joint = 1'b0;
    reg  [1:0]  row_wr_joint_comp = 2'd0;
    reg  [63:0] row_wr_joint_data = 64'd0;
    reg         col_wr_valid = 1'b0;
    wire        col_wr_ready;
    reg         col_wr_unit = 1'b0;
    reg  [1:0]  col_wr_comp = 2'd0;
    reg  [5:0]  col_wr_y = 6'd0;
    reg  [3:0]  col_wr_w = 4'd0;
    reg  [63:0] col_wr_data = 64'd0;
    reg  [3:0]  col_wr_mask = 4'hf;
    reg         col_wr_joint = 1'b0;
    reg  [1:0]  col_wr_joint_comp = 2'd0;
    reg  [63:0] col_wr_joint_data = 64'd0;
    reg         row_rd_valid = 1'b0;
    wire        row_rd_ready;
    reg         row_rd_unit = 1'b0;
    reg  [1:0]  row_rd_comp = 2'd0;
    reg  [5:0]  row_rd_y = 6'd0;
    reg  [3:0]  row_rd_w = 4'd0;
    wire [63:0] row_rd_data;

    // Retire ports
    reg         req_valid = 1'b0;
    wire        req_ready;
    reg  [15:0] req_data = 16'd0;
    wire        res_valid;
    reg         res_ready = 1'b1;
    wire [47:0] res_data;
    wire        res_last;
    reg         unit_claim = 1'b0;
    reg         unit_claim_id = 1'b0;
    reg         unit_done = 1'b0;
    reg         unit_done_id = 1'b0;
    reg         unit_size_valid = 1'b0;
    reg         unit_size_unit = 1'b0;
    reg  [4:0]  unit_size_w4 = 5'd16;
    reg  [4:0]  unit_size_h4 = 5'd16;
    wire [1:0]  unit_free;
    reg         mark_valid = 1'b0;
    reg         mark_unit = 1'b0;
    reg  [1:0]  mark_comp = 2'd0;
    reg  [3:0]  mark_x4 = 4'd0;
    reg  [3:0]  mark_y4 = 4'd0;
    reg  [1:0]  mark_joint = 2'd0;
    reg  [2:0]  mark_log2w = 3'd2;
    reg  [2:0]  mark_log2h = 3'd2;
    reg         mark_x_half = 1'b0;
    reg         mark_y_half = 1'b0;

    wire        retire_rd_valid;
    wire        retire_rd_unit;
    wire [1:0]  retire_rd_comp;
    wire [5:0]  retire_rd_y;
    wire [3:0]  retire_rd_w;
    wire [1:0]  retire_rd_keep;
    wire [47:0] retire_rd_data;

    iqt_resbank u_resbank (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .retire_rd_valid(retire_rd_valid),
        .retire_rd_unit(retire_rd_unit),
        .retire_rd_comp(retire_rd_comp),
        .retire_rd_y(retire_rd_y),
        .retire_rd_w(retire_rd_w),
        .retire_rd_keep(retire_rd_keep),
        .retire_rd_data(retire_rd_data),
        .row_wr_valid(row_wr_valid),
        .row_wr_ready(row_wr_ready),
        .row_wr_unit(row_wr_unit),
        .row_wr_comp(row_wr_comp),
        .row_wr_y(row_wr_y),
        .row_wr_w(row_wr_w),
        .row_wr_data(row_wr_data),
        .row_wr_mask(row_wr_mask),
        .row_wr_joint(row_wr_joint),
        .row_wr_joint_comp(row_wr_joint_comp),
        .row_wr_joint_data(row_wr_joint_data),
        .col_wr_valid(col_wr_valid),
        .col_wr_ready(col_wr_ready),
        .col_wr_unit(col_wr_unit),
        .col_wr_comp(col_wr_comp),
        .col_wr_y(col_wr_y),
        .col_wr_w(col_wr_w),
        .col_wr_data(col_wr_data),
        .col_wr_mask(col_wr_mask),
        .col_wr_joint(col_wr_joint),
        .col_wr_joint_comp(col_wr_joint_comp),
        .col_wr_joint_data(col_wr_joint_data),
        .row_rd_valid(row_rd_valid),
        .row_rd_ready(row_rd_ready),
        .row_rd_unit(row_rd_unit),
        .row_rd_comp(row_rd_comp),
        .row_rd_y(row_rd_y),
        .row_rd_w(row_rd_w),
        .row_rd_data(row_rd_data)
    );

    iqt_retire u_retire (
        .clk(clk),
        .rst(rst),
        .port_reset(rst),
        .test_enable(1'b0),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_data(req_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .res_last(res_last),
        .unit_claim(unit_claim),
        .unit_claim_id(unit_claim_id),
        .unit_done(unit_done),
        .unit_done_id(unit_done_id),
        .unit_size_valid(unit_size_valid),
        .unit_size_unit(unit_size_unit),
        .unit_size_w4(unit_size_w4),
        .unit_size_h4(unit_size_h4),
        .picture_monochrome(1'b0),
        .unit_free(unit_free),
        .mark_valid(mark_valid),
        .mark_unit(mark_unit),
        .mark_comp(mark_comp),
        .mark_x4(mark_x4),
        .mark_y4(mark_y4),
        .mark_joint(mark_joint),
        .mark_log2w(mark_log2w),
        .mark_log2h(mark_log2h),
        .mark_x_half(mark_x_half),
        .mark_y_half(mark_y_half),
        .rd_valid(retire_rd_valid),
        .rd_unit(retire_rd_unit),
        .rd_comp(retire_rd_comp),
        .rd_y(retire_rd_y),
        .rd_w(retire_rd_w),
        .rd_keep(retire_rd_keep),
        .rd_data(retire_rd_data)
    );

    // Shadow of the stored words and of the coverage, indexed {unit, comp, y, w} and {unit, comp, row, column}
    reg [63:0] shadow [0:1][0:2][0:63][0:15];
    reg        covered [0:1][0:2][0:31][0:15];

    integer errors = 0;
    integer cycle = 0;
    integer seed = 1;
    integer traffic_unit = 0;
    reg     traffic_on = 1'b0;
    reg     partial_only = 1'b0;
    integer grants_col = 0;
    integer grants_row = 0;
    integer grants_read = 0;
    integer reads_checked = 0;
    integer merges = 0;

    // Expected row-pass read data, due two edges after the grant
    reg [63:0] read_expect [0:3];
    reg        read_due [0:3];

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("iqt_back_tb: FAIL at cycle %0d: %s", cycle, text);
            end
        end
    endtask

    function automatic [63:0] merge_word(input [63:0] old_word, input [63:0] new_word, input [3:0] mask);
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                merge_word[16*lane +: 16] = mask[lane] ? new_word[16*lane +: 16] : old_word[16*lane +: 16];
            end
        end
    endfunction

    // Pick a random word of the traffic unit, a lane mask and a joint partner
    task automatic pick_write(output [1:0] comp, output [5:0] y, output [3:0] w, output [63:0] data, output [3:0] mask,
                              output joint, output [63:0] joint_data);
        integer kind;
        begin
            kind = $urandom_range(0, 9);
            comp = partial_only ? 2'd1 : ((kind < 4) ? 2'd0 : 2'd1 + $urandom_range(0, 1));
            y = (comp == 2'd0) ? $urandom_range(0, 63) : $urandom_range(0, 31);
            w = (comp == 2'd0) ? $urandom_range(0, 15) : $urandom_range(0, 7);
            data = {$urandom, $urandom};
            joint_data = {$urandom, $urandom};
            case ($urandom_range(0, 5))
                0: mask = 4'b0011;
                1: mask = 4'b1100;
                2: mask = 4'b0110;
                3: mask = 4'b1111;
                default: mask = $urandom_range(1, 15);
            endcase
            if (comp == 2'd0) begin
                mask = 4'b1111;
            end
            if (partial_only & (mask == 4'b1111)) begin
                mask = 4'b0011;
            end
            joint = (comp != 2'd0) & ($urandom_range(0, 3) == 0);
        end
    endtask

    // Drive new pass requests after each edge, holding each one until it is granted
    always @(negedge clk) begin
        reg [1:0]  comp;
        reg [5:0]  y;
        reg [3:0]  w;
        reg [63:0] data;
        reg [3:0]  mask;
        reg        joint;
        reg [63:0] joint_data;
        if (traffic_on) begin
            if (~col_wr_valid & (partial_only | ($urandom_range(0, 3) != 0))) begin
                pick_write(comp, y, w, data, mask, joint, joint_data);
                col_wr_valid = 1'b1;
                col_wr_unit = traffic_unit[0];
                col_wr_comp = comp;
                col_wr_y = y;
                col_wr_w = w;
                col_wr_data = data;
                col_wr_mask = mask;
                col_wr_joint = joint;
                col_wr_joint_comp = 2'd3 - comp;
                col_wr_joint_data = joint_data;
            end
            if (~row_wr_valid & ~partial_only & ($urandom_range(0, 3) != 0)) begin
                pick_write(comp, y, w, data, mask, joint, joint_data);
                row_wr_valid = 1'b1;
                row_wr_unit = traffic_unit[0];
                row_wr_comp = comp;
                row_wr_y = y;
                row_wr_w = w;
                row_wr_data = data;
                row_wr_mask = mask;
                row_wr_joint = joint;
                row_wr_joint_comp = 2'd3 - comp;
                row_wr_joint_data = joint_data;
            end
            if (~row_rd_valid & ~partial_only & ($urandom_range(0, 2) != 0)) begin
                pick_write(comp, y, w, data, mask, joint, joint_data);
                row_rd_valid = 1'b1;
                row_rd_unit = traffic_unit[0];
                row_rd_comp = comp;
                row_rd_y = y;
                row_rd_w = w;
            end
        end
    end

    // Count the edges
    always @(negedge clk) begin
        cycle = cycle + 1;
    end

    // Follow every grant in the shadow, and check each row-pass read two edges later
    always @(posedge clk) begin
        if (read_due[1]) begin
            reads_checked = reads_checked + 1;
            if (row_rd_data !== read_expect[1]) begin
                fail($sformatf("row read gave %h, expected %h", row_rd_data, read_expect[1]));
            end
        end
        read_due[1] = read_due[0];
        read_expect[1] = read_expect[0];
        read_due[0] = 1'b0;
        if (~rst) begin
            if (row_rd_valid & row_rd_ready) begin
                read_due[0] = 1'b1;
                read_expect[0] = shadow[row_rd_unit][row_rd_comp][row_rd_y][row_rd_w];
                grants_read = grants_read + 1;
                row_rd_valid <= 1'b0;
            end
            if (row_wr_valid & row_wr_ready) begin
                shadow[row_wr_unit][row_wr_comp][row_wr_y][row_wr_w] = merge_word(shadow[row_wr_unit][row_wr_comp][row_wr_y][row_wr_w], row_wr_data, row_wr_mask);
                if (row_wr_joint) begin
                    shadow[row_wr_unit][row_wr_joint_comp][row_wr_y][row_wr_w] = merge_word(shadow[row_wr_unit][row_wr_joint_comp][row_wr_y][row_wr_w], row_wr_joint_data, row_wr_mask);
                end
                merges = merges + ((row_wr_mask != 4'hf) ? 1 : 0);
                grants_row = grants_row + 1;
                row_wr_valid <= 1'b0;
            end
            if (col_wr_valid & col_wr_ready) begin
                shadow[col_wr_unit][col_wr_comp][col_wr_y][col_wr_w] = merge_word(shadow[col_wr_unit][col_wr_comp][col_wr_y][col_wr_w], col_wr_data, col_wr_mask);
                if (col_wr_joint) begin
                    shadow[col_wr_unit][col_wr_joint_comp][col_wr_y][col_wr_w] = merge_word(shadow[col_wr_unit][col_wr_joint_comp][col_wr_y][col_wr_w], col_wr_joint_data, col_wr_mask);
                end
                merges = merges + ((col_wr_mask != 4'hf) ? 1 : 0);
                grants_col = grants_col + 1;
                col_wr_valid <= 1'b0;
            end
        end
    end

    // Retire answers: the expected beats of every accepted request, in order
    reg [47:0] beat_expect [0:4095];
    reg        beat_last_expect [0:4095];
    integer    beats_pushed = 0;
    integer    beats_taken = 0;
    integer    accept_cycle = 0;
    integer    first_cycle = -1;
    integer    worst_latency = 0;
    reg        measure = 1'b0;

    task automatic expect_request(input [15:0] request);
        integer comp;
        integer x;
        integer y;
        integer width;
        integer height;
        integer row;
        integer word;
        integer lane;
        reg [63:0] stored;
        reg [47:0] beat;
        begin
            comp = request[1:0];
            x = 4 * request[5:2];
            y = 4 * request[9:6];
            width = 1 << request[12:10];
            height = 1 << request[15:13];
            for (row = y; row < y + height; row = row + 1) begin
                for (word = x / 4; word < (x + width) / 4; word = word + 1) begin
                    stored = shadow[0][comp][row][word];
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        if (comp == 0) begin
                            beat[12*lane +: 12] = covered[0][0][row / 4][word] ? stored[16*lane +: 12] : 12'd0;
                        end else begin
                            beat[12*lane +: 12] = covered[0][comp][row / 2][2 * word + lane / 2] ? stored[16*lane +: 12] : 12'd0;
                        end
                    end
                    beat_expect[beats_pushed] = beat;
                    beat_last_expect[beats_pushed] = (row == y + height - 1) & (word == (x + width) / 4 - 1);
                    beats_pushed = beats_pushed + 1;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (~rst) begin
            if (req_valid & req_ready) begin
                accept_cycle = cycle;
                first_cycle = -1;
            end
            if (res_valid & res_ready) begin
                if (measure & (first_cycle < 0)) begin
                    first_cycle = cycle;
                    if (first_cycle - accept_cycle - 1 > worst_latency) begin
                        worst_latency = first_cycle - accept_cycle - 1;
                    end
                end
                if (beats_taken >= beats_pushed) begin
                    fail("a beat that no request asked for");
                end else begin
                    if (res_data !== beat_expect[beats_taken]) begin
                        fail($sformatf("beat %0d is %h, expected %h", beats_taken, res_data, beat_expect[beats_taken]));
                    end
                    if (res_last !== beat_last_expect[beats_taken]) begin
                        fail($sformatf("beat %0d has res_last %b", beats_taken, res_last));
                    end
                end
                beats_taken = beats_taken + 1;
            end
        end
    end

    // Send one request and wait until the handshake
    task automatic send_request(input [15:0] request);
        begin
            expect_request(request);
            @(negedge clk);
            req_valid = 1'b1;
            req_data = request;
            @(posedge clk);
            while (~req_ready) begin
                @(posedge clk);
            end
            @(negedge clk);
            req_valid = 1'b0;
            while (measure & (beats_taken < beats_pushed)) begin
                @(negedge clk);
            end
        end
    endtask

    // Mark one TU or grouped CU of unit 0 and record its area
    task automatic mark(input [1:0] comp, input [3:0] x4, input [3:0] y4, input [2:0] log2w, input [2:0] log2h,
                        input x_half, input y_half, input [1:0] joint);
        integer first_column;
        integer first_row;
        integer columns;
        integer rows;
        integer row;
        integer column;
        begin
            @(negedge clk);
            mark_valid = 1'b1;
            mark_unit = 1'b0;
            mark_comp = comp;
            mark_x4 = x4;
            mark_y4 = y4;
            mark_log2w = log2w;
            mark_log2h = log2h;
            mark_x_half = x_half;
            mark_y_half = y_half;
            mark_joint = joint;
            if (comp == 2'd0) begin
                first_column = x4;
                first_row = y4;
                columns = 1 << (log2w - 2);
                rows = 1 << (log2h - 2);
            end else begin
                first_column = 2 * x4 + x_half;
                first_row = 2 * y4 + y_half;
                columns = 1 << (log2w - 1);
                rows = 1 << (log2h - 1);
            end
            for (row = first_row; row < first_row + rows; row = row + 1) begin
                for (column = first_column; column < first_column + columns; column = column + 1) begin
                    if ((row < 16) & (column < 16)) begin
                        covered[0][comp][row][column] = 1'b1;
                        if (joint != 2'd0) begin
                            covered[0][3 - comp][row][column] = 1'b1;
                        end
                    end
                end
            end
            @(negedge clk);
            mark_valid = 1'b0;
        end
    endtask

    // Split a plane area into aligned power-of-two rectangles at random and request each one
    task automatic request_area(input [1:0] comp, input integer x, input integer y, input integer width, input integer height);
        reg [15:0] request;
        integer split;
        begin
            split = $urandom_range(0, 3);
            if ((width >= 8) & ((split == 0) | (width > 32) | (width > 4 * height))) begin
                request_area(comp, x, y, width / 2, height);
                request_area(comp, x + width / 2, y, width / 2, height);
            end else if ((height >= 8) & ((split == 1) | (height > 32) | (height > 4 * width))) begin
                request_area(comp, x, y, width, height / 2);
                request_area(comp, x, y + height / 2, width, height / 2);
            end else begin
                request = {3'($clog2(height)), 3'($clog2(width)), 4'(y / 4), 4'(x / 4), comp};
                send_request(request);
            end
        end
    endtask

    integer step;
    integer comp_index;
    integer row_index;
    integer column_index;
    integer word_index;
    reg [1:0] mark_comp_pick;
    reg [2:0] log2w_pick;
    reg [2:0] log2h_pick;
    reg [3:0] x4_pick;
    reg [3:0] y4_pick;
    reg       x_half_pick;
    reg       y_half_pick;
    integer   merge_cycles;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (comp_index = 0; comp_index < 3; comp_index = comp_index + 1) begin
            for (row_index = 0; row_index < 64; row_index = row_index + 1) begin
                for (word_index = 0; word_index < 16; word_index = word_index + 1) begin
                    shadow[0][comp_index][row_index][word_index] = 64'd0;
                    shadow[1][comp_index][row_index][word_index] = 64'd0;
                end
            end
            for (row_index = 0; row_index < 32; row_index = row_index + 1) begin
                for (column_index = 0; column_index < 16; column_index = column_index + 1) begin
                    covered[0][comp_index][row_index][column_index] = 1'b0;
                    covered[1][comp_index][row_index][column_index] = 1'b0;
                end
            end
        end
        read_due[0] = 1'b0;
        read_due[1] = 1'b0;

        // Fill every word of both units with whole writes, so that the shadow and the macros agree
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        $display("iqt_back_tb: seed %0d, filling both units", seed);
        for (step = 0; step < 2; step = step + 1) begin
            for (comp_index = 0; comp_index < 3; comp_index = comp_index + 1) begin
                for (row_index = 0; row_index < ((comp_index == 0) ? 64 : 32); row_index = row_index + 1) begin
                    for (word_index = 0; word_index < ((comp_index == 0) ? 16 : 8); word_index = word_index + 1) begin
                        @(negedge clk);
                        col_wr_valid = 1'b1;
                        col_wr_unit = step[0];
                        col_wr_comp = comp_index[1:0];
                        col_wr_y = row_index[5:0];
                        col_wr_w = word_index[3:0];
                        col_wr_data = {$urandom, $urandom};
                        col_wr_mask = 4'hf;
                        col_wr_joint = 1'b0;
                        @(posedge clk);
                        while (col_wr_valid) begin
                            @(posedge clk);
                        end
                    end
                end
            end
        end

        // Mix whole and partial writes and reads of both passes on unit 1
        $display("iqt_back_tb: random pass traffic with lane masks on unit 1");
        traffic_unit = 1;
        traffic_on = 1'b1;
        repeat (20000) @(posedge clk);
        traffic_on = 1'b0;
        repeat (8) @(posedge clk);
        $display("iqt_back_tb: %0d column writes, %0d row writes (%0d merged), %0d row reads checked",
                 grants_col, grants_row, merges, reads_checked);
        if ((merges < 1000) | (reads_checked < 1000)) begin
            fail("too little traffic");
        end

        // A stream of partial writes alone must take exactly two bank cycles each
        $display("iqt_back_tb: partial writes back to back on the Cb bank");
        partial_only = 1'b1;
        grants_col = 0;
        traffic_on = 1'b1;
        repeat (1000) @(posedge clk);
        traffic_on = 1'b0;
        repeat (8) @(posedge clk);
        partial_only = 1'b0;
        $display("iqt_back_tb: %0d partial writes in 1,000 cycles", grants_col);
        if ((grants_col < 499) | (grants_col > 501)) begin
            fail($sformatf("%0d partial writes in 1,000 cycles", grants_col));
        end

        // Mark TUs of unit 0: luma TUs and grouped CUs, narrow and unaligned chroma, joint ones
        $display("iqt_back_tb: marking unit 0");
        @(negedge clk);
        unit_claim = 1'b1;
        unit_claim_id = 1'b0;
        @(negedge clk);
        unit_claim = 1'b0;
        for (step = 0; step < 60; step = step + 1) begin
            mark_comp_pick = $urandom_range(0, 2);
            if (mark_comp_pick == 2'd0) begin
                log2w_pick = $urandom_range(2, 5);
                log2h_pick = $urandom_range(2, 5);
                x4_pick = $urandom_range(0, 16 - (1 << (log2w_pick - 2)));
                y4_pick = $urandom_range(0, 16 - (1 << (log2h_pick - 2)));
                mark(2'd0, x4_pick, y4_pick, log2w_pick, log2h_pick, 1'b0, 1'b0, 2'd0);
            end else begin
                log2w_pick = $urandom_range(1, 4);
                log2h_pick = $urandom_range(1, 4);
                x_half_pick = (log2w_pick <= 3'd2) ? $urandom_range(0, 1) : 1'b0;
                y_half_pick = (log2h_pick <= 3'd2) ? $urandom_range(0, 1) : 1'b0;
                x4_pick = $urandom_range(0, 7 - ((1 << log2w_pick) + 3) / 4);
                y4_pick = $urandom_range(0, 7 - ((1 << log2h_pick) + 3) / 4);
                mark(mark_comp_pick, x4_pick, y4_pick, log2w_pick, log2h_pick, x_half_pick, y_half_pick, ($urandom_range(0, 4) == 0) ? 2'd2 : 2'd0);
            end
        end

        // Close the unit as a whole 64x64 unit
        @(negedge clk);
        unit_size_valid = 1'b1;
        unit_size_unit = 1'b0;
        unit_size_w4 = 5'd16;
        unit_size_h4 = 5'd16;
        @(negedge clk);
        unit_size_valid = 1'b0;
        unit_done = 1'b1;
        unit_done_id = 1'b0;
        @(negedge clk);
        unit_done = 1'b0;

        // Take single requests with the output free and measure the first beat, with pass traffic on unit 1
        $display("iqt_back_tb: single requests, first-beat latency");
        traffic_on = 1'b1;
        measure = 1'b1;
        res_ready = 1'b1;
        request_area(2'd0, 0, 0, 32, 64);
        for (step = 0; step < 4000; step = step + 1) begin
            if (beats_taken == beats_pushed) begin
                step = 4000;
            end
            @(posedge clk);
        end
        measure = 1'b0;
        $display("iqt_back_tb: first beat in the output register at most %0d cycles after the request register", worst_latency);
        if ((worst_latency > 5) | (worst_latency < 1)) begin
            fail($sformatf("first beat after %0d cycles", worst_latency));
        end

        // Take the rest of the unit with reconstruction stalling at random
        $display("iqt_back_tb: the rest of unit 0 with res_ready stalls");
        fork
            begin
                request_area(2'd0, 32, 0, 32, 64);
                request_area(2'd1, 0, 0, 32, 32);
                request_area(2'd2, 0, 0, 32, 32);
            end
            begin
                while ((beats_pushed < 1536) | (beats_taken < beats_pushed)) begin
                    @(negedge clk);
                    res_ready = ($urandom_range(0, 3) != 0);
                end
                res_ready = 1'b1;
            end
        join
        @(negedge clk);
        res_ready = 1'b1;
        for (step = 0; step < 4000; step = step + 1) begin
            if (beats_taken == beats_pushed) begin
                step = 4000;
            end
            @(posedge clk);
        end
        traffic_on = 1'b0;
        repeat (16) @(posedge clk);
        $display("iqt_back_tb: %0d of %0d beats taken, unit 0 free %b", beats_taken, beats_pushed, unit_free[0]);
        if (beats_taken != 1536) begin
            fail("not every beat left");
        end
        if (unit_free[0] !== 1'b1) begin
            fail("unit 0 was not released after 1,536 beats");
        end

        if (errors == 0) begin
            $display("iqt_back_tb: PASS");
        end else begin
            $display("iqt_back_tb: FAIL, %0d errors", errors);
            $error("iqt_back_tb failed");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("iqt_back_tb: FAIL, watchdog with %0d of %0d beats taken", beats_taken, beats_pushed);
        $error("watchdog");
        $finish;
    end

endmodule
