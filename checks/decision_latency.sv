// Records the decision latency of every merge while the top-level testbench runs.
module decision_latency;

  localparam int LIMIT = 7;

  kosciuszko_tb bench ();

  // Counted as the merge's own assertion counts it, in edges from the accepting edge of the
  // last cost to the first write into the parent's split copy. The root's write-back is no merge.
  int longest = 0;
  int merges = 0;

  always @(posedge bench.clk) begin
    if (bench.dut.u_xbar.rst_n && bench.dut.u_xbar.first_write) begin
      merges++;
      if (int'(bench.dut.u_xbar.latency_q) + 1 > longest) longest = int'(bench.dut.u_xbar.latency_q) + 1;
    end
  end

  final begin
    $display("decision latency max %0d over %0d merges", longest, merges);
    if (merges == 0) $error("no merge was seen");
    if (longest > LIMIT) $error("decision latency of %0d edges, more than %0d", longest, LIMIT);
  end

endmodule
