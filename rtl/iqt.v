// Melfi-IQT top level

module iqt #(
    parameter LANES = 12
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // Coefficient stream
    input  wire        coef_valid,
    output wire        coef_ready,
    input  wire [63:0] coef_data,
    input  wire [1:0]  coef_kind,
    input  wire [7:0]  coef_pos,
    input  wire        coef_last,

    // Reconstruction request
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [15:0] req_data,

    // Residual
    output wire        res_valid,
    input  wire        res_ready,
    output wire [47:0] res_data,
    output wire        res_last
);

    localparam RESET_INTAKE = 0;
    localparam RESET_DEQUANT = 1;
    localparam RESET_COEFBUF = 2;
    localparam RESET_COLUMN = 3;
    localparam RESET_ROW = 4;
    localparam RESET_RESBANK = 5;
    localparam RESET_RETIRE = 6;
    localparam RESET_TOP = 7;

    wire [7:0]   rst;
    wire         port_reset;

    // Intake to dequantizer
    wire         beat_valid;
    wire         beat_ready;
    wire [1:0]   beat_kind;
    wire [7:0]   beat_pos;
    wire         beat_last;
    wire [63:0]  beat_data;
    wire         bit_depth_10;
    wire         scaling_on;
    wire         joint_sign;
    wire         picture_monochrome;
    wire         scale_wr_valid;
    wire [7:0]   scale_wr_addr;
    wire [63:0]  scale_wr_data;
    wire [1:0]   unit_free;
    wire         unit_claim;
    wire         unit_claim_id;

    // Dequantizer to coefficient buffer and retire controller
    wire         cw_valid;
    wire         cw_slot;
    wire [4:0]   cw_row;
    wire [2:0]   cw_word;
    wire [63:0]  cw_data;
    wire [3:0]   cw_mask;
    wire [1:0]   slot_busy;
    wire         dq_valid;
    wire         dq_ready;
    wire [35:0]  dq_data;
    wire         mark_valid;
    wire         mark_unit;
    wire [1:0]   mark_comp;
    wire [3:0]   mark_x4;
    wire [3:0]   mark_y4;
    wire [1:0]   mark_joint;
    wire [2:0]   mark_log2w;
    wire [2:0]   mark_log2h;
    wire         mark_x_half;
    wire         mark_y_half;
    wire         size_valid;
    wire         size_unit;
    wire [4:0]   size_w4;
    wire [4:0]   size_h4;
    wire         dequant_idle;

    // Coefficient buffer to column pass
    wire         desc_valid;
    wire         desc_ready;
    wire [37:0]  desc;
    wire [3:0]   cb_re;
    wire [27:0]  cb_addr;
    wire [255:0] cb_rdata;
    wire [1:0]   slot_full;
    wire         slot_free;
    wire         slot_free_id;
    wire         coefbuf_empty;

    // Column pass to row pass
    wire         fwd_valid;
    wire         fwd_ready;
    wire [37:0]  fwd;
    wire         row_done;

    // Column pass bank writes
    wire         col_wr_valid;
    wire         col_wr_ready;
    wire         col_wr_unit;
    wire [1:0]   col_wr_comp;
    wire [5:0]   col_wr_y;
    wire [3:0]   col_wr_w;
    wire [63:0]  col_wr_data;
    wire [3:0]   col_wr_mask;
    wire         col_wr_joint;
    wire [1:0]   col_wr_joint_comp;
    wire [63:0]  col_wr_joint_data;
    wire         column_busy;

    // Row pass bank writes and reads
    wire         row_wr_valid;
    wire         row_wr_ready;
    wire         row_wr_unit;
    wire [1:0]   row_wr_comp;
    wire [5:0]   row_wr_y;
    wire [3:0]   row_wr_w;
    wire [63:0]  row_wr_data;
    wire [3:0]   row_wr_mask;
    wire         row_wr_joint;
    wire [1:0]   row_wr_joint_comp;
    wire [63:0]  row_wr_joint_data;
    wire         row_rd_valid;
    wire         row_rd_ready;
    wire         row_rd_unit;
    wire [1:0]   row_rd_comp;
    wire [5:0]   row_rd_y;
    wire [3:0]   row_rd_w;
    wire [63:0]  row_rd_data;
    wire         unit_done;
    wire         unit_done_id;
    wire         row_busy;

    // Retire reads
    wire         retire_rd_valid;
    wire         retire_rd_unit;
    wire [1:0]   retire_rd_comp;
    wire [5:0]   retire_rd_y;
    wire [3:0]   retire_rd_w;
    wire [1:0]   retire_rd_keep;
    wire [47:0]  retire_rd_data;

    // Pipeline state for the configuration hold
    wire         column_accept;
    reg          column_accept_late;
    reg          pipe_empty;

    // Tie the chain outputs, since the flow stitches the chains
    assign scan_out = 8'd0;

    iqt_reset #(
        .COPIES(8)
    ) u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .rst(rst),
        .port_reset(port_reset)
    );

    iqt_intake u_intake (
        .clk(clk),
        .rst(rst[RESET_INTAKE]),
        .port_reset(port_reset),
        .coef_valid(coef_valid),
        .coef_ready(coef_ready),
        .coef_data(coef_data),
        .coef_kind(coef_kind),
        .coef_pos(coef_pos),
        .coef_last(coef_last),
        .beat_valid(beat_valid),
        .beat_ready(beat_ready),
        .beat_kind(beat_kind),
        .beat_pos(beat_pos),
        .beat_last(beat_last),
        .beat_data(beat_data),
        .bit_depth_10(bit_depth_10),
        .scaling_on(scaling_on),
        .joint_sign(joint_sign),
        .picture_monochrome(picture_monochrome),
        .scale_wr_valid(scale_wr_valid),
        .scale_wr_addr(scale_wr_addr),
        .scale_wr_data(scale_wr_data),
        .pipe_empty(pipe_empty),
        .unit_free(unit_free),
        .unit_claim(unit_claim),
        .unit_claim_id(unit_claim_id)
    );

    iqt_dequant u_dequant (
        .clk(clk),
        .rst(rst[RESET_DEQUANT]),
        .test_enable(scan_en),
        .beat_valid(beat_valid),
        .beat_ready(beat_ready),
        .beat_kind(beat_kind),
        .beat_pos(beat_pos),
        .beat_last(beat_last),
        .beat_data(beat_data),
        .bit_depth_10(bit_depth_10),
        .scaling_on(scaling_on),
        .scale_wr_valid(scale_wr_valid),
        .scale_wr_addr(scale_wr_addr),
        .scale_wr_data(scale_wr_data),
        .cw_valid(cw_valid),
        .cw_slot(cw_slot),
        .cw_row(cw_row),
        .cw_word(cw_word),
        .cw_data(cw_data),
        .cw_mask(cw_mask),
        .slot_busy(slot_busy),
        .dq_valid(dq_valid),
        .dq_ready(dq_ready),
        .dq_data(dq_data),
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
        .size_valid(size_valid),
        .size_unit(size_unit),
        .size_w4(size_w4),
        .size_h4(size_h4),
        .idle(dequant_idle)
    );

    iqt_coefbuf u_coefbuf (
        .clk(clk),
        .rst(rst[RESET_COEFBUF]),
        .test_enable(scan_en),
        .cw_valid(cw_valid),
        .cw_slot(cw_slot),
        .cw_row(cw_row),
        .cw_word(cw_word),
        .cw_data(cw_data),
        .cw_mask(cw_mask),
        .slot_busy(slot_busy),
        .dq_valid(dq_valid),
        .dq_ready(dq_ready),
        .dq_data(dq_data),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc(desc),
        .cb_re(cb_re),
        .cb_addr(cb_addr),
        .cb_rdata(cb_rdata),
        .slot_full(slot_full),
        .slot_free(slot_free),
        .slot_free_id(slot_free_id),
        .empty(coefbuf_empty)
    );

    // Column pass: reads the coefficient buffer, writes the intermediate into the banks
    iqt_pass #(
        .ROW(0),
        .LANES(LANES)
    ) u_pass_col (
        .clk(clk),
        .rst(rst[RESET_COLUMN]),
        .test_enable(scan_en),
        .bit_depth_10(bit_depth_10),
        .joint_sign(joint_sign),
        .desc_valid(desc_valid),
        .desc_ready(desc_ready),
        .desc(desc),
        .fwd_valid(fwd_valid),
        .fwd_ready(fwd_ready),
        .fwd(fwd),
        .cb_re(cb_re),
        .cb_addr(cb_addr),
        .cb_rdata(cb_rdata),
        .slot_full(slot_full),
        .slot_free(slot_free),
        .slot_free_id(slot_free_id),
        .row_done(row_done),
        .row_ready(1'b0),
        .wr_valid(col_wr_valid),
        .wr_ready(col_wr_ready),
        .wr_unit(col_wr_unit),
        .wr_comp(col_wr_comp),
        .wr_y(col_wr_y),
        .wr_w(col_wr_w),
        .wr_data(col_wr_data),
        .wr_mask(col_wr_mask),
        .wr_joint(col_wr_joint),
        .wr_joint_comp(col_wr_joint_comp),
        .wr_joint_data(col_wr_joint_data),
        .rd_valid(),
        .rd_ready(1'b0),
        .rd_unit(),
        .rd_comp(),
        .rd_y(),
        .rd_w(),
        .rd_data(64'd0),
        .unit_done(),
        .unit_done_id(),
        .busy(column_busy)
    );

    // Row pass: reads the intermediate rows back and writes the residual over them
    iqt_pass #(
        .ROW(1),
        .LANES(LANES)
    ) u_pass_row (
        .clk(clk),
        .rst(rst[RESET_ROW]),
        .test_enable(scan_en),
        .bit_depth_10(bit_depth_10),
        .joint_sign(joint_sign),
        .desc_valid(fwd_valid),
        .desc_ready(fwd_ready),
        .desc(fwd),
        .fwd_valid(),
        .fwd_ready(1'b1),
        .fwd(),
        .cb_re(),
        .cb_addr(),
        .cb_rdata(256'd0),
        .slot_full(2'b00),
        .slot_free(),
        .slot_free_id(),
        .row_done(),
        .row_ready(row_done),
        .wr_valid(row_wr_valid),
        .wr_ready(row_wr_ready),
        .wr_unit(row_wr_unit),
        .wr_comp(row_wr_comp),
        .wr_y(row_wr_y),
        .wr_w(row_wr_w),
        .wr_data(row_wr_data),
        .wr_mask(row_wr_mask),
        .wr_joint(row_wr_joint),
        .wr_joint_comp(row_wr_joint_comp),
        .wr_joint_data(row_wr_joint_data),
        .rd_valid(row_rd_valid),
        .rd_ready(row_rd_ready),
        .rd_unit(row_rd_unit),
        .rd_comp(row_rd_comp),
        .rd_y(row_rd_y),
        .rd_w(row_rd_w),
        .rd_data(row_rd_data),
        .unit_done(unit_done),
        .unit_done_id(unit_done_id),
        .busy(row_busy)
    );

    iqt_resbank u_resbank (
        .clk(clk),
        .rst(rst[RESET_RESBANK]),
        .scan_en(scan_en),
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
        .rst(rst[RESET_RETIRE]),
        .port_reset(port_reset),
        .test_enable(scan_en),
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
        .unit_size_valid(size_valid),
        .unit_size_unit(size_unit),
        .unit_size_w4(size_w4),
        .unit_size_h4(size_h4),
        .picture_monochrome(picture_monochrome),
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

    // Register the empty flag, since its sources sit across the block.
    // The column pass raises busy one cycle after it takes a descriptor, so the take and the cycle after it count as work.
    assign column_accept = desc_valid & desc_ready;

    always @(posedge clk) begin
        if (rst[RESET_TOP]) begin
            column_accept_late <= 1'b0;
            pipe_empty <= 1'b0;
        end else begin
            column_accept_late <= column_accept;
            pipe_empty <= dequant_idle & coefbuf_empty & ~column_busy & ~row_busy & ~column_accept & ~column_accept_late;
        end
    end

endmodule
