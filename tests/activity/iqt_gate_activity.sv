`timescale 1ns/1ps

// Clock gate activity

module iqt_gate_activity (
    input wire clk,
    input wire enable
);

  string gate;
  longint edges;
  longint enabled;
  longint enabled_out_of_reset;

  // Name the gate by its instance path without the testbench's top
  initial begin
    string scope;
    int last;
    scope = $sformatf("%m");
    last = 0;
    for (int i = 0; i < scope.len(); i++) begin
      if (scope[i] == ".") last = i;
    end
    gate = scope.substr(0, last - 1);
  end

  // Count every rising edge, and those with the enable high, in and out of the internal reset
  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1) begin
      enabled++;
      if (iqt_tb.dut.u_reset.rst[0] === 1'b0) enabled_out_of_reset++;
    end
  end

  final begin
    $display("gate_activity: %s %0d %0d %0d", gate, enabled, enabled_out_of_reset, edges);
  end

endmodule

bind iqt_clock_gate iqt_gate_activity u_activity (
  .clk(clk),
  .enable(enable)
);
