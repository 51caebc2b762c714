// Records the decision latency of every merge and root write-back while the top-level testbench runs.
module decision_latency;

  localparam int LIMIT = 7;

  kosciuszko_tb bench ();

  // Edges counted from the accepting edge of the last cost at the pins to the edge that writes
  // the first winner word of the chain's top: into the parent's split copy for a merge, into the
  // row above in the line buffer for the root's write-back.
  int since_cost = -1;
  int longest_merge = 0;
  int longest_root = 0;
  int merges = 0;
  int roots = 0;

  always @(posedge bench.clk) begin
    if (bench.dut.cost_valid && bench.dut.cost_ready)
      since_cost <= 1;
    else if (since_cost >= 0)
      since_cost <= since_cost + 1;

    if (bench.dut.u_xbar.rst_n && bench.dut.u_xbar.first_write && since_cost >= 0) begin
      if (bench.dut.u_xbar.writeback_q) begin
        roots++;
        if (since_cost + 1 > longest_root) longest_root = since_cost + 1;
      end else begin
        merges++;
        if (since_cost + 1 > longest_merge) longest_merge = since_cost + 1;
      end
    end
  end

  final begin
    $display("decision latency max %0d over %0d merges and %0d root write-backs (merges %0d, write-backs %0d)",
             longest_merge > longest_root ? longest_merge : longest_root, merges, roots, longest_merge, longest_root);
    if (merges == 0) $error("no merge was seen");
    if (roots == 0) $error("no root write-back was seen");
    if (longest_merge > LIMIT || longest_root > LIMIT)
      $error("decision latency of %0d edges, more than %0d",
             longest_merge > longest_root ? longest_merge : longest_root, LIMIT);
  end

endmodule
