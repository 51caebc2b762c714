// Counts the cycles in which a word or cost of the CU in progress waits on a port that a merge holds.
module merge_hold_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       cand_valid,
  input logic       cand_ready,
  input logic       cost_valid,
  input logic       cost_ready,
  input logic       cand_skid_valid,
  input logic       cand_for_head,
  input logic       cand_take,
  input logic [2:0] cand_memory,
  input logic [7:0] copy_busy,
  input logic       merge_start,
  input logic       direct_close,
  input logic       merge_busy_q,
  input logic       cost_skid_valid,
  input logic       cost_take,
  input logic       cand_done_q,
  input logic [1:0] count_q,
  input logic [1:0] sets_ahead_q,
  input logic       port_done_q,
  input logic       set_sent,
  input logic [1:0] head_depth_q,
  input logic [2:0] head_x8_q,
  input logic [2:0] head_y8_q,
  input logic [1:0] cu_top,
  input logic       merge_settled,
  input logic       merge_done,
  input logic       fetch_valid,
  input logic       fetch_ready,
  input logic       fetch_done
);

  longint cycle = 0;
  longint word_held = 0;            // head word at the skid, its copy held by a merge
  longint word_held_at_start = 0;   // the same in the cycle of the cost that starts the merge
  longint cost_held = 0;            // head cost at the skid behind a running merge
  longint cost_behind_word = 0;     // head cost behind a head word that waits
  longint cost_waiting = 0;         // head cost at the skid and not taken, for any reason
  longint word_waiting = 0;         // head word at the skid and not taken, for any reason
  longint cand_stalled = 0;         // cand_valid with cand_ready low while a set is ahead
  longint cost_stalled = 0;         // cost_valid with cost_ready low after the last word
  longint first_words = 0;
  longint costs = 0;
  longint gap_minimum = 1 << 30;    // cycles from the end of a hold on a copy to the first word for it
  longint gap_under [4];            // first words within 1, 2, 4 and 8 cycles of a hold's end
  longint cost_gap_minimum = 1 << 30;
  longint last_hold [8];
  longint last_merge_busy = -(1 << 30);
  longint last_border = -(1 << 30);
  longint sets = 0;
  longint sets_in_border = 0;       // sets that left while a merge moved its border
  longint set_gap_minimum = 1 << 30; // cycles from the end of a border move to the next set's last beat
  int     merge_top = 0;
  string  closest = "none";
  bit     head_word_seen = 1'b0;
  bit     active = 1'b0;

  longint trace_from = -1;
  longint trace_to = -1;

  logic hold_now;

  assign hold_now = !(merge_start || direct_close);

  initial begin
    for (int memory = 0; memory < 8; memory++) last_hold[memory] = -(1 << 30);
    void'($value$plusargs("probe_trace_from=%d", trace_from));
    void'($value$plusargs("probe_trace_to=%d", trace_to));
  end

  // Cycle trace of the walk's side of a merge, for a window given by plusargs
  always @(posedge clk)
    if (cycle + 1 >= trace_from && cycle + 1 <= trace_to)
      $display("TRACE %0d cost_take %b merge_start %b direct_close %b merge_busy %b copy_busy %b settled %b done %b fetch %b%b fetch_done %b set_sent %b head %0d (%0d, %0d) count %0d sets_ahead %0d word %b take %b cand_valid %b cand_ready %b",
               cycle + 1, cost_take, merge_start, direct_close, merge_busy_q, copy_busy, merge_settled, merge_done,
               fetch_valid, fetch_ready, fetch_done, set_sent, head_depth_q, head_x8_q, head_y8_q, count_q,
               sets_ahead_q, cand_for_head, cand_take, cand_valid, cand_ready);

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      active = 1'b0;
      head_word_seen = 1'b0;
    end else begin
      // Judge nothing until the reset has acted.
      if (!active) active = 1'b1;
      else begin
        if (cand_for_head && copy_busy[cand_memory]) begin
          if (hold_now) word_held++;
          else word_held_at_start++;
        end
        if (cand_for_head && !cand_take) word_waiting++;
        if (cost_skid_valid && count_q != 2'd0 && (cand_done_q || !cand_for_head) && merge_busy_q) cost_held++;
        if (cost_skid_valid && count_q != 2'd0 && cand_for_head && !cand_done_q && !cand_take) cost_behind_word++;
        if (cost_skid_valid && count_q != 2'd0 && !cost_take) cost_waiting++;
        if (cand_valid && !cand_ready && sets_ahead_q != 2'd0 && !port_done_q) cand_stalled++;
        if (cost_valid && !cost_ready && port_done_q) cost_stalled++;

        // Closest approach of a CU's first word to the end of a hold on its copy
        if (cand_for_head && !head_word_seen) begin
          longint gap;
          first_words++;
          gap = cycle - last_hold[cand_memory];
          if (gap < gap_minimum) begin
            gap_minimum = gap;
            closest = $sformatf("cycle %0d, CU depth %0d at (%0d, %0d) in the CTU, copy %0d, last merge top depth %0d",
                                cycle, head_depth_q, head_x8_q, head_y8_q, cand_memory, merge_top);
          end
          if (gap <= 1) gap_under[0]++;
          if (gap <= 2) gap_under[1]++;
          if (gap <= 4) gap_under[2]++;
          if (gap <= 8) gap_under[3]++;
        end
        if (cost_take) begin
          longint gap;
          costs++;
          gap = cycle - last_merge_busy;
          if (gap < cost_gap_minimum) cost_gap_minimum = gap;
        end
      end
      if (cand_for_head) head_word_seen = 1'b1;
      if (cost_take) head_word_seen = 1'b0;
      for (int memory = 0; memory < 8; memory++)
        if (copy_busy[memory] && hold_now) last_hold[memory] = cycle;
      if (merge_busy_q) last_merge_busy = cycle;
      if (set_sent && active) begin
        sets++;
        if ($countones(copy_busy) > 1 && hold_now) sets_in_border++;
        else if (cycle - last_border < set_gap_minimum) set_gap_minimum = cycle - last_border;
      end
      if ($countones(copy_busy) > 1 && hold_now) last_border = cycle;
      if (merge_start) merge_top = cu_top;
    end
  end

  final begin
    $display("PROBE word_held %0d word_held_at_start %0d cost_held %0d cost_behind_word %0d", word_held,
             word_held_at_start, cost_held, cost_behind_word);
    $display("PROBE word_waiting %0d cost_waiting %0d cand_stalled %0d cost_stalled %0d", word_waiting, cost_waiting,
             cand_stalled, cost_stalled);
    $display("PROBE first_words %0d gap_minimum %0d within_1 %0d within_2 %0d within_4 %0d within_8 %0d", first_words,
             gap_minimum, gap_under[0], gap_under[1], gap_under[2], gap_under[3]);
    $display("PROBE costs %0d cost_gap_minimum %0d", costs, cost_gap_minimum);
    $display("PROBE sets %0d sets_in_border %0d set_gap_minimum %0d", sets, sets_in_border, set_gap_minimum);
    $display("PROBE closest %s", closest);
  end

endmodule

// Only the probe's own build compiles this file, since the bench may not reach inside the block.
bind qt_walk merge_hold_monitor u_merge_hold_monitor (.*);

// Engine and sink settings from plusargs, applied after the test has set its own
module merge_hold_knobs;
  int value;

  initial begin
    #1;
    if ($value$plusargs("probe_ref_stall=%d", value)) kosciuszko_tb.traffic.ref_stall_percent = value;
    if ($value$plusargs("probe_dec_stall=%d", value)) kosciuszko_tb.traffic.dec_stall_percent = value;
    if ($value$plusargs("probe_gap=%d", value)) kosciuszko_tb.traffic.gap_percent = value;
    if ($value$plusargs("probe_gap_longest=%d", value)) kosciuszko_tb.traffic.gap_longest = value;
    if ($value$plusargs("probe_overlap=%d", value)) kosciuszko_tb.traffic.overlap_percent = value;
    if ($value$plusargs("probe_pause=%d", value)) kosciuszko_tb.traffic.pause_percent = value;
    if ($value$plusargs("probe_words_ahead=%d", value)) kosciuszko_tb.traffic.words_ahead = value != 0;
    if ($value$plusargs("probe_eager=%d", value)) kosciuszko_tb.traffic.eager = value != 0;
    if ($value$plusargs("probe_ready_after_valid=%d", value)) kosciuszko_tb.traffic.ready_after_valid = value != 0;
  end
endmodule

bind kosciuszko_tb merge_hold_knobs u_merge_hold_knobs ();
