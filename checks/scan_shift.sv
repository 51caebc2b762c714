// Shifts a pseudo-random pattern through every scan chain of a netlist.
module scan_shift;

  localparam int CHAINS = 17;
  localparam int PATTERN_BITS = 128;
  localparam real PERIOD_NS = 40.0;

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         cand_ready;
  logic         cost_ready;
  logic         ref_valid;
  logic [127:0] ref_data;
  logic         ref_last;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  kosciuszko dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (pclk),
    .presetn    (1'b1),
    .cand_valid (1'b0),
    .cand_ready (cand_ready),
    .cand_data  (64'd0),
    .cand_word  (6'd0),
    .cand_last  (1'b0),
    .cost_valid (1'b0),
    .cost_ready (cost_ready),
    .cost_data  (64'd0),
    .ref_valid  (ref_valid),
    .ref_ready  (1'b0),
    .ref_data   (ref_data),
    .ref_last   (ref_last),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b0),
    .dec_data   (dec_data),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // Both shift clocks run in phase, as the shift mode defines them.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) pclk = ~pclk;

  // CHAIN LENGTHS
  int chain_count;
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int shortest = 1 << 30;

  // PATTERN
  // Each chain gets its own stream from a 32-bit LFSR, so that a chain one flop too long or
  // too short, or joined to another, misses about half of the compared bits.
  bit history [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int cycle;
    int failures;
    if (!$value$plusargs("chain_count=%d", chain_count)) $fatal(1, "no +chain_count");
    if (chain_count != CHAINS) $fatal(1, "netlist has %0d chains, the harness drives %0d", chain_count, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) $fatal(1, "no length of chain %0d", chain);
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), flag)) $fatal(1, "no polarity of chain %0d", chain);
      inverted[chain] = flag[0];
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      lfsr[chain] = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101);
    end

    // SHIFT
    // Inputs change and outputs are read at the falling edge, half a period from the capture.
    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          logic expected;
          expected = history[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) errors[chain]++;
        end
        history[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s chain %0d: %0d flops, %0d of %0d bits out after %0d shifts",
               errors[chain] == 0 ? "PASS" : "FAIL", chain, length[chain],
               compared[chain] - errors[chain], compared[chain], length[chain]);
      if (errors[chain] != 0) failures++;
    end
    if (failures != 0) $error("%0d of %0d chains failed to shift", failures, CHAINS);
    else $display("scan shift: %0d chains of %0d to %0d flops, each pattern out after exactly its length", CHAINS, shortest, longest);
    $finish;
  end

endmodule
