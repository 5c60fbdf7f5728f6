`timescale 1ns/1ps

// Port transfers of the testbench, cycle by cycle

module iqt_cycle_trace;

  string path;
  int trace;
  int lines;

  // Open the trace
  initial begin
    if (!$value$plusargs("trace=%s", path)) begin
      $error("cycle_trace: no +trace=FILE");
      $finish;
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $error("cycle_trace: cannot write %s", path);
      $finish;
    end
    $display("cycle_trace: writing %s", path);
  end

  // Write the ports once a cycle, between the edges, when the testbench and the design have both settled.
  // The line carries the number that the testbench gives the next rising edge, at which the transfers happen.
  always @(negedge iqt_tb.clk) begin
    lines++;
    $fwrite(trace, "%0d rst_n %b coef %b%b", iqt_tb.cycle + 1, iqt_tb.rst_n, iqt_tb.coef_valid, iqt_tb.coef_ready);
    if (iqt_tb.coef_valid === 1'b1 && iqt_tb.coef_ready === 1'b1) begin
      $fwrite(trace, " %h %h %b %h", iqt_tb.coef_kind, iqt_tb.coef_pos, iqt_tb.coef_last, iqt_tb.coef_data);
    end
    $fwrite(trace, " req %b%b", iqt_tb.req_valid, iqt_tb.req_ready);
    if (iqt_tb.req_valid === 1'b1 && iqt_tb.req_ready === 1'b1) begin
      $fwrite(trace, " %h", iqt_tb.req_data);
    end
    $fwrite(trace, " res %b%b", iqt_tb.res_valid, iqt_tb.res_ready);
    if (iqt_tb.res_valid !== 1'b0) begin
      $fwrite(trace, " %b %h", iqt_tb.res_last, iqt_tb.res_data);
    end
    $fwrite(trace, " scan %h\n", iqt_tb.scan_out);
  end

  final begin
    $display("cycle_trace: %0d cycles written", lines);
    if (trace != 0) $fclose(trace);
  end

endmodule
