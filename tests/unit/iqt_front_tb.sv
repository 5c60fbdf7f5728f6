// Dequantizer and coefficient buffer test
`timescale 1ns/1ps

module iqt_front_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #0.5 clk = ~clk;

    string dir;
    integer beat_count;
    integer tu_count = 0;
    integer errors = 0;
    integer checked = 0;

    reg [79:0] beats [0:65535];
    reg [16:0] expect_words [0:262143];
    reg [35:0] descs [0:1023];
    reg [63:0] scale_words [0:255];
    integer scaling_on_arg;
    integer bit_depth_arg;

    // Dequantizer ports
    reg         beat_valid = 1'b0;
    wire        beat_ready;
    reg  [1:0]  beat_kind = 2'd0;
    reg  [7:0]  beat_pos = 8'd0;
    reg         beat_last = 1'b0;
    reg  [63:0] beat_data = 64'd0;
    reg         scale_wr_valid = 1'b0;
    reg  [7:0]  scale_wr_addr = 8'd0;
    reg  [63:0] scale_wr_data = 64'd0;
    reg         bit_depth_10 = 1'b1;
    reg         scaling_on = 1'b0;

    wire        cw_valid;
    wire        cw_slot;
    wire [4:0]  cw_row;
    wire [2:0]  cw_word;
    wire [63:0] cw_data;
    wire [3:0]  cw_mask;
    wire [1:0]  slot_busy;
    wire        dq_valid;
    wire        dq_ready;
    wire [35:0] dq_data;
    wire        mark_valid;
    wire        mark_unit;
    wire [1:0]  mark_comp;
    wire [3:0]  mark_x4;
    wire [3:0]  mark_y4;
    wire [1:0]  mark_joint;
    wire [2:0]  mark_log2w;
    wire [2:0]  mark_log2h;
    wire        mark_x_half;
    wire        mark_y_half;
    wire        size_valid;
    wire        size_unit;
    wire [4:0]  size_w4;
    wire [4:0]  size_h4;
    wire        idle;

    wire         desc_valid;
    reg          desc_ready = 1'b0;
    wire [37:0]  desc;
    reg  [3:0]   cb_re = 4'd0;
    reg  [27:0]  cb_addr = 28'd0;
    wire [255:0] cb_rdata;
    wire [1:0]   slot_full;
    reg          slot_free = 1'b0;
    reg          slot_free_id = 1'b0;
    wire         empty;

    iqt_dequant u_dequant (
        .clk(clk), .rst(rst), .test_enable(1'b0),
        .beat_valid(beat_valid), .beat_ready(beat_ready), .beat_kind(beat_kind), .beat_pos(beat_pos),
        .beat_last(beat_last), .beat_data(beat_data),
        .bit_depth_10(bit_depth_10), .scaling_on(scaling_on),
        .scale_wr_valid(scale_wr_valid), .scale_wr_addr(scale_wr_addr), .scale_wr_data(scale_wr_data),
        .cw_valid(cw_valid), .cw_slot(cw_slot), .cw_row(cw_row), .cw_word(cw_word), .cw_data(cw_data),
        .cw_mask(cw_mask), .slot_busy(slot_busy),
        .dq_valid(dq_valid), .dq_ready(dq_ready), .dq_data(dq_data),
        .mark_valid(mark_valid), .mark_unit(mark_unit), .mark_comp(mark_comp), .mark_x4(mark_x4),
        .mark_y4(mark_y4), .mark_joint(mark_joint), .mark_log2w(mark_log2w), .mark_log2h(mark_log2h),
        .mark_x_half(mark_x_half), .mark_y_half(mark_y_half),
        .size_valid(size_valid), .size_unit(size_unit), .size_w4(size_w4), .size_h4(size_h4),
        .idle(idle)
    );

    iqt_coefbuf u_coefbuf (
        .clk(clk), .rst(rst), .test_enable(1'b0),
        .cw_valid(cw_valid), .cw_slot(cw_slot), .cw_row(cw_row), .cw_word(cw_word), .cw_data(cw_data),
        .cw_mask(cw_mask), .slot_busy(slot_busy),
        .dq_valid(dq_valid), .dq_ready(dq_ready), .dq_data(dq_data),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
        .cb_re(cb_re), .cb_addr(cb_addr), .cb_rdata(cb_rdata),
        .slot_full(slot_full), .slot_free(slot_free), .slot_free_id(slot_free_id),
        .empty(empty)
    );

    // Check every mark against the descriptor of its TU
    integer mark_count = 0;
    always @(posedge clk) begin
        if (!rst && mark_valid) begin
            if (mark_log2w !== descs[mark_count][17:15] || mark_log2h !== descs[mark_count][14:12] ||
                mark_x_half !== descs[mark_count][28] || mark_y_half !== descs[mark_count][29] ||
                mark_comp !== descs[mark_count][27:26] || mark_x4 !== descs[mark_count][25:22]) begin
                $display("iqt_front_tb: FAIL mark %0d: log2 %0d %0d half %0d %0d", mark_count, mark_log2w, mark_log2h,
                         mark_x_half, mark_y_half);
                errors = errors + 1;
            end
            mark_count = mark_count + 1;
        end
    end

    // Feed the beats, holding each until the dequantizer takes it
    integer b;
    integer stall_cycles = 0;
    initial begin
        if (!$value$plusargs("dir=%s", dir)) dir = ".";
        if (!$value$plusargs("scaling=%d", scaling_on_arg)) scaling_on_arg = 0;
        if (!$value$plusargs("bd10=%d", bit_depth_arg)) bit_depth_arg = 1;
        $readmemh({dir, "/beats.hex"}, beats);
        $readmemh({dir, "/expect.hex"}, expect_words);
        $readmemh({dir, "/desc.hex"}, descs);
        $readmemh({dir, "/scale.hex"}, scale_words);
        if (!$value$plusargs("beats=%d", beat_count)) beat_count = 0;
        if (!$value$plusargs("tus=%d", tu_count)) tu_count = 0;
        $display("iqt_front_tb: %0d beats, %0d TUs from %s", beat_count, tu_count, dir);
        scaling_on = scaling_on_arg[0];
        bit_depth_10 = bit_depth_arg[0];
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        for (b = 0; b < 256; b = b + 1) begin
            scale_wr_valid <= 1'b1;
            scale_wr_addr <= b[7:0];
            scale_wr_data <= scale_words[b];
            @(posedge clk);
        end
        scale_wr_valid <= 1'b0;
        @(posedge clk);
        for (b = 0; b < beat_count; b = b + 1) begin
            beat_valid <= 1'b1;
            beat_kind <= beats[b][77:76];
            beat_last <= beats[b][72];
            beat_pos <= beats[b][71:64];
            beat_data <= beats[b][63:0];
            @(posedge clk);
            while (!beat_ready) begin
                @(posedge clk);
            end
        end
        beat_valid <= 1'b0;
    end

    // Pop each descriptor, read the whole slot as the column pass would and free it
    integer t;
    integer row;
    integer word;
    integer lane;
    integer ram;
    integer index;
    reg [15:0] value;
    reg [63:0] read_word;
    initial begin
        @(negedge rst);
        for (t = 0; t < tu_count; t = t + 1) begin
            @(posedge clk);
            while (!desc_valid) @(posedge clk);
            if (desc[37:30] !== descs[t][35:28] || desc[27:0] !== descs[t][27:0] || desc[28] !== t[0]) begin
                $display("iqt_front_tb: FAIL TU %0d: descriptor %h, expected %h slot %0d", t, desc, descs[t], t[0]);
                errors = errors + 1;
            end
            desc_ready <= 1'b1;
            @(posedge clk);
            desc_ready <= 1'b0;
            for (row = 0; row < 32; row = row + 1) begin
                for (word = 0; word < 8; word = word + 1) begin
                    ram = (word + 2 * t[0]) % 4;
                    cb_re <= 4'd1 << ram;
                    cb_addr <= 28'd0;
                    cb_addr[7 * ram +: 7] <= {t[0], row[4:0], word[2]};
                    @(posedge clk);
                    cb_re <= 4'd0;
                    @(negedge clk);
                    read_word = cb_rdata[64 * ram +: 64];
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        index = t * 1024 + row * 32 + word * 4 + lane;
                        value = read_word[16 * lane +: 16];
                        if (expect_words[index][16]) begin
                            checked = checked + 1;
                            if (value !== expect_words[index][15:0]) begin
                                if (errors < 40)
                                    $display("iqt_front_tb: FAIL TU %0d (%h): row %0d column %0d read %h, expected %h", t, descs[t],
                                             row, 4 * word + lane, value, expect_words[index][15:0]);
                                errors = errors + 1;
                            end
                        end
                    end
                    @(posedge clk);
                end
            end
            slot_free <= 1'b1;
            slot_free_id <= t[0];
            @(posedge clk);
            slot_free <= 1'b0;
            if (t % 20 == 19) $display("iqt_front_tb: %0d TUs read, %0d values checked, %0d errors", t + 1, checked, errors);
        end
        repeat (10) @(posedge clk);
        if (mark_count != tu_count) begin
            $display("iqt_front_tb: FAIL %0d marks for %0d TUs", mark_count, tu_count);
            errors = errors + 1;
        end
        if (errors == 0 && checked > 0)
            $display("iqt_front_tb: PASS: %0d TUs, %0d values", tu_count, checked);
        else
            $error("iqt_front_tb: FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $error("iqt_front_tb: FAIL: watchdog");
        $finish;
    end

endmodule
