// One instance of the hardened block, for reading its timing models

module iqt_wrapper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        coef_valid,
    output wire        coef_ready,
    input  wire [63:0] coef_data,
    input  wire [1:0]  coef_kind,
    input  wire [7:0]  coef_pos,
    input  wire        coef_last,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [15:0] req_data,
    output wire        res_valid,
    input  wire        res_ready,
    output wire [47:0] res_data,
    output wire        res_last
);

    iqt u_iqt (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .coef_valid(coef_valid),
        .coef_ready(coef_ready),
        .coef_data(coef_data),
        .coef_kind(coef_kind),
        .coef_pos(coef_pos),
        .coef_last(coef_last),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_data(req_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .res_last(res_last)
    );

endmodule
