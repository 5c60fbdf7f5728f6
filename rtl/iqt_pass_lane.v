// Multiply-accumulate lane
module iqt_pass_lane #(
    parameter ROW = 0
) (
    input  wire                 clk,
    input  wire signed [15:0]   data,
    input  wire                 negative,
    input  wire [6:0]           magnitude,
    input  wire                 accumulate,
    input  wire                 first,
    input  wire                 swap,
    input  wire                 finish,
    input  wire                 offset_mode,
    input  wire                 shift_mode,
    output reg  [(ROW ? 12 : 15):0] plus,
    output reg  [(ROW ? 12 : 15):0] minus
);

    // Results are 16-bit intermediate values in the column pass and
    // 13-bit residuals in the row pass, one bit wider than the bank sample
    // so that the joint Cb-Cr derivation still sees the overflow.
    localparam WIDTH = ROW ? 13 : 16;

    reg signed [22:0] product;
    reg               subtract;
    reg signed [26:0] sum;
    reg signed [26:0] even;

    // Multiply by the entry's magnitude and let the accumulator apply its
    // sign, which keeps the multiplier unsigned on one side and short.
    wire signed [22:0] full_product = data * $signed({1'b0, magnitude});

    always @(posedge clk) begin
        product <= full_product;
        subtract <= negative;
    end

    // pick the rounding offset
    reg [11:0] offset;
    reg [3:0]  shift;

    always @(*) begin
        if (ROW) begin
            offset = offset_mode ? 12'd512 : 12'd2048;
            shift = shift_mode ? 4'd10 : 4'd12;
        end else begin
            offset = offset_mode ? 12'd0 : 12'd64;
            shift = shift_mode ? 4'd0 : 4'd7;
        end
    end

    // accumulate the even half, then the odd half
    wire signed [26:0] base = first ? $signed({15'd0, offset}) : (swap ? 27'sd0 : sum);

    always @(posedge clk) begin
        if (accumulate) begin
            sum <= base + (subtract ? ~{{4{product[22]}}, product} : {{4{product[22]}}, product}) + {26'd0, subtract};
            if (first)
                even <= 27'sd0;
            else if (swap)
                even <= sum;
        end
    end

    // combine the halves, shift and clip
    wire signed [27:0] total = even + sum;
    wire signed [27:0] difference = even - sum;
    wire signed [27:0] total_shifted = total >>> shift;
    wire signed [27:0] difference_shifted = difference >>> shift;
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

    always @(posedge clk) begin
        if (finish) begin
            plus <= total_clipped;
            minus <= difference_clipped;
        end
    end

endmodule
