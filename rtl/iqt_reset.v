// Reset pipeline

module iqt_reset #(
    parameter COPIES = 8
) (
    input  wire              clk,
    input  wire              rst_n,
    output wire [COPIES-1:0] rst,
    output wire              port_reset
);

    reg              sample;
    reg              settle;
    reg [COPIES-1:0] copies;

    // Sample the pin, then let it settle for one more cycle
    always @(posedge clk) begin
        sample <= rst_n;
        settle <= sample;
    end

    // Enter reset from the first stage and leave it from the second, so that entry is one cycle quicker
    always @(posedge clk) begin
        copies <= {COPIES{~(sample & settle)}};
    end

    assign rst = copies;

    // Let the port handshake flops see the pin and its first sample, so that no ready or valid output is high after
    // an edge that samples the pin low or after the edge that follows it. The pipeline above acts from the second
    // edge, and a pulse of one cycle would otherwise leave the edge after it uncovered.
    assign port_reset = ~(rst_n & sample);

endmodule
