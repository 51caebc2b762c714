// Proves on the low-cost derivative that the north port closes no set that the walk has not requested.

// The assembler with its head queue and the north skid buffer, with every input free. The
// set-buffer SRAMs are left out, so their read data is a free input, which only adds behaviour.
// The property is the one assumption of cost_ready_proof, as set_order_proof states it for
// stepping C.
module set_order_proof_lc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fetch_valid,
  input  logic [1:0]   fetch_depth,
  input  logic [2:0]   fetch_x8,
  input  logic [2:0]   fetch_y8,
  input  logic [4:0]   fetch_ctu_column,
  input  logic [4:0]   fetch_ctu_row,
  input  logic [7:0]   fetch_width8,
  input  logic [7:0]   fetch_height8,
  input  logic         fetch_picture_start,
  input  logic [2:0]   fetch_split_select,
  input  logic [575:0] start_state,
  input  logic [3:0]   state_words,
  input  logic         state_started,
  input  logic         rd_ready,
  input  logic         rd_data_valid,
  input  logic [63:0]  rd_data,
  input  logic [127:0] setbuf_read_data,
  input  logic         ref_ready
);

  logic         fetch_ready;
  logic         set_valid;
  logic         set_ready;
  logic [127:0] set_data;
  logic         set_last;
  logic         ref_valid;
  logic [127:0] ref_data;
  logic         ref_last;

  ref_assembler #(.REF_SETS(1)) u_ref (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_depth         (fetch_depth),
    .fetch_x8            (fetch_x8),
    .fetch_y8            (fetch_y8),
    .fetch_ctu_column    (fetch_ctu_column),
    .fetch_ctu_row       (fetch_ctu_row),
    .fetch_width8        (fetch_width8),
    .fetch_height8       (fetch_height8),
    .fetch_picture_start (fetch_picture_start),
    .fetch_split_select  (fetch_split_select),
    .start_state         (start_state),
    .state_words         (state_words),
    .state_started       (state_started),
    .fetch_done          (),
    .rd_valid            (),
    .rd_ready            (rd_ready),
    .rd_memory           (),
    .rd_address          (),
    .rd_data_valid       (rd_data_valid),
    .rd_data             (rd_data),
    .ref_valid           (set_valid),
    .ref_ready           (set_ready),
    .ref_data            (set_data),
    .ref_last            (set_last),
    .set_sent            (),
    .setbuf_enable       (),
    .setbuf_write        (),
    .setbuf_address      (),
    .setbuf_write_data   (),
    .setbuf_read_data    (setbuf_read_data)
  );

  skid_buffer #(.WIDTH(129)) u_ref_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (set_valid),
    .in_ready  (set_ready),
    .in_data   ({set_last, set_data}),
    .out_valid (ref_valid),
    .out_ready (ref_ready),
    .out_data  ({ref_last, ref_data})
  );

  // SETS REQUESTED AND NOT YET SENT NORTH
  logic       set_sent;
  logic       fetch_accept;
  logic [2:0] pending_q;

  assign set_sent = ref_valid && ref_ready && ref_last;
  assign fetch_accept = fetch_valid && fetch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_q + 3'(fetch_accept) - 3'(set_sent);
    end
  end

  // RESET FIRST
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // PROPERTY
  // This is the assumption of cost_ready_proof, on the same counter.
  always_comb begin
    if (rst_n) begin
      sent_after_request: assert (!set_sent || pending_q != 3'd0);
    end
  end

  // COUNTS OF THE REQUESTED SET
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] STATE = 3'd1;
  localparam logic [2:0] GROUP = 3'd2;
  localparam logic [2:0] LEAD = 3'd3;
  localparam logic [2:0] TRAIL = 3'd4;
  localparam logic [2:0] FLUSH = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;

  function automatic logic [4:0] unit_beat(input logic [1:0] plane_id, input logic [5:0] unit_id, input logic [4:0] twice);
    if (plane_id == 2'd0) begin
      return unit_id[5:1];
    end else if (plane_id == 2'd3) begin
      return {1'b0, unit_id[5:2]};
    end else begin
      return {1'b0, 4'((unit_id + {5'd0, unit_id > {1'b0, twice}}) >> 2)};
    end
  endfunction

  logic       requested_q;       // a set has been requested since reset
  logic [5:0] walker_commits_q;  // commit items issued by the walker for the set
  logic [5:0] commits_q;         // beats committed into the head queue or the SRAMs for the set

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested_q <= 1'b0;
      walker_commits_q <= '0;
      commits_q <= '0;
    end else if (u_ref.accept) begin
      requested_q <= 1'b1;
      walker_commits_q <= '0;
      commits_q <= '0;
    end else begin
      walker_commits_q <= walker_commits_q + 6'(u_ref.walker_advance && u_ref.walker_emit && u_ref.item.commit);
      commits_q <= commits_q + 6'(u_ref.commit_now);
    end
  end

  logic [2:0] phase;
  logic [1:0] plane;
  logic       busy;
  logic [6:0] units;
  logic [6:0] plane_last;
  logic [6:0] planes_done;       // beats of the planes that the walker has finished
  logic [6:0] plane_done;        // beats of the current plane already issued
  logic [6:0] set_beats;         // commits that the walker issues for one set
  logic [6:0] commits_in_flight;
  logic [2:0] lasts_in_flight;
  logic [6:0] beats_taken;       // beats of the streaming set taken from the head queue
  logic [6:0] beats_held;        // beats in the queue, on their way back to it, or in the SRAMs
  logic [1:0] lasts_in_skid;

  assign phase = u_ref.phase;
  assign plane = u_ref.plane;
  assign busy = u_ref.buffer_busy[0];
  assign units = 7'(u_ref.units);
  assign plane_last = plane == 2'd0 ? 2 * units : units;
  assign set_beats = 5 * units + 7'd4;

  always_comb begin
    case (plane)
      2'd0: planes_done = 7'd0;
      2'd1: planes_done = 2 * units + 7'd1;
      2'd2: planes_done = 3 * units + 7'd2;
      default: planes_done = 4 * units + 7'd3;
    endcase
    case (phase)
      GROUP: plane_done = u_ref.lead_pending ? 7'd0 : 7'(u_ref.group_beat);
      FLUSH: plane_done = 7'(u_ref.first_beat);
      default: plane_done = 7'(u_ref.fill_beat);
    endcase
  end

  assign commits_in_flight = 7'(u_ref.issue_valid && u_ref.issue_item.commit)
                           + 7'(u_ref.stage_valid[0] && u_ref.stage_item[0].commit)
                           + 7'(u_ref.stage_valid[1] && u_ref.stage_item[1].commit)
                           + 7'(u_ref.stage_valid[2] && u_ref.stage_item[2].commit);
  assign lasts_in_flight = 3'(u_ref.issue_valid && u_ref.issue_item.last)
                         + 3'(u_ref.stage_valid[0] && u_ref.stage_item[0].last)
                         + 3'(u_ref.stage_valid[1] && u_ref.stage_item[1].last)
                         + 3'(u_ref.stage_valid[2] && u_ref.stage_item[2].last);

  // Beat 0 is the header from the queue, beats 1 to 4 the contexts from the start state.
  assign beats_taken = u_ref.stream_beat == 6'd0 ? 7'd0
                     : u_ref.stream_beat <= 6'd5 ? 7'd1
                     : 7'(u_ref.stream_beat) - 7'd4;
  assign lasts_in_skid = 2'(u_ref_skid.out_valid_q && u_ref_skid.out_data_q[128])
                       + 2'(u_ref_skid.skid_valid_q && u_ref_skid.skid_data_q[128]);

  // HEAD QUEUE
  // A slot between head and tail is full, or reserved by a read on its way back from the SRAMs.
  // Beats that spilled and have no slot yet run from read_beat to spill_end.
  logic [2:0] head;
  logic [3:0] assigned;
  logic       read_q;
  logic [2:0] read_slot;
  logic       return_q;
  logic [2:0] return_slot;
  logic       spilled;
  logic [6:0] spilled_beats;

  assign head = u_ref.u_queue.head;
  assign assigned = u_ref.u_queue.assigned;
  assign read_q = u_ref.u_queue.read_q;
  assign read_slot = u_ref.u_queue.read_slot_q;
  assign return_q = u_ref.u_queue.return_q;
  assign return_slot = u_ref.u_queue.return_slot_q;
  assign spilled = u_ref.u_queue.spilled;
  assign spilled_beats = 7'(6'(u_ref.u_queue.spill_end - u_ref.u_queue.read_beat));
  assign beats_held = 7'(assigned) + spilled_beats;

  always_comb begin
    if (rst_n) begin
      queue_bounded: assert (assigned <= 4'd8 && assigned[2:0] == u_ref.u_queue.tail - head);
      returns_apart: assert (!read_q || !return_q || read_slot != return_slot);
      spill_behind_commits: assert (!spilled || (u_ref.u_queue.spill_end == u_ref.commit_beat
                                                 && u_ref.u_queue.read_beat < u_ref.u_queue.spill_end));
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_queue_slot
    logic in_window;
    logic reserved;

    assign in_window = {1'b0, 3'(3'(slot) - head)} < assigned;
    assign reserved = (read_q && read_slot == 3'(slot)) || (return_q && return_slot == 3'(slot));

    always_comb begin
      if (rst_n) begin
        slot_in_window: assert (in_window == (u_ref.u_queue.slot_full[slot] || reserved));
        slot_reserved_empty: assert (!reserved || !u_ref.u_queue.slot_full[slot]);
      end
    end
  end

  // STRENGTHENING INVARIANTS
  // The walker issues exactly one commit for each beat of the set and marks the last one, and
  // the stream closes the set only after its last beat was committed. Every committed beat is
  // then sent, in the queue or held for it, so the queue is empty once the set is sent, and with
  // nothing left to commit no set can stream without a request.
  always_comb begin
    if (rst_n) begin
      phase_known: assert (phase != 3'd7);
      fresh_after_reset: assert (requested_q || (phase == IDLE && !busy));
      quiet_when_free: assert (busy || (phase == IDLE && !u_ref.header_pending && !u_ref.issue_valid
                                        && u_ref.stage_valid == 3'd0 && u_ref.stream_beat == 6'd0
                                        && u_ref.commit_beat == 6'd0 && beats_held == 7'd0));
      commit_beat_counts: assert (!busy || u_ref.commit_beat == commits_q);
      pending_balance: assert (4'(pending_q) == 4'(busy) + 4'(lasts_in_skid));
      skid_behind_output: assert (!u_ref_skid.skid_valid_q || u_ref_skid.out_valid_q);
      skid_ready_when_free: assert (!u_ref_skid.in_ready_q || !u_ref_skid.skid_valid_q);
      if (requested_q) begin
        request_held: assert (u_ref.units == 4'd8 >> u_ref.depth && u_ref.buffer_depth[0] == u_ref.depth
                              && u_ref.last_before == u_ref.last_unit - 6'd1);
        unit_run: assert (u_ref.nothing
                          || (u_ref.first_unit <= 6'(units) && u_ref.last_unit == 6'(2 * units - 1))
                          || (u_ref.first_unit <= 6'(units) && u_ref.last_unit >= 6'(3 * units)
                              && u_ref.last_unit <= 6'(4 * units))
                          || (u_ref.first_unit == 6'(2 * units + 1) && u_ref.last_unit >= 6'(3 * units)
                              && u_ref.last_unit <= 6'(4 * units)));
        commits_written: assert (7'(commits_q) + commits_in_flight <= 7'(!u_ref.header_pending) + 7'(walker_commits_q));
        commits_issued: assert (commits_in_flight <= 7'(walker_commits_q));
        last_commits: assert ((!u_ref.issue_valid || !u_ref.issue_item.last || u_ref.issue_item.commit)
                              && (!u_ref.stage_valid[0] || !u_ref.stage_item[0].last || u_ref.stage_item[0].commit)
                              && (!u_ref.stage_valid[1] || !u_ref.stage_item[1].last || u_ref.stage_item[1].commit)
                              && (!u_ref.stage_valid[2] || !u_ref.stage_item[2].last || u_ref.stage_item[2].commit));
        one_last: assert (lasts_in_flight <= 3'd1);
        drain_until_last: assert ((phase == DRAIN) == (lasts_in_flight == 3'd1));
        stream_counts: assert (!busy || (beats_taken + beats_held == 7'(commits_q)
                                         && 7'(u_ref.stream_beat) <= 7'(u_ref.set_last)));
      end
      if (phase == IDLE || phase == STATE) begin
        nothing_in_flight: assert (!u_ref.issue_valid && u_ref.stage_valid == 3'd0);
      end
      if (phase == STATE) begin
        none_issued: assert (walker_commits_q == 6'd0);
      end
      if ((phase == IDLE && requested_q) || phase == DRAIN) begin
        all_issued: assert (7'(walker_commits_q) == set_beats);
      end
      if (phase == GROUP || phase == LEAD || phase == TRAIL || phase == FLUSH) begin
        issued_so_far: assert (7'(walker_commits_q) == planes_done + plane_done);
        corner_passed: assert (phase == TRAIL || u_ref.past_corner == (u_ref.unit > 6'(2 * units)));
        lead_in_group: assert (phase == GROUP || !u_ref.lead_pending);
        modes_unheld: assert (plane != 2'd3 || (!u_ref.lead_pending && !u_ref.flush_pending && phase != FLUSH));
        nothing_trails: assert (!u_ref.nothing || phase == TRAIL);
      end
      if (phase == GROUP) begin
        group_in_run: assert (u_ref.first_unit <= u_ref.unit && u_ref.unit <= u_ref.last_unit
                              && (!u_ref.lead_pending || (u_ref.unit == u_ref.first_unit && u_ref.first_beat != 5'd0)));
      end
      if (phase == LEAD) begin
        lead_before_first: assert (7'(u_ref.fill_beat) < 7'(u_ref.first_beat));
      end
      if (phase == LEAD && !u_ref.flush_pending) begin
        lead_unheld: assert (u_ref.first_unit <= u_ref.unit && u_ref.unit <= u_ref.last_unit
                             && u_ref.group_beat == u_ref.first_beat);
      end
      if ((phase == LEAD && u_ref.flush_pending) || phase == FLUSH) begin
        lead_held: assert (u_ref.unit > u_ref.last_unit ? u_ref.last_beat == u_ref.first_beat
                                                        : u_ref.group_beat == u_ref.first_beat + 5'd1);
      end
      if (phase == TRAIL) begin
        trail_in_plane: assert (7'(u_ref.fill_beat) <= plane_last);
      end
    end
  end

  // The section beats follow the request one edge late, while the walker waits in STATE.
  for (genvar section = 0; section < 4; section++) begin : g_section
    always_comb begin
      if (rst_n && phase != IDLE && phase != STATE) begin
        sections_follow: assert (u_ref.section_first_beat[section] == unit_beat(2'(section), u_ref.first_unit, u_ref.units2)
                                 && u_ref.section_last_beat[section] == unit_beat(2'(section), u_ref.last_unit, u_ref.units2)
                                 && u_ref.section_trail[section]
                                    == (unit_beat(2'(section), u_ref.last_unit, u_ref.units2)
                                        != (section == 0 ? u_ref.units2 : {1'b0, u_ref.units})));
      end
    end
  end

  // REACHED STATES
  // The cover task must reach each of these, so the proof is not empty, and a beat must go
  // through the SRAMs.
  always_comb begin
    if (rst_n) begin
      set_closed: cover (set_sent);
      set_closed_with_next_requested: cover (set_sent && busy);
      beat_spilled: cover (u_ref.u_queue.spill);
      beat_read_back: cover (u_ref.u_queue.return_q);
    end
  end

endmodule
