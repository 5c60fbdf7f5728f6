// Signed saturation
module iqt_pass_clip #(
    parameter IN = 28,
    parameter OUT = 16
) (
    input  wire [IN-1:0]  value,
    output wire [OUT-1:0] clipped
);

    // The value fits when every bit above the result's sign bit equals it.
    wire upper_ones = &value[IN-1:OUT-1];
    wire upper_zeros = ~|value[IN-1:OUT-1];
    wire negative = value[IN-1];
    wire [OUT-1:0] limit = negative ? {1'b1, {(OUT-1){1'b0}}} : {1'b0, {(OUT-1){1'b1}}};

    assign clipped = (upper_ones | upper_zeros) ? value[OUT-1:0] : limit;

endmodule
