// Holds the control outputs known from the release of both resets on, with idle neighbours.
module x_after_reset;

  localparam real CLK_PERIOD_NS = 8.474;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 80.0;            // the specification's minimum length
  localparam int CYCLES = 600;

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         cand_ready;
  logic         cost_ready;
  logic         ref_valid;
  logic [127:0] ref_data;
  logic         ref_last;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic [16:0]  scan_out;

  kosciuszko dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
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
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // pclk starts off the core clock's phase, so that its edges fall between the core's.
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  logic [6:0] control;
  assign control = {cand_ready, cost_ready, ref_valid, ref_last, dec_valid, pready, pslverr};
  string names [7] = '{"cand_ready", "cost_ready", "ref_valid", "ref_last", "dec_valid", "pready", "pslverr"};

  bit released = 1'b0;
  int unknown = 0;
  int samples = 0;
  int clk_cycles = 0;

  // Every edge of either clock after the release is a sample.
  always @(clk or pclk) begin
    if (released) begin
      samples++;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if ($isunknown(control[6 - bit_index])) begin
          if (unknown < 10) $display("[%0t] %s is unknown", $time, names[bit_index]);
          unknown++;
        end
      end
    end
  end

  always @(posedge clk) if (released) clk_cycles++;

  // APB ACCESS
  // Driven at the falling edge of pclk, away from the edge at which the block samples.
  task automatic access(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    for (int wait_count = 0; pready !== 1'b1; wait_count++) begin
      if (wait_count == 50) $error("APB access to 0x%03h got no pready", address);
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // SEQUENCE
  // The resets start from the unknown state of power-up and are held together for their minimum length.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    repeat (CYCLES / 3) @(posedge clk);
    access(1'b1, 12'h00C, 32'd96);
    access(1'b0, 12'h01C, 32'd0);
    access(1'b0, 12'h7FC, 32'd0);
    while (clk_cycles < CYCLES) @(posedge clk);
    $display("x after reset: %0d unknown of %0d samples of 7 control outputs over %0d clk cycles", unknown, samples * 7, clk_cycles);
    if (unknown != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
