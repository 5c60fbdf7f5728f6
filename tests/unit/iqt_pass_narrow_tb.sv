// Narrow TU test of both passes
`timescale 1ns/1ps
module iqt_pass_narrow_tb;

    localparam ENTRIES = 8176;
    localparam MAX_TUS = 256;

    reg clk = 1'b0;
    reg rst = 1'b1;

    // run the clock
    initial begin
        forever #0.5 clk = ~clk;
    end

    // Settings of the run
    reg bit_depth_10 = 1'b1;
    reg joint_sign = 1'b0;
    integer units = 24;
    integer seed = 1;

    // A stream run sends units of one kind with the bank ports always
    // ready, except for rmw - 1 cycles after each partial write, and
    // prints each unit's cycles.
    integer stream = 0;
    integer rmw = 2;

    // Passes, wired as in the top level

    reg         desc_valid = 1'b0;
    wire        desc_ready;
    reg  [37:0] desc = 38'd0;
    wire        fwd_valid;
    wire        fwd_ready;
    wire [37:0] fwd;
    wire [3:0]  cb_re;
    wire [27:0] cb_addr;
    reg  [255:0] cb_rdata = 256'd0;
    reg  [1:0]  slot_full = 2'b00;
    wire        slot_free;
    wire        slot_free_id;
    wire        row_done;

    wire        col_wr_valid;
    reg         col_wr_ready = 1'b0;
    wire        col_wr_unit;
    wire [1:0]  col_wr_comp;
    wire [5:0]  col_wr_y;
    wire [3:0]  col_wr_w;
    wire [3:0]  col_wr_mask;
    wire [63:0] col_wr_data;
    wire        col_wr_joint;
    wire [1:0]  col_wr_joint_comp;
    wire [63:0] col_wr_joint_data;

    wire        row_wr_valid;
    reg         row_wr_ready = 1'b0;
    wire        row_wr_unit;
    wire [1:0]  row_wr_comp;
    wire [5:0]  row_wr_y;
    wire [3:0]  row_wr_w;
    wire [3:0]  row_wr_mask;
    wire [63:0] row_wr_data;
    wire        row_wr_joint;
    wire [1:0]  row_wr_joint_comp;
    wire [63:0] row_wr_joint_data;
    wire        row_rd_valid;
    reg         row_rd_ready = 1'b0;
    wire        row_rd_unit;
    wire [1:0]  row_rd_comp;
    wire [5:0]  row_rd_y;
    wire [3:0]  row_rd_w;
    reg  [63:0] row_rd_data = 64'd0;
    wire        unit_done;
    wire        unit_done_id;
    wire        col_busy;
    wire        row_busy;

    iqt_pass #(.ROW(0), .LANES(12)) u_pass_col (
        .clk(clk), .rst(rst), .test_enable(1'b0), .bit_depth_10(bit_depth_10), .joint_sign(joint_sign),
        .desc_valid(desc_valid), .desc_ready(desc_ready), .desc(desc),
        .fwd_valid(fwd_valid), .fwd_ready(fwd_ready), .fwd(fwd),
        .cb_re(cb_re), .cb_addr(cb_addr), .cb_rdata(cb_rdata),
        .slot_full(slot_full), .slot_free(slot_free), .slot_free_id(slot_free_id),
        .row_done(row_done), .row_ready(1'b0),
        .wr_valid(col_wr_valid), .wr_ready(col_wr_ready), .wr_unit(col_wr_unit), .wr_comp(col_wr_comp),
        .wr_y(col_wr_y), .wr_w(col_wr_w), .wr_mask(col_wr_mask), .wr_data(col_wr_data),
        .wr_joint(col_wr_joint), .wr_joint_comp(col_wr_joint_comp), .wr_joint_data(col_wr_joint_data),
        .rd_valid(), .rd_ready(1'b0), .rd_unit(), .rd_comp(), .rd_y(), .rd_w(), .rd_data(64'd0),
        .unit_done(), .unit_done_id(), .busy(col_busy)
    );

    iqt_pass #(.ROW(1), .LANES(12)) u_pass_row (
        .clk(clk), .rst(rst), .test_enable(1'b0), .bit_depth_10(bit_depth_10), .joint_sign(joint_sign),
        .desc_valid(fwd_valid), .desc_ready(fwd_ready), .desc(fwd),
        .fwd_valid(), .fwd_ready(1'b1), .fwd(),
        .cb_re(), .cb_addr(), .cb_rdata(256'd0),
        .slot_full(2'b00), .slot_free(), .slot_free_id(),
        .row_done(), .row_ready(row_done),
        .wr_valid(row_wr_valid), .wr_ready(row_wr_ready), .wr_unit(row_wr_unit), .wr_comp(row_wr_comp),
        .wr_y(row_wr_y), .wr_w(row_wr_w), .wr_mask(row_wr_mask), .wr_data(row_wr_data),
        .wr_joint(row_wr_joint), .wr_joint_comp(row_wr_joint_comp), .wr_joint_data(row_wr_joint_data),
        .rd_valid(row_rd_valid), .rd_ready(row_rd_ready), .rd_unit(row_rd_unit), .rd_comp(row_rd_comp),
        .rd_y(row_rd_y), .rd_w(row_rd_w), .rd_data(row_rd_data),
        .unit_done(unit_done), .unit_done_id(unit_done_id), .busy(row_busy)
    );

    // Transform matrices, from the project's table

    reg [7:0] matrix_file [0:ENTRIES-1];

    // entry of basis function k at sample n
    function automatic int entry(input int kind, input int log2n, input int k, input int n);
        int base;
        reg signed [7:0] value;
        if (kind == 0) begin
            value = matrix_file[1360 + (k << (6 - log2n)) * 64 + n];
        end else begin
            case (log2n)
                2: base = 5456;
                3: base = 5472;
                4: base = 5536;
                default: base = 5792;
            endcase
            if (kind == 2)
                base = base + 1360;
            value = matrix_file[base + k * (1 << log2n) + n];
        end
        entry = 32'(value);
    endfunction

    function automatic int clip(input int value, input int bits);
        int high;
        high = (1 << (bits - 1)) - 1;
        if (value > high)
            clip = high;
        else if (value < -high - 1)
            clip = -high - 1;
        else
            clip = value;
    endfunction

    // TUs of the unit being sent

    int tu_count;
    int tu_comp [MAX_TUS];
    int tu_x [MAX_TUS];
    int tu_y [MAX_TUS];
    int tu_log2w [MAX_TUS];
    int tu_log2h [MAX_TUS];
    int tu_trh [MAX_TUS];
    int tu_trv [MAX_TUS];
    int tu_joint [MAX_TUS];
    int tu_isp [MAX_TUS];
    int tu_sub_coded [MAX_TUS];
    int tu_cw [MAX_TUS];
    int tu_ch [MAX_TUS];
    int level [MAX_TUS][64][64];

    // Residual planes: bank model and expectation, per unit, component, row, column
    int bank [2][3][64][64];
    int expected [2][3][64][64];
    int checked_units = 0;
    int errors = 0;
    int writes_partial = 0;
    int writes_split = 0;

    // Add one TU to the list, with random levels in its coded region
    task automatic add_tu(input int comp, input int x, input int y, input int log2w, input int log2h,
                          input int trh, input int trv, input int joint, input int isp, input int cw, input int ch);
        int i;
        int r;
        int c;
        int w;
        int h;
        int sub_w;
        int sub_h;
        int range_;
        i = tu_count;
        tu_count = tu_count + 1;
        w = 1 << log2w;
        h = 1 << log2h;
        tu_comp[i] = comp;
        tu_x[i] = x;
        tu_y[i] = y;
        tu_log2w[i] = log2w;
        tu_log2h[i] = log2h;
        tu_trh[i] = trh;
        tu_trv[i] = trv;
        tu_joint[i] = joint;
        tu_isp[i] = isp;
        tu_cw[i] = cw;
        tu_ch[i] = ch;
        tu_sub_coded[i] = 0;
        if (isp != 0) begin
            tu_sub_coded[i] = $urandom_range(1, ((isp == 2 && w == 4 && h == 8) || (isp == 1 && w == 8 && h == 4)) ? 3 : 15);
        end
        sub_w = (isp == 2) ? ((w == 4 && h == 8) ? 2 : w / 4) : w;
        sub_h = (isp == 1) ? ((h == 4 && w == 8) ? 2 : h / 4) : h;
        range_ = (trh == 3) ? 3000 : 400;
        if ($urandom_range(0, 7) == 0)
            range_ = 32767;
        for (r = 0; r < 64; r = r + 1) begin
            for (c = 0; c < 64; c = c + 1) begin
                level[i][r][c] = 0;
                if (r < ch && c < cw && c < w && r < h && $urandom_range(0, 9) < 6)
                    level[i][r][c] = $urandom_range(0, 2 * range_) - range_;
                if (isp != 0 && !tu_sub_coded[i][(isp == 2) ? c / sub_w : r / sub_h])
                    level[i][r][c] = 0;
            end
        end
    endtask

    // Work out the residual of TU i into the expected planes
    task automatic reference(input int i, input int unit);
        int w;
        int h;
        int sub_w;
        int sub_h;
        int px;
        int py;
        int x;
        int y;
        int k;
        int sum;
        int depth;
        int r;
        int derived;
        int other;
        int middle [64][64];
        int result [64][64];
        w = 1 << tu_log2w[i];
        h = 1 << tu_log2h[i];
        depth = bit_depth_10 ? 10 : 8;
        sub_w = (tu_isp[i] == 2) ? ((w == 4 && h == 8) ? 2 : w / 4) : w;
        sub_h = (tu_isp[i] == 1) ? ((h == 4 && w == 8) ? 2 : h / 4) : h;
        for (py = 0; py < h; py = py + sub_h) begin
            for (px = 0; px < w; px = px + sub_w) begin
                for (y = 0; y < sub_h; y = y + 1) begin
                    for (x = 0; x < sub_w; x = x + 1) begin
                        if (tu_trh[i] == 3) begin
                            result[py+y][px+x] = level[i][py+y][px+x];
                        end else if (sub_w == 1) begin
                            sum = 0;
                            for (k = 0; k < sub_h; k = k + 1)
                                sum = sum + entry(tu_trv[i], $clog2(sub_h), k, y) * level[i][py+k][px];
                            result[py+y][px+x] = clip((sum + (1 << (20 - depth))) >>> (21 - depth), 16);
                        end else if (sub_h == 1) begin
                            sum = 0;
                            for (k = 0; k < sub_w; k = k + 1)
                                sum = sum + entry(tu_trh[i], $clog2(sub_w), k, x) * level[i][py][px+k];
                            result[py+y][px+x] = clip((sum + (1 << (20 - depth))) >>> (21 - depth), 16);
                        end else begin
                            sum = 0;
                            for (k = 0; k < sub_h; k = k + 1)
                                sum = sum + entry(tu_trv[i], $clog2(sub_h), k, y) * level[i][py+k][px+x];
                            middle[py+y][px+x] = clip((sum + 64) >>> 7, 16);
                        end
                    end
                end
                if (tu_trh[i] != 3 && sub_w > 1 && sub_h > 1) begin
                    for (y = 0; y < sub_h; y = y + 1) begin
                        for (x = 0; x < sub_w; x = x + 1) begin
                            sum = 0;
                            for (k = 0; k < sub_w; k = k + 1)
                                sum = sum + entry(tu_trh[i], $clog2(sub_w), k, x) * middle[py+y][px+k];
                            result[py+y][px+x] = clip((sum + (1 << (19 - depth))) >>> (20 - depth), 16);
                        end
                    end
                end
            end
        end

        // place the residual and the joint chroma residual
        other = (tu_comp[i] == 1) ? 2 : 1;
        for (y = 0; y < h; y = y + 1) begin
            for (x = 0; x < w; x = x + 1) begin
                r = result[y][x];
                expected[unit][tu_comp[i]][tu_y[i]+y][tu_x[i]+x] = clip(r, 12);
                if (tu_joint[i] != 0) begin
                    derived = joint_sign ? -r : r;
                    if (tu_joint[i] != 2)
                        derived = derived >>> 1;
                    expected[unit][other][tu_y[i]+y][tu_x[i]+x] = clip(derived, 12);
                end
            end
        end
    endtask

    // Chroma TU at a place: random component, joint mode, transform skip
    task automatic add_chroma(input int x, input int y, input int log2w, input int log2h);
        int comp;
        int joint;
        int skip;
        int cw;
        int ch;
        comp = $urandom_range(1, 2);
        joint = 0;
        if ($urandom_range(0, 2) == 0)
            joint = (comp == 1) ? $urandom_range(1, 2) : 3;
        skip = ($urandom_range(0, 4) == 0) ? 3 : 0;
        cw = (log2w == 1) ? 2 : 4 * $urandom_range(1, (1 << log2w) / 4);
        ch = (log2h == 1) ? 2 : 4 * $urandom_range(1, (1 << log2h) / 4);
        if (log2w == 1 && log2h >= 3)
            ch = 8 * $urandom_range(1, (1 << log2h) / 8);
        if (log2h == 1 && log2w >= 3)
            cw = 8 * $urandom_range(1, (1 << log2w) / 8);
        add_tu(comp, x, y, log2w, log2h, skip, skip, joint, 0, cw, ch);
    endtask

    // ISP CU at the luma origin
    task automatic add_isp();
        int kind;
        int log2_long;
        int long_;
        int zero_out;
        int type_;
        kind = $urandom_range(0, 5);
        log2_long = $urandom_range(4, 6);
        long_ = 1 << log2_long;
        type_ = (log2_long == 4) ? 1 : 0;
        zero_out = (log2_long == 4) ? 16 : 32;
        case (kind)
            0: add_tu(0, 0, 0, 2, log2_long, 0, type_, 0, 2, 4, 16 * $urandom_range(1, zero_out / 16));
            1: add_tu(0, 0, 0, log2_long, 2, type_, 0, 0, 1, 16 * $urandom_range(1, zero_out / 16), 4);
            2: add_tu(0, 0, 0, 2, 3, 0, 1, 0, 2, 4, 8);
            3: add_tu(0, 0, 0, 3, 2, 1, 0, 0, 1, 8, 4);
            4: begin
                log2_long = $urandom_range(3, 6);
                zero_out = (log2_long <= 4) ? (1 << log2_long) : 32;
                add_tu(0, 0, 0, 3, log2_long, 0, (log2_long <= 4) ? 1 : 0, 0, 2, 8,
                       8 * $urandom_range(1, zero_out / 8));
            end
            default: begin
                log2_long = $urandom_range(3, 6);
                zero_out = (log2_long <= 4) ? (1 << log2_long) : 32;
                add_tu(0, 0, 0, log2_long, 3, (log2_long <= 4) ? 1 : 0, 0, 0, 1,
                       8 * $urandom_range(1, zero_out / 8), 8);
            end
        endcase
    endtask

    // longest coded side after zero-out
    function automatic int coded_limit(input int transform, input int log2_side);
        if (transform == 1 || transform == 2)
            coded_limit = (log2_side > 4) ? 16 : (1 << log2_side);
        else
            coded_limit = (log2_side > 5) ? 32 : (1 << log2_side);
    endfunction

    // Make a unit of one narrow kind: 1 and 2 chroma TUs of 4x8 CUs,
    // 3 and 4 of 8x4 CUs at x offsets 0 and 2, 5 of vertical ternary
    // splits of 16x16, 6 to 8 ISP CUs of 4x16, 8x8 and 16x8
    task automatic make_stream();
        int x;
        int y;
        int c;
        tu_count = 0;
        for (y = 0; y < 32; y = y + 4) begin
            for (x = 0; x < 32; x = x + 2) begin
                for (c = 1; c <= 2; c = c + 1) begin
                    if (stream == 1 || stream == 2) begin
                        if (stream == 2 || c == 1)
                            add_tu(c, x, y, 1, 2, 0, 0, 0, 0, 2, 4);
                    end
                end
            end
        end
        for (y = 0; y < 32; y = y + 2) begin
            for (x = (stream == 4) ? 2 : 0; x + 4 <= 32; x = x + 4) begin
                for (c = 1; c <= 2; c = c + 1) begin
                    if (stream == 3 || stream == 4)
                        add_tu(c, x, y, 2, 1, 0, 0, 0, 0, 4, 2);
                end
            end
        end
        for (y = 0; y < 32; y = y + 8) begin
            for (x = 0; x < 32; x = x + 8) begin
                for (c = 1; c <= 2; c = c + 1) begin
                    if (stream == 5) begin
                        add_tu(c, x, y, 1, 3, 0, 0, 0, 0, 2, 8);
                        add_tu(c, x + 2, y, 2, 3, 0, 0, 0, 0, 4, 8);
                        add_tu(c, x + 6, y, 1, 3, 0, 0, 0, 0, 2, 8);
                    end
                end
            end
        end
        for (y = 0; y < 64; y = y + 16) begin
            for (x = 0; x < 64; x = x + 16) begin
                if (stream == 6)
                    add_tu(0, x, y, 2, 4, 0, 1, 0, 2, 4, 16);
                if (stream == 7) begin
                    add_tu(0, x, y, 3, 3, 0, 1, 0, 2, 8, 8);
                    add_tu(0, x + 8, y, 3, 3, 0, 1, 0, 2, 8, 8);
                    add_tu(0, x, y + 8, 3, 3, 1, 0, 0, 1, 8, 8);
                    add_tu(0, x + 8, y + 8, 3, 3, 1, 0, 0, 1, 8, 8);
                end
                if (stream == 8) begin
                    add_tu(0, x, y, 4, 3, 1, 0, 0, 1, 16, 8);
                    add_tu(0, x, y + 8, 4, 3, 1, 0, 0, 1, 16, 8);
                end
            end
        end
    endtask

    // Make the TUs of one unit: an ISP CU and a whole luma TU, chroma
    // around x or y offsets of 2, and a whole chroma TU
    task automatic make_unit();
        int log2_side;
        int log2w;
        int log2h;
        int trh;
        int trv;
        tu_count = 0;
        add_isp();

        // whole luma TU
        log2w = $urandom_range(2, 5);
        log2h = $urandom_range(2, 5);
        trh = $urandom_range(0, 2);
        trv = $urandom_range(0, 2);
        if ($urandom_range(0, 5) == 0) begin
            trh = 3;
            trv = 3;
        end
        add_tu(0, 32, 32, log2w, log2h, trh, trv, 0, 0, 4 * $urandom_range(1, coded_limit(trh, log2w) / 4),
               4 * $urandom_range(1, coded_limit(trv, log2h) / 4));

        // narrow chroma in the top-left 16x16
        log2_side = $urandom_range(2, 4);
        case ($urandom_range(0, 4))
            0: begin
                add_chroma(0, 0, 1, log2_side);
                add_chroma(2, 0, 2, log2_side);
                add_chroma(6, 0, 1, log2_side);
            end
            1: begin
                add_chroma(0, 0, log2_side, 1);
                add_chroma(0, 2, log2_side, 2);
                add_chroma(0, 6, log2_side, 1);
            end
            2: begin
                add_chroma(0, 0, 1, 2);
                add_chroma(2, 0, 1, 2);
                add_chroma(4, 0, 1, 2);
                add_chroma(6, 0, 1, 2);
                add_chroma(0, 4, 1, 3);
                add_chroma(2, 4, 1, 3);
            end
            3: begin
                add_chroma(0, 0, 1, 2);
                add_chroma(2, 0, 2, 1);
                add_chroma(2, 2, 2, 1);
                add_chroma(6, 0, 1, 2);
                add_chroma(0, 4, 2, 1);
                add_chroma(4, 4, 2, 1);
                add_chroma(0, 6, 3, 1);
            end
            default: begin
                add_chroma(0, 0, 1, log2_side);
                add_chroma(2, 0, 2, log2_side);
                add_chroma(6, 0, 1, log2_side);
                add_chroma(8, 0, 1, 2);
                add_chroma(10, 0, 2, 2);
            end
        endcase

        // whole chroma TU
        add_chroma(16, 16, $urandom_range(2, 4), $urandom_range(2, 4));
    endtask

    // Coefficient buffer: two slots, one read cycle

    reg [63:0] coefficient_ram [4][128];

    always @(posedge clk) begin : b_coefficients
        integer r;
        for (r = 0; r < 4; r = r + 1) begin
            if (cb_re[r])
                cb_rdata[64*r +: 64] <= coefficient_ram[r][cb_addr[7*r +: 7]];
        end
    end

    always @(posedge clk) begin
        if (slot_free)
            slot_full[slot_free_id] <= 1'b0;
    end

    // Fill a slot: levels in the coded region, noise elsewhere and in the
    // lanes beyond a 2-wide TU
    task automatic fill_slot(input int i, input int slot);
        int j;
        int w;
        int l;
        int value;
        int coded_rows;
        int coded_columns;
        coded_rows = ((tu_ch[i] + 3) / 4) * 4;
        coded_columns = ((tu_cw[i] + 3) / 4) * 4;
        for (j = 0; j < 32; j = j + 1) begin
            for (w = 0; w < 8; w = w + 1) begin
                for (l = 0; l < 4; l = l + 1) begin
                    value = $urandom;
                    if (j < coded_rows && 4 * w + l < coded_columns && 4 * w + l < (1 << tu_log2w[i]))
                        value = level[i][j][4*w+l];
                    coefficient_ram[(w + 2 * slot) % 4][{slot[0], j[4:0], w[2]}][16*l +: 16] = value[15:0];
                end
            end
        end
    endtask

    // Banks: masked writes, reads that return two cycles after the grant

    reg        read_tag;
    reg        read_unit;
    reg [1:0]  read_comp;
    reg [5:0]  read_y;
    reg [3:0]  read_w;

    task automatic bank_write(input int unit, input int comp, input int y, input int w, input [3:0] mask,
                              input [63:0] data);
        int l;
        for (l = 0; l < 4; l = l + 1) begin
            if (mask[l])
                bank[unit][comp][y][4*w+l] = $signed(data[16*l +: 16]);
        end
    endtask

    always @(posedge clk) begin
        if (col_wr_valid && col_wr_ready) begin
            bank_write(col_wr_unit, col_wr_comp, col_wr_y, col_wr_w, col_wr_mask, col_wr_data);
            if (col_wr_joint)
                bank_write(col_wr_unit, col_wr_joint_comp, col_wr_y, col_wr_w, col_wr_mask, col_wr_joint_data);
            if (col_wr_mask != 4'b1111)
                writes_partial = writes_partial + 1;
            if (col_wr_mask == 4'b1100 || col_wr_mask == 4'b0011)
                writes_split = writes_split + 1;
            assert (col_wr_mask == 4'b1111 || col_wr_comp != 2'd0)
                else $error("partial column pass write into luma");
        end
        if (row_wr_valid && row_wr_ready) begin
            bank_write(row_wr_unit, row_wr_comp, row_wr_y, row_wr_w, row_wr_mask, row_wr_data);
            if (row_wr_joint)
                bank_write(row_wr_unit, row_wr_joint_comp, row_wr_y, row_wr_w, row_wr_mask, row_wr_joint_data);
            if (row_wr_mask != 4'b1111)
                writes_partial = writes_partial + 1;
            assert (row_wr_mask == 4'b1111 || row_wr_comp != 2'd0)
                else $error("partial row pass write into luma");
        end
        read_tag <= row_rd_valid & row_rd_ready;
        if (row_rd_valid && row_rd_ready) begin
            read_unit <= row_rd_unit;
            read_comp <= row_rd_comp;
            read_y <= row_rd_y;
            read_w <= row_rd_w;
        end
        if (read_tag) begin
            row_rd_data <= {bank[read_unit][read_comp][read_y][4*read_w+3][15:0],
                            bank[read_unit][read_comp][read_y][4*read_w+2][15:0],
                            bank[read_unit][read_comp][read_y][4*read_w+1][15:0],
                            bank[read_unit][read_comp][read_y][4*read_w][15:0]};
        end
    end

    // stall the bank ports at random
    integer col_hold = 0;
    integer row_hold = 0;

    always @(negedge clk) begin
        if (stream == 0) begin
            col_wr_ready <= ($urandom_range(0, 3) != 0);
            row_wr_ready <= ($urandom_range(0, 3) != 0);
            row_rd_ready <= ($urandom_range(0, 3) != 0);
        end else begin
            col_wr_ready <= (col_hold == 0);
            row_wr_ready <= (row_hold == 0);
            row_rd_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (col_hold > 0)
            col_hold <= col_hold - 1;
        else if (col_wr_valid && col_wr_ready && col_wr_mask != 4'b1111)
            col_hold <= rmw - 1;
        if (row_hold > 0)
            row_hold <= row_hold - 1;
        else if (row_wr_valid && row_wr_ready && row_wr_mask != 4'b1111)
            row_hold <= rmw - 1;
    end

    // Check each unit when the row pass reports it

    int done_count = 0;
    int samples [64];
    longint last_done = 0;
    real worst_rate = 100.0;

    always @(posedge clk) begin : b_check
        int c;
        int y;
        int x;
        int unit_errors;
        if (unit_done) begin
            unit_errors = 0;
            for (c = 0; c < 3; c = c + 1) begin
                for (y = 0; y < ((c == 0) ? 64 : 32); y = y + 1) begin
                    for (x = 0; x < ((c == 0) ? 64 : 32); x = x + 1) begin
                        if (bank[unit_done_id][c][y][x] != expected[unit_done_id][c][y][x]) begin
                            if (errors + unit_errors < 12)
                                $display("unit %0d: component %0d sample (%0d, %0d): got %0d, expected %0d",
                                         done_count, c, x, y, bank[unit_done_id][c][y][x],
                                         expected[unit_done_id][c][y][x]);
                            unit_errors = unit_errors + 1;
                        end
                    end
                end
            end
            assert (unit_done_id == done_count[0]) else $error("unit %0d reported as unit bit %0d", done_count, unit_done_id);
            errors = errors + unit_errors;
            $display("unit %0d done at %0t: %0d samples differ", done_count, $time, unit_errors);
            if (stream != 0) begin
                $display("unit %0d: %0d samples in %0d cycles", done_count, samples[done_count % 64],
                         $time - last_done);
                if (done_count > 0 && real'(samples[done_count % 64]) / real'($time - last_done) < worst_rate)
                    worst_rate = real'(samples[done_count % 64]) / real'($time - last_done);
            end
            last_done = $time;
            done_count = done_count + 1;
        end
    end

    // Send the units

    int slot_next = 0;

    task automatic send(input [37:0] value);
        @(negedge clk);
        desc_valid = 1'b1;
        desc = value;
        while (!desc_ready)
            @(negedge clk);
        @(negedge clk);
        desc_valid = 1'b0;
    endtask

    initial begin : run
        string name;
        int file;
        int u;
        int i;
        int c;
        int y;
        int x;
        int unit;
        int slot;
        reg [37:0] value;

        if (!$value$plusargs("matrices=%s", name))
            name = "tests/cases/matrices.hex";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        void'($value$plusargs("units=%d", units));
        void'($value$plusargs("stream=%d", stream));
        void'($value$plusargs("rmw=%d", rmw));
        bit_depth_10 = seed[0];
        joint_sign = seed[1];
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("iqt_pass_narrow_tb: FAIL: cannot open %s", name);
            $fatal(1);
        end
        $fclose(file);
        $readmemh(name, matrix_file);
        $display("narrow TU test: seed %0d, bit depth %0d, CSign %0d, %0d units", seed,
                 bit_depth_10 ? 10 : 8, joint_sign ? -1 : 1, units);

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        for (u = 0; u < units; u = u + 1) begin
            unit = u % 2;
            while (done_count < u - 1)
                @(posedge clk);

            // fill the unit's planes with noise that partial writes must keep
            for (c = 0; c < 3; c = c + 1) begin
                for (y = 0; y < 64; y = y + 1) begin
                    for (x = 0; x < 64; x = x + 1) begin
                        bank[unit][c][y][x] = $signed(16'($urandom));
                        expected[unit][c][y][x] = bank[unit][c][y][x];
                    end
                end
            end
            if (stream != 0)
                make_stream();
            else
                make_unit();
            samples[u % 64] = 0;
            for (i = 0; i < tu_count; i = i + 1) begin
                reference(i, unit);
                samples[u % 64] = samples[u % 64] + (1 << (tu_log2w[i] + tu_log2h[i]));
            end

            // send each TU once its slot is free, then the marker
            for (i = 0; i < tu_count; i = i + 1) begin
                slot = slot_next;
                slot_next = 1 - slot_next;
                while (slot_full[slot])
                    @(posedge clk);
                fill_slot(i, slot);
                @(negedge clk);
                slot_full[slot] = 1'b1;
                value = 38'd0;
                value[37:36] = tu_isp[i];
                value[35:32] = tu_sub_coded[i];
                value[31] = (tu_y[i] % 4) == 2;
                value[30] = (tu_x[i] % 4) == 2;
                value[29] = unit;
                value[28] = slot;
                value[27:26] = tu_comp[i];
                value[25:22] = tu_x[i] / 4;
                value[21:18] = tu_y[i] / 4;
                value[17:15] = tu_log2w[i];
                value[14:12] = tu_log2h[i];
                value[11:10] = tu_trh[i];
                value[9:8] = tu_trv[i];
                value[7:6] = tu_joint[i];
                value[5:3] = (tu_cw[i] + 3) / 4 - 1;
                value[2:0] = (tu_ch[i] + 3) / 4 - 1;
                send(value);
            end
            value = 38'd0;
            value[29] = unit;
            value[27:26] = 2'd3;
            send(value);
            $display("unit %0d sent: %0d TUs, the first %0dx%0d (split %0d)", u, tu_count,
                     1 << tu_log2w[0], 1 << tu_log2h[0], tu_isp[0]);
        end

        // wait for the last unit and report
        while (done_count < units)
            @(posedge clk);
        $display("partial writes %0d, of them lane-pair writes %0d", writes_partial, writes_split);
        if (stream != 0)
            $display("stream %0d: worst %0.3f samples a cycle after the first unit", stream, worst_rate);
        if (errors == 0 && (stream != 0 ? worst_rate >= 0.70 : writes_split > 0)) begin
            $display("iqt_pass_narrow_tb: PASS: %0d units", units);
            $finish;
        end else begin
            $display("iqt_pass_narrow_tb: FAIL: %0d samples differ", errors);
            $fatal(1);
        end
    end

    // stop a hung run
    initial begin
        #(200000);
        $display("iqt_pass_narrow_tb: FAIL: watchdog, %0d of %0d units done", done_count, units);
        $fatal(1);
    end

endmodule
