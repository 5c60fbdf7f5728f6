`timescale 1ns/1ps

// Clock gate enables after reset

module iqt_gate_enable_check (
    input wire clk,
    input wire enable,
    input wire test_enable
);

  string gate;
  bit register_gate;
  int edge_number;
  int unknown_edges;
  int first_unknown;
  bit opened_in_reset;

  // Name the gate, and tell the register gates from the SRAM gates by their prefix
  initial begin
    string scope;
    string name;
    int last;
    int previous;
    scope = $sformatf("%m");
    last = 0;
    previous = -1;
    for (int i = 0; i < scope.len(); i++) begin
      if (scope[i] == ".") begin
        previous = last;
        last = i;
      end
    end
    gate = scope.substr(0, last - 1);
    name = scope.substr(previous + 1, last - 1);
    register_gate = name.len() > 7 && name.substr(0, 6) == "u_gate_";
    first_unknown = -1;
    iqt_xcheck_tb.gates_watched++;
    if (register_gate) iqt_xcheck_tb.register_gates++;
  end

  // Sample the enables at every rising edge of the gate's clock once the registers hold their reset values
  always @(posedge clk) begin
    edge_number = iqt_xcheck_tb.reset_edge + 1;
    if (iqt_xcheck_tb.reset_edge > 0 && edge_number >= iqt_xcheck_tb.ENABLE_FIRST_EDGE) begin
      iqt_xcheck_tb.enable_edges++;
      if (iqt_xcheck_tb.mid_reset_seen) iqt_xcheck_tb.mid_enable_edges++;
      if ($isunknown({enable, test_enable})) begin
        unknown_edges++;
        iqt_xcheck_tb.unknown_enables++;
        if (iqt_xcheck_tb.mid_reset_seen) iqt_xcheck_tb.mid_unknown_enables++;
        if (unknown_edges == 1) begin
          first_unknown = edge_number;
          iqt_xcheck_tb.gates_unknown++;
        end
        if (iqt_xcheck_tb.unknown_enables <= 5) begin
          $display("xcheck: %s: enable %b test_enable %b at edge %0d from the first reset, %s", gate, enable, test_enable,
                   edge_number, iqt_xcheck_tb.phase_name());
        end
      end
    end

    // Note whether the gate opened while the internal reset was asserted
    if (!iqt_xcheck_tb.mid_reset_seen && iqt_xcheck_tb.dut.u_reset.rst[0] === 1'b1 && (enable | test_enable) === 1'b1
        && !opened_in_reset) begin
      opened_in_reset = 1'b1;
      if (register_gate) iqt_xcheck_tb.register_gates_opened++;
    end
  end

  final begin
    if (unknown_edges > 0) begin
      $display("xcheck: gate %s: enable unknown at %0d edges, first at edge %0d from reset", gate, unknown_edges, first_unknown);
    end
    if (register_gate && !opened_in_reset) begin
      $display("xcheck: note: register gate %s stayed closed through the first reset", gate);
    end
  end

endmodule

bind iqt_clock_gate iqt_gate_enable_check u_enable_check (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable)
);
