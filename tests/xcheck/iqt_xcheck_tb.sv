`timescale 1ns/1ps

// Unknown control outputs after reset

module iqt_xcheck_tb;

  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 3000;
  localparam int RUN_AFTER_MID_RESET = 2000;
  localparam int TRAFFIC_SEED = 32'h2545f491;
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
  bit [31:0] traffic_state;
  int cycles_since_release;

  // Counts from the reset in mid-traffic on
  bit mid_reset_seen;
  int mid_reset_cycles;
  int mid_checked;
  int mid_unknown;
  int mid_enable_edges;
  int mid_unknown_enables;
  int mid_coef_beats;
  int mid_requests;
  int mid_res_beats;
  int first_coef_wait;
  int first_req_wait;

  // Port outputs in the cycles after each reset
  logic [51:0] ports_first [RUN_AFTER_MID_RESET];
  logic [51:0] ports_mid [RUN_AFTER_MID_RESET];
  int ports_differ;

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
      if (mid_reset_seen) mid_checked++;
      if ($isunknown({coef_ready, req_ready, res_valid, res_last, scan_out})) begin
        unknown++;
        if (mid_reset_seen) mid_unknown++;
        if (unknown <= 5) begin
          $display("xcheck: cycle %0d after reset acted (%s): coef_ready %b req_ready %b res_valid %b res_last %b scan_out %b", checked,
                   phase_name(), coef_ready, req_ready, res_valid, res_last, scan_out);
        end
      end
    end
  end

  function automatic string phase_name();
    return mid_reset_seen ? "after the reset in mid-traffic" : "after the first reset";
  endfunction

  // Draw the traffic from a generator of its own, restarted at each release, so that both resets see the same traffic
  function automatic bit chance(int one_in);
    traffic_state ^= traffic_state << 13;
    traffic_state ^= traffic_state >> 17;
    traffic_state ^= traffic_state << 5;
    return traffic_state % one_in == 0;
  endfunction

  // Present coefficient beats and requests in order, each held until it moves, with unknown payloads while idle
  always @(posedge clk) begin
    if (run) begin
      cycles_since_release++;
      if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
        if (mid_reset_seen && mid_coef_beats++ == 0) first_coef_wait = cycles_since_release;
        coef_index++;
      end
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        if (mid_reset_seen && mid_requests++ == 0) first_req_wait = cycles_since_release;
        req_index++;
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        res_beats++;
        if (mid_reset_seen) mid_res_beats++;
      end
      if (coef_valid !== 1'b1 || coef_ready === 1'b1) begin
        coef_valid <= coef_index < coef_count && !chance(4);
        {coef_last, coef_kind, coef_pos, coef_data} <= coef_mem[coef_index][74:0];
      end
      if (req_valid !== 1'b1 || req_ready === 1'b1) begin
        req_valid <= req_index < req_count && !chance(4);
        req_data <= req_mem[req_index][15:0];
      end
      res_ready <= !chance(8);
    end
  end

  always @(negedge clk) begin
    if (run && !coef_valid) {coef_last, coef_kind, coef_pos, coef_data} = 'x;
    if (run && !req_valid) req_data = 'x;
  end

  // Keep the outputs of the cycles after each release, the residual word only with its valid
  always @(negedge clk) begin
    if (run && cycles_since_release >= 1 && cycles_since_release <= RUN_AFTER_MID_RESET) begin
      if (mid_reset_seen) begin
        ports_mid[cycles_since_release - 1] = {coef_ready, req_ready, res_valid, res_last, res_valid === 1'b0 ? 48'd0 : res_data};
      end else begin
        ports_first[cycles_since_release - 1] = {coef_ready, req_ready, res_valid, res_last, res_valid === 1'b0 ? 48'd0 : res_data};
      end
    end
  end

  // Present a beat and a request, valid and steady, for the next rising edge
  task automatic present_waiting(int coef_at, int req_at);
    coef_valid = 1'b1;
    {coef_last, coef_kind, coef_pos, coef_data} = coef_mem[coef_at][74:0];
    req_valid = 1'b1;
    req_data = req_mem[req_at][15:0];
  endtask

  // Raise rst_n and present the case's first beat and request in the first cycle after the reset
  task automatic end_reset();
    rst_n = 1'b1;
    coef_index = 0;
    req_index = 0;
    present_waiting(0, 0);
    res_ready = 1'b1;
    traffic_state = TRAFFIC_SEED;
    cycles_since_release = 0;
    run = 1'b1;
  endtask

  // Assert rst_n in mid-traffic with a beat and a request waiting, and hold every other input unknown while it is low
  task automatic mid_reset();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(dut.column_busy === 1'b1 && dut.row_busy === 1'b1 && res_valid === 1'b1 && res_last === 1'b0
                 && coef_index < coef_count && req_index < req_count) && waited < RUN_CYCLES);
    if (!(dut.column_busy === 1'b1 && dut.row_busy === 1'b1 && res_valid === 1'b1)) begin
      $display("xcheck: no cycle with both passes busy and an answer half sent in %0d cycles, no reset in mid-traffic", waited);
      return;
    end
    run = 1'b0;
    mid_reset_cycles = $urandom_range(2, 6);
    $display("xcheck: rst_n low for %0d cycles in mid-traffic, at coefficient beat %0d and request %0d, both passes busy, %0d residual beats moved",
             mid_reset_cycles, coef_index, req_index, res_beats);
    rst_n = 1'b0;
    present_waiting(coef_index, req_index);
    @(posedge clk);
    mid_reset_seen = 1'b1;
    @(negedge clk);
    {coef_valid, coef_last, coef_kind, coef_pos, coef_data} = 'x;
    {req_valid, req_data} = 'x;
    res_ready = 1'bx;
    repeat (mid_reset_cycles - 1) @(negedge clk);
    end_reset();
  endtask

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
    @(negedge clk);
    $display("xcheck: reset for %0d cycles", RESET_CYCLES);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    end_reset();

    // Run traffic
    $display("xcheck: running %0d cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("xcheck: %0d coefficient beats, %0d requests and %0d residual beats moved", coef_index, req_index, res_beats);
    if (coef_index == 0 || res_beats == 0) begin
      $display("xcheck: the case moved no %s in %0d cycles", coef_index == 0 ? "coefficient beat" : "residual beat", RUN_CYCLES);
    end

    // Reset with TUs in both passes and an answer half sent, then run the case again from its start
    mid_reset();
    $display("xcheck: running %0d cycles after the reset in mid-traffic", RUN_AFTER_MID_RESET);
    repeat (RUN_AFTER_MID_RESET + 1) @(posedge clk);
    run = 1'b0;

    // Compare the outputs after both resets, which saw the same traffic
    for (int i = 0; i < RUN_AFTER_MID_RESET; i++) begin
      if (ports_mid[i] !== ports_first[i]) begin
        if (ports_differ == 0) begin
          $display("xcheck: cycle %0d after the release: after the first reset coef_ready %b req_ready %b res_valid %b res_last %b res_data %h",
                   i + 1, ports_first[i][51], ports_first[i][50], ports_first[i][49], ports_first[i][48], ports_first[i][47:0]);
          $display("xcheck: cycle %0d after the release: after the reset in mid-traffic coef_ready %b req_ready %b res_valid %b res_last %b res_data %h",
                   i + 1, ports_mid[i][51], ports_mid[i][50], ports_mid[i][49], ports_mid[i][48], ports_mid[i][47:0]);
        end
        ports_differ++;
      end
    end

    $display("xcheck: %0d coefficient beats, %0d requests and %0d residual beats moved after the reset in mid-traffic",
             mid_coef_beats, mid_requests, mid_res_beats);
    if (mid_coef_beats > 0 && mid_requests > 0) begin
      $display("xcheck: the beat and the request presented in the first cycle after it moved at edges %0d and %0d after the release",
               first_coef_wait, first_req_wait);
    end
    $display("xcheck: %0d of the first %0d cycles after the release differ at the outputs between the two resets",
             ports_differ, RUN_AFTER_MID_RESET);
    $display("xcheck: %0d cycles checked, %0d with an unknown control output (%0d and %0d since the reset in mid-traffic)",
             checked, unknown, mid_checked, mid_unknown);
    $display("xcheck: %0d clock gates watched, %0d enable samples from edge %0d on (edge 1 samples rst_n low), %0d unknown in %0d gates",
             gates_watched, enable_edges, ENABLE_FIRST_EDGE, unknown_enables, gates_unknown);
    $display("xcheck: %0d enable samples from the reset in mid-traffic on, %0d unknown", mid_enable_edges, mid_unknown_enables);
    $display("xcheck: %0d of %0d register gates (u_gate_*) opened while the first reset was asserted, the log names the others",
             register_gates_opened, register_gates);
    if (gates_watched == 0) begin
      $display("xcheck: no clock gate found to watch");
    end
    if (unknown != 0 || checked < RUN_CYCLES + RUN_AFTER_MID_RESET || coef_index == 0 || res_beats == 0 || gates_watched == 0
        || unknown_enables != 0 || !mid_reset_seen || mid_coef_beats == 0 || mid_requests == 0 || mid_res_beats == 0
        || ports_differ != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
