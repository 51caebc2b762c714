// Head queue state at each fall of rst_n, to show that the core reset run reaches its stall and spill.
module head_queue_probe
  import bench_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] read_beat,
  input logic [5:0] spill_end,
  input logic       read_q,
  input logic       return_q,
  input logic [3:0] assigned,
  input logic       head_valid,
  input logic       take
);

  // The queue clears in the time step of the fall, so the probe keeps the state of the last
  // falling clock edge.
  int spilled_q = 0;        // spilled beats not yet read
  int reading_q = 0;        // reads in flight
  int queued_q = 0;         // slots full or reserved
  bit head_waits_q = 1'b0;  // head beat offered and not taken
  bit port_waits_q = 1'b0;  // beat offered at ref_valid and not taken
  bit stall_seen = 1'b0;
  bit spill_seen = 1'b0;

  always @(negedge clk) begin
    spilled_q <= int'(spill_end - read_beat);
    reading_q <= int'(read_q) + int'(return_q);
    queued_q <= int'(assigned);
    head_waits_q <= head_valid && !take;
    port_waits_q <= $root.kosciuszko_tb.ref_valid && !$root.kosciuszko_tb.ref_ready;
  end

  always @(negedge rst_n) begin
    int kind = $root.kosciuszko_tb.core_reset_case;
    if (kind != 0) begin
      $display("[%s] probe: rst_n fell %s: %0d spilled beats waiting, %0d reads in flight, %0d beats queued, head beat waiting %b, beat waiting at the port %b",
               now_us(), pick(kind == 1, "while ref_ready holds a beat", "during the read-back"), spilled_q, reading_q,
               queued_q, head_waits_q, port_waits_q);
      if (kind == 1) begin
        stall_seen = 1'b1;
        if (!port_waits_q) fail("probe: rst_n fell in the stall case with no beat waiting at the port");
      end else begin
        spill_seen = 1'b1;
        if (spilled_q + reading_q == 0) fail("probe: rst_n fell in the read-back case with no spilled beat waiting or being read");
      end
    end
  end

  final begin
    if (!stall_seen || !spill_seen)
      $display("BENCH FAIL: probe: the run reset the core %s the stall case and %s the read-back case",
               pick(stall_seen, "in", "never in"), pick(spill_seen, "in", "never in"));
  end

endmodule

bind head_queue head_queue_probe probe (.*);
