// Multiply-accumulate lane
module iqt_pass_lane #(
    parameter ROW = 0
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_enable,
    input  wire signed [15:0]   data,
    input  wire                 negative,
    input  wire [6:0]           magnitude,
    input  wire                 valid,
    input  wire                 first,
    input  wire                 swap,
    input  wire                 last,
    input  wire                 hold,
    input  wire                 mode,
    input  wire                 one_d,
    input  wire                 depth_10,
    output reg  [(ROW ? 12 : 15):0] plus,
    output reg  [(ROW ? 12 : 15):0] minus
);

    // Results are 16-bit intermediate values in the column pass and
    // 13-bit residuals in the row pass, one bit wider than the bank sample
    // so that the joint Cb-Cr derivation still sees the overflow.
    localparam WIDTH = ROW ? 13 : 16;

    reg signed [22:0] product;
    reg               subtract;
    reg               accumulate;
    reg               step_first;
    reg               step_odd;
    reg               step_flip;
    reg               step_last;
    reg               step_mode;
    reg               step_one_d;
    reg               finish;
    reg               finish_mode;
    reg               finish_one_d;
    reg signed [27:0] total;
    reg signed [27:0] difference;

    // Multiply by the entry's magnitude and let the accumulator apply its
    // sign, which keeps the multiplier unsigned on one side and short.
    wire signed [22:0] full_product = data * $signed({1'b0, magnitude});

    // Clock each stage only in the cycles in which the stage that feeds it is
    // valid, so that the last item of a TU still loads after the pass stops.
    wire product_clk;
    wire total_clk;
    wire difference_clk;
    wire result_clk;

    iqt_clock_gate u_gate_product (
        .clk(clk),
        .enable(valid),
        .test_enable(test_enable),
        .gated_clk(product_clk)
    );

    iqt_clock_gate u_gate_total (
        .clk(clk),
        .enable(accumulate),
        .test_enable(test_enable),
        .gated_clk(total_clk)
    );

    iqt_clock_gate u_gate_difference (
        .clk(clk),
        .enable(accumulate),
        .test_enable(test_enable),
        .gated_clk(difference_clk)
    );

    iqt_clock_gate u_gate_result (
        .clk(clk),
        .enable(finish & ~hold),
        .test_enable(test_enable),
        .gated_clk(result_clk)
    );

    // Register the product with this lane's own copy of the step controls.
    // From the swap on, the second sum subtracts the odd inputs, so its
    // sign is set here, a stage ahead of the accumulators, to keep the
    // accumulator paths short.
    wire odd_next = swap | (step_odd & ~first);

    always @(posedge product_clk) begin
        product <= full_product;
        subtract <= negative;
        step_first <= first;
        step_odd <= odd_next;
        step_flip <= negative ^ odd_next;
        step_last <= last;
        step_mode <= mode;
        step_one_d <= one_d;
    end

    always @(posedge clk) begin
        if (rst) begin
            accumulate <= 1'b0;
            finish <= 1'b0;
        end else begin
            accumulate <= valid;
            finish <= (accumulate & step_last) | (finish & hold);
        end
    end

    // Pick the rounding offset and the shift. A line whose other side is
    // 1 sample long is the only transform of its TU and must round once,
    // so the lane only shifts it, and the output rounds by the rest of
    // 21 - bit depth. The bit depth only changes while the pass is idle.
    reg [11:0] offset;
    reg [1:0]  shift;

    always @(*) begin
        if (ROW) begin
            offset = step_one_d ? 12'd0 : (step_mode ? 12'd512 : 12'd2048);
            shift = {1'b0, finish_mode};
        end else begin
            offset = (step_mode | step_one_d) ? 12'd0 : 12'd64;
            shift = {finish_one_d & ~depth_10, finish_mode};
        end
    end

    // Build E + O and E - O at once: both sums add the even inputs, and
    // from the swap on the second one subtracts the odd inputs. This keeps
    // the adders out of the result path.
    wire               total_negative = subtract;
    wire               difference_negative = step_flip;
    wire signed [27:0] extended = {{5{product[22]}}, product};
    wire signed [27:0] total_base = step_first ? $signed({16'd0, offset}) : total;
    wire signed [27:0] difference_base = step_first ? $signed({16'd0, offset}) : difference;

    always @(posedge total_clk) begin
        total <= total_base + (total_negative ? ~extended : extended) + {27'd0, total_negative};
        finish_mode <= step_mode;
        finish_one_d <= (ROW == 0) & step_one_d;
    end

    always @(posedge difference_clk) begin
        difference <= difference_base + (difference_negative ? ~extended : extended) + {27'd0, difference_negative};
    end

    // Shift and clip. A one-rounding column at bit depth 8 shifts by 9, so
    // that a value beyond the clip still saturates the residual.
    reg signed [27:0] total_shifted;
    reg signed [27:0] difference_shifted;

    always @(*) begin
        case ({ROW != 0, shift})
            3'b000: begin
                total_shifted = total >>> 7;
                difference_shifted = difference >>> 7;
            end
            3'b001: begin
                total_shifted = total;
                difference_shifted = difference;
            end
            3'b010, 3'b011: begin
                total_shifted = total >>> 9;
                difference_shifted = difference >>> 9;
            end
            3'b100: begin
                total_shifted = total >>> 12;
                difference_shifted = difference >>> 12;
            end
            default: begin
                total_shifted = total >>> 10;
                difference_shifted = difference >>> 10;
            end
        endcase
    end
    wire [WIDTH-1:0] total_clipped;
    wire [WIDTH-1:0] difference_clipped;

    iqt_pass_clip #(.IN(28), .OUT(WIDTH)) u_clip_total (
        .value   (total_shifted),
        .clipped (total_clipped)
    );

    iqt_pass_clip #(.IN(28), .OUT(WIDTH)) u_clip_difference (
        .value   (difference_shifted),
        .clipped (difference_clipped)
    );

    always @(posedge result_clk) begin
        plus <= total_clipped;
        minus <= difference_clipped;
    end

endmodule
