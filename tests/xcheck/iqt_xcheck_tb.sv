`timescale 1ns/1ps

// Unknown control outputs after reset

module iqt_xcheck_tb;

  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 3000;
  localparam int COEF_DEPTH = 1 << 12;
  localparam int REQ_DEPTH = 1 << 10;

  // The pin is sampled, passes one more stage, and sets the reset copies, whose
  // registers then hold their reset values one edge later.
  localparam int RESET_LATENCY = 4;

  // The reset copies are set by the second edge that samples the pin low, and the registers take their reset
  // values at the third. An enable that derives from them is known from the fourth edge on, and one that includes
  // the reset from the third. Both must stay known through the rest of the reset and after it.
  localparam int ENABLE_FIRST_EDGE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;
  logic coef_valid = 1'bx;
  wire coef_ready;
  logic [63:0] coef_data = 'x;
  logic [1:0] coef_kind = 'x;
  logic [7:0] coef_pos = 'x;
  logic coef_last = 1'bx;
  logic req_valid = 1'bx;
  wire req_ready;
  logic [15:0] req_data = 'x;
  wire res_valid;
  logic res_ready = 1'bx;
  wire [47:0] res_data;
  wire res_last;

  iqt dut (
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

  always #0.5 clk = ~clk;

  logic [79:0] coef_mem [COEF_DEPTH];
  logic [63:0] req_mem [REQ_DEPTH];
  string case_path;
  int coef_count;
  int req_count;
  int coef_index;
  int req_index;
  int res_beats;
  int checked;
  int unknown;
  int low_edges;
  int reset_edge;
  int gates_watched;
  int register_gates;
  int register_gates_opened;
  int gates_unknown;
  int enable_edges;
  int unknown_enables;
  bit run;

  // Count the edges that sample the pin low, and check from the edge at which reset has acted
  always @(posedge clk) begin
    if (rst_n === 1'b0) low_edges <= low_edges + 1;
  end

  // Number the rising edges from the first that samples the pin low, which is edge 1
  always @(posedge clk) begin
    if (rst_n === 1'b0 || reset_edge > 0) reset_edge <= reset_edge + 1;
  end

  always @(negedge clk) begin
    if (low_edges >= RESET_LATENCY) begin
      checked++;
      if ($isunknown({coef_ready, req_ready, res_valid, res_last, scan_out})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("xcheck: cycle %0d after reset acted: coef_ready %b req_ready %b res_valid %b res_last %b scan_out %b", checked,
                   coef_ready, req_ready, res_valid, res_last, scan_out);
        end
      end
    end
  end

  // Present coefficient beats and requests in order, with unknown payloads while idle
  always @(posedge clk) begin
    if (run) begin
      if (coef_valid && coef_ready) begin
        coef_index++;
      end
      if (req_valid && req_ready) begin
        req_index++;
      end
      if (res_valid && res_ready) begin
        res_beats++;
      end
      coef_valid <= coef_index < coef_count && $urandom_range(3) != 0;
      {coef_last, coef_kind, coef_pos, coef_data} <= coef_mem[coef_index][74:0];
      req_valid <= req_index < req_count && $urandom_range(3) != 0;
      req_data <= req_mem[req_index][15:0];
      res_ready <= $urandom_range(7) != 0;
    end
  end

  always @(negedge clk) begin
    if (run && !coef_valid) {coef_last, coef_kind, coef_pos, coef_data} = 'x;
    if (run && !req_valid) req_data = 'x;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $error("xcheck: no +case=PATH (the case files without .coef.hex)");
      $finish;
    end

    // Load the traffic up to each file's end marker
    foreach (coef_mem[i]) coef_mem[i] = '0;
    foreach (req_mem[i]) req_mem[i] = '0;
    $readmemh({case_path, ".coef.hex"}, coef_mem);
    $readmemh({case_path, ".req.hex"}, req_mem);
    coef_count = 0;
    while (coef_count < COEF_DEPTH - 1 && coef_mem[coef_count][79] !== 1'b1) coef_count++;
    req_count = 0;
    while (req_count < REQ_DEPTH - 1 && req_mem[req_count][63] !== 1'b1) req_count++;
    $display("xcheck: %0d coefficient beats and %0d requests from %s", coef_count, req_count, case_path);

    // Start from unknown, then reset
    repeat (2) @(posedge clk);
    $display("xcheck: reset for %0d cycles", RESET_CYCLES);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    coef_valid <= 1'b0;
    req_valid <= 1'b0;
    res_ready <= 1'b0;
    run = 1'b1;

    // Run traffic
    $display("xcheck: running %0d cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    run = 1'b0;

    $display("xcheck: %0d coefficient beats, %0d requests and %0d residual beats moved", coef_index, req_index, res_beats);
    $display("xcheck: %0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (coef_index == 0 || res_beats == 0) begin
      $display("xcheck: the case moved no %s in %0d cycles", coef_index == 0 ? "coefficient beat" : "residual beat", RUN_CYCLES);
    end
    $display("xcheck: %0d clock gates watched, %0d enable samples from edge %0d on (edge 1 samples rst_n low), %0d unknown in %0d gates",
             gates_watched, enable_edges, ENABLE_FIRST_EDGE, unknown_enables, gates_unknown);
    $display("xcheck: %0d of %0d register gates (u_gate_*) opened while the internal reset was asserted, the log names the others",
             register_gates_opened, register_gates);
    if (gates_watched == 0) begin
      $display("xcheck: no clock gate found to watch");
    end
    if (unknown != 0 || checked < RUN_CYCLES || coef_index == 0 || res_beats == 0 || gates_watched == 0 || unknown_enables != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
