`timescale 1ns/1ps

// Unknown control outputs after reset

module iqt_xcheck_tb;

  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 2000;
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

  // Points of the traffic at which rst_n falls again, in this order after the first reset
  localparam int ANSWER = 0;
  localparam int REQUEST = 1;
  localparam int COEFFICIENT = 2;
  localparam int HEADER = 3;
  localparam int CONFIGURATION = 4;
  localparam int POINTS = 5;

  // Resets in mid-traffic, two at each point
  localparam int PULSES_PER_POINT = 2;
  localparam int MID_RESETS = POINTS * PULSES_PER_POINT;
  localparam int RESETS = MID_RESETS + 1;

  // Coefficient stream kinds
  localparam logic [1:0] KIND_COEFFICIENTS = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_CONFIGURATION = 2'd2;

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
  int edge_count;
  int gates_watched;
  int register_gates;
  int register_gates_opened;
  int gates_unknown;
  int enable_edges;
  int unknown_enables;
  bit run;
  bit [31:0] traffic_state;
  int cycles_since_release;
  int configuration_end;

  // Reset 1 is the first, resets 2 to RESETS come in mid-traffic
  int reset_number;
  string reset_point [RESETS + 1];
  int reset_low_cycles [RESETS + 1];
  int reset_fall_edge [RESETS + 1];
  bit mid_reset_seen;
  int mid_checked;
  int mid_unknown;
  int mid_enable_edges;
  int mid_unknown_enables;

  // Transfers after each release
  int release_coef_beats [RESETS + 1];
  int release_requests [RESETS + 1];
  int release_res_beats [RESETS + 1];
  int first_coef_wait [RESETS + 1];
  int first_req_wait [RESETS + 1];

  // Ready and valid in the reset window, from the edge that first samples rst_n low to the second edge after it
  // is sampled high again
  logic [2:0] reset_history = 3'b111;
  int window_cycles [RESETS + 1];
  int window_faults [RESETS + 1];
  int window_total;

  // Port outputs in the cycles after the first release and after the latest one
  logic [51:0] ports_first [RUN_AFTER_MID_RESET];
  logic [51:0] ports_latest [RUN_AFTER_MID_RESET];
  int ports_recorded;
  int ports_compared [RESETS + 1];
  int ports_differ [RESETS + 1];
  int ports_differ_total;

  // Count the edges that sample the pin low, and check from the edge at which reset has acted
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n === 1'b0) low_edges <= low_edges + 1;
    reset_history <= {reset_history[1:0], rst_n !== 1'b0};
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

  // Require every ready and valid output low while the logic behind its port is in reset
  always @(negedge clk) begin
    if (reset_history != 3'b111) begin
      window_cycles[reset_number]++;
      if ({coef_ready, req_ready, res_valid} !== 3'b000) begin
        window_faults[reset_number]++;
        window_total++;
        if (window_total <= 12) begin
          $display("xcheck: reset %0d (%s): coef_ready %b req_ready %b res_valid %b after edge %0d from the fall of rst_n (rst_n of the last three edges %b)",
                   reset_number, reset_point[reset_number], coef_ready, req_ready, res_valid,
                   edge_count - reset_fall_edge[reset_number] + 1, reset_history);
        end
      end
    end
  end

  function automatic string phase_name();
    return mid_reset_seen ? $sformatf("after reset %0d, %s", reset_number, reset_point[reset_number]) : "after the first reset";
  endfunction

  // Draw the traffic from a generator of its own, restarted at each release, so that every reset sees the same traffic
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
        if (release_coef_beats[reset_number]++ == 0) first_coef_wait[reset_number] = cycles_since_release;
        if (coef_kind == KIND_CONFIGURATION && coef_last) configuration_end = cycles_since_release;
        coef_index++;
      end
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        if (release_requests[reset_number]++ == 0) first_req_wait[reset_number] = cycles_since_release;
        req_index++;
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        res_beats++;
        release_res_beats[reset_number]++;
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
  function automatic void record_ports();
    if (run && cycles_since_release >= 1 && cycles_since_release <= RUN_AFTER_MID_RESET) begin
      if (mid_reset_seen) begin
        ports_latest[cycles_since_release - 1] = {coef_ready, req_ready, res_valid, res_last, res_valid === 1'b0 ? 48'd0 : res_data};
      end else begin
        ports_first[cycles_since_release - 1] = {coef_ready, req_ready, res_valid, res_last, res_valid === 1'b0 ? 48'd0 : res_data};
      end
      ports_recorded = cycles_since_release;
    end
  endfunction

  always @(negedge clk) record_ports();

  // Compare the outputs since the latest release with those after the first, which saw the same traffic
  task automatic compare_release();
    ports_compared[reset_number] = ports_recorded;
    for (int i = 0; i < ports_recorded; i++) begin
      if (ports_latest[i] !== ports_first[i]) begin
        if (ports_differ_total == 0) begin
          $display("xcheck: cycle %0d after the release: after the first reset coef_ready %b req_ready %b res_valid %b res_last %b res_data %h",
                   i + 1, ports_first[i][51], ports_first[i][50], ports_first[i][49], ports_first[i][48], ports_first[i][47:0]);
          $display("xcheck: cycle %0d after the release: after reset %0d (%s) coef_ready %b req_ready %b res_valid %b res_last %b res_data %h",
                   i + 1, reset_number, reset_point[reset_number], ports_latest[i][51], ports_latest[i][50], ports_latest[i][49],
                   ports_latest[i][48], ports_latest[i][47:0]);
        end
        ports_differ[reset_number]++;
        ports_differ_total++;
      end
    end
  endtask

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
    configuration_end = -1;
    ports_recorded = 0;
    run = 1'b1;
  endtask

  // Tell whether the edge after this falling edge is the point's
  function automatic bit at_point(int point);
    bit passes_busy;
    bit beat_moves;

    // Wait for the reset window to close, so that a port opened too early cannot start the next reset inside it
    if (reset_history != 3'b111) return 1'b0;

    passes_busy = dut.column_busy === 1'b1 && dut.row_busy === 1'b1;
    beat_moves = coef_valid === 1'b1 && coef_ready === 1'b1;
    case (point)
      ANSWER: return passes_busy && res_valid === 1'b1 && res_last === 1'b0 && coef_index < coef_count && req_index < req_count;
      REQUEST: return passes_busy && req_ready === 1'b1 && req_index < req_count;
      COEFFICIENT: return passes_busy && beat_moves && coef_kind == KIND_COEFFICIENTS && coef_last === 1'b0;
      HEADER: return passes_busy && beat_moves && coef_kind == KIND_HEADER;
      CONFIGURATION: return configuration_end == cycles_since_release;
      default: return 1'b0;
    endcase
  endfunction

  function automatic string point_name(int point);
    case (point)
      ANSWER: return "both passes busy, an answer half sent";
      REQUEST: return "both passes busy, req_ready high and no request";
      COEFFICIENT: return "both passes busy, a coefficient beat inside a TU moving";
      HEADER: return "both passes busy, a TU header moving";
      CONFIGURATION: return "the edge after a configuration packet";
      default: return "none";
    endcase
  endfunction

  // Assert rst_n at a point of the traffic with a beat and a request waiting, and hold every other input unknown while it is low
  task automatic reset_at(int point, int low_cycles);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!at_point(point) && waited < RUN_CYCLES);
    if (!at_point(point)) begin
      $display("xcheck: no edge with %s in %0d cycles, no reset there", point_name(point), waited);
      return;
    end
    record_ports();
    if (mid_reset_seen) compare_release();
    run = 1'b0;
    reset_number++;
    reset_point[reset_number] = point_name(point);
    reset_low_cycles[reset_number] = low_cycles;
    reset_fall_edge[reset_number] = edge_count + 1;
    $display("xcheck: reset %0d: rst_n low for %0d cycle%s at edge %0d after the release, %s, at coefficient beat %0d and request %0d",
             reset_number, low_cycles, low_cycles == 1 ? "" : "s", cycles_since_release + 1, reset_point[reset_number], coef_index, req_index);
    rst_n = 1'b0;
    present_waiting(coef_index, req_index);

    // Withdraw the request as rst_n falls, so that only the port reset can lower req_ready at that edge
    if (point == REQUEST) begin
      req_valid = 1'b0;
      req_data = 'x;
    end
    @(posedge clk);
    mid_reset_seen = 1'b1;
    @(negedge clk);
    {coef_valid, coef_last, coef_kind, coef_pos, coef_data} = 'x;
    {req_valid, req_data} = 'x;
    res_ready = 1'bx;
    repeat (reset_low_cycles[reset_number] - 1) @(negedge clk);
    end_reset();
  endtask

  initial begin
    int points_missed;
    int release_faults;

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
    $display("xcheck: reset 1: rst_n low for %0d cycles from the unknown start", RESET_CYCLES);
    reset_number = 1;
    reset_point[1] = "from the unknown start";
    reset_low_cycles[1] = RESET_CYCLES;
    reset_fall_edge[1] = edge_count + 1;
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

    // Reset at each point in turn, each time running the case again from its start.
    // A pulse of one cycle is sampled low by one edge only, and the ports must still stay closed for two more.
    for (int point = 0; point < POINTS; point++) begin
      reset_at(point, 1);
      reset_at(point, $urandom_range(2, 6));
    end
    $display("xcheck: running %0d cycles after the last reset", RUN_AFTER_MID_RESET);
    repeat (RUN_AFTER_MID_RESET + 1) @(posedge clk);
    run = 1'b0;
    compare_release();

    // Report each reset
    points_missed = RESETS - reset_number;
    release_faults = 0;
    for (int r = 2; r <= reset_number; r++) begin
      $display("xcheck: reset %0d (%s, %0d low): %0d window cycles, %0d with a ready or valid high; then %0d beats, %0d requests, %0d residual beats, first beat and request at edges %0d and %0d; %0d of %0d cycles differ from the first release",
               r, reset_point[r], reset_low_cycles[r], window_cycles[r], window_faults[r], release_coef_beats[r], release_requests[r], release_res_beats[r],
               first_coef_wait[r], first_req_wait[r], ports_differ[r], ports_compared[r]);
      if (release_coef_beats[r] == 0 || release_requests[r] == 0 || window_cycles[r] < reset_low_cycles[r] + 2) release_faults++;
    end
    if (release_res_beats[reset_number] == 0) release_faults++;
    $display("xcheck: reset 1 (%s): %0d window cycles, %0d with a ready or valid high; first beat and request at edges %0d and %0d",
             reset_point[1], window_cycles[1], window_faults[1], first_coef_wait[1], first_req_wait[1]);
    $display("xcheck: %0d of %0d resets in mid-traffic made, %0d cycles with a ready or valid high in a reset window, %0d cycles differ after a release",
             reset_number - 1, MID_RESETS, window_total, ports_differ_total);
    $display("xcheck: %0d cycles checked, %0d with an unknown control output (%0d and %0d since the first reset in mid-traffic)",
             checked, unknown, mid_checked, mid_unknown);
    $display("xcheck: %0d clock gates watched, %0d enable samples from edge %0d on (edge 1 samples rst_n low), %0d unknown in %0d gates",
             gates_watched, enable_edges, ENABLE_FIRST_EDGE, unknown_enables, gates_unknown);
    $display("xcheck: %0d enable samples from the first reset in mid-traffic on, %0d unknown", mid_enable_edges, mid_unknown_enables);
    $display("xcheck: %0d of %0d register gates (u_gate_*) opened while the first reset was asserted, the log names the others",
             register_gates_opened, register_gates);
    if (gates_watched == 0) begin
      $display("xcheck: no clock gate found to watch");
    end
    if (unknown != 0 || checked < RUN_CYCLES + RUN_AFTER_MID_RESET || coef_index == 0 || res_beats == 0 || gates_watched == 0
        || unknown_enables != 0 || points_missed != 0 || release_faults != 0 || window_total != 0 || window_cycles[1] == 0
        || ports_differ_total != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
