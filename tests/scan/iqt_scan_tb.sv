`timescale 1ns/1ps

// Scan shift test of a layout netlist

module iqt_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_LENGTH = 1 << 14;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire coef_ready;
  wire req_ready;
  wire res_valid;
  wire [47:0] res_data;
  wire res_last;

  iqt dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .coef_valid(1'b0),
    .coef_ready(coef_ready),
    .coef_data(64'd0),
    .coef_kind(2'd0),
    .coef_pos(8'd0),
    .coef_last(1'b0),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data(16'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .res_last(res_last)
  );

  // Shift clock of 10 ns
  always #5 clk = ~clk;

  int length [CHAINS];
  bit inversion [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int checked [CHAINS];
  int missed [CHAINS];
  int cycles;
  int errors;

  initial begin
    int max_length;
    logic [31:0] lfsr;

    // Read each chain's length and inversion
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversion%0d=%%d", chain), inversion[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable +length%0d and +inversion%0d", chain, chain);
        $finish;
      end
      if (length[chain] > max_length) max_length = length[chain];
    end
    cycles = max_length + EXTRA_BITS;

    // Make a different pseudo-random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hace1_0001 + 32'h9e37_79b9 * chain;
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end
    $display("scan_shift: shifting %0d bits into each of %0d chains", cycles, CHAINS);

    // Drive a bit on each falling edge, and check the output first
    // The bit driven at falling edge n - L is captured by the first flop at the
    // next rising edge, and reaches scan_out after L rising edges.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][n - length[chain]] ^ inversion[chain])) begin
            missed[chain]++;
            if (missed[chain] <= 3) begin
              $display("scan_shift: chain %0d bit %0d came out %b, expected %b", chain, n - length[chain],
                       scan_out[chain], pattern[chain][n - length[chain]] ^ inversion[chain]);
            end
          end
        end
        scan_in[chain] = pattern[chain][n];
      end
      if (n % 512 == 0) $display("scan_shift: cycle %0d", n);
    end

    // Report each chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (missed[chain] != 0 || checked[chain] < EXTRA_BITS) begin
        errors++;
        $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong: FAIL", chain, length[chain], checked[chain], missed[chain]);
      end else begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong: ok", chain, length[chain], checked[chain], missed[chain]);
      end
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL on %0d chains", errors);
    $finish;
  end

endmodule
