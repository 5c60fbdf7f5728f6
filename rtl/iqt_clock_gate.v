// Clock gate

module iqt_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // Use the kit's latch-based gate, so that the enable is held while the clock is high
    ICGx2_ASAP7_75t_R u_cell (
        .CLK(clk),
        .ENA(enable),
        .SE(test_enable),
        .GCLK(gated_clk)
    );

endmodule
