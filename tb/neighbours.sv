// RDO engines, reference-set sink and decision sink around the block, replaying one case.
module neighbours
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         cand_valid = 1'b0,
  input  logic         cand_ready,
  output logic [63:0]  cand_data = '0,
  output logic [5:0]   cand_word = '0,
  output logic         cand_last = 1'b0,
  output logic         cost_valid = 1'b0,
  input  logic         cost_ready,
  output logic [63:0]  cost_data = '0,
  input  logic         ref_valid,
  output logic         ref_ready = 1'b1,
  input  logic [127:0] ref_data,
  input  logic         ref_last,
  input  logic         dec_valid,
  output logic         dec_ready = 1'b1,
  input  logic [63:0]  dec_data
);

  localparam int MAX_ENTRIES = 1 << 16;
  localparam int MAX_BEATS   = 1 << 16;
  localparam int MAX_SETS    = 1 << 12;
  localparam int MAX_CTUS    = 256;

  localparam int KIND_WORD = 1;
  localparam int KIND_LAST = 2;
  localparam int KIND_COST = 3;

  // CASE DATA
  logic [31:0]  config_words [0:11];
  logic [75:0]  entries [0:MAX_ENTRIES-1];
  logic [131:0] beats [0:MAX_BEATS-1];
  logic [63:0]  decisions [0:MAX_CTUS-1];

  string case_name = "";
  int entry_count = 0;
  int beat_count = 0;
  int set_count = 0;
  int ctu_count = 0;
  bit [1:0] expected_errors = '0;   // {err_last, err_depth} at the end of the case

  int set_first_beat [MAX_SETS+1];
  int cu_first_entry [MAX_SETS];
  int cu_cost_entry [MAX_SETS];
  bit cu_first_child [MAX_SETS];
  bit cu_bad_depth [MAX_SETS];
  bit cu_no_last [MAX_SETS];
  int ctu_end_set [MAX_CTUS];       // sets of CTUs 0 to i together
  int ctu_column [MAX_CTUS+1];      // entry ctu_count is the CTU after the case
  int ctu_row [MAX_CTUS+1];

  // CONTROLS SET BY THE TOP
  bit armed = 1'b0;                 // the first reset has acted
  bit engines_on = 1'b0;            // engines answer the sets
  bit eager = 1'b0;                 // offer a CU's first word before its set has arrived
  int hold_entry = -1;              // engines stop before this entry
  bit hold_decisions = 1'b0;        // dec_ready held low
  bit stray = 1'b0;                 // offer a word and a cost that no CU expects
  bit ready_after_valid = 1'b0;     // ref_ready and dec_ready rise only after valid
  int ref_stall_percent = 0;
  int dec_stall_percent = 0;
  int ref_hold_beat = -1;           // ref_ready held low while this beat of the case is next
  int gap_percent = 0;              // chance of a pause before a valid
  int gap_longest = 0;
  int overlap_percent = 0;          // chance that a cost is offered ahead of its CU's last word
  int pause_percent = 0;            // chance of a pause before a last word that rises beside its cost
  bit words_ahead = 1'b0;           // next CU's words while the cost waits
  bit meeting_wanted = 1'b0;        // the run must offer a closing CU's cost beside its last word
  bit paused_root_wanted = 1'b0;    // and a root-closing CU's cost beside its paused last word
  bit first_word_wanted = 1'b0;     // and an 8x8 CU's cost with its first word after an idle cycle
  logic [31:0] random_state = 32'h1;     // pauses of the engines
  logic [31:0] ready_state = 32'h2;      // ready policies of the sinks
  logic [31:0] overlap_state = 32'h3;    // how each cost is offered

  // ENGINE BEHAVIOUR OF THE CASE IN HAND
  int case_mode = OFFER_AFTER;      // one way of offering every cost, when not OFFER_AFTER
  bit case_pause = 1'b0;            // a pause before every last word that rises beside its cost
  bit case_gaps = 1'b0;             // pauses between the words of every CU

  // PROGRESS
  int beats_done = 0;
  int sets_done = 0;
  int costs_done = 0;
  int decisions_done = 0;
  int entry = 0;                    // first engine entry not yet transferred
  int word_entry = 0;               // next candidate word, or the one offered
  int word_cu = 0;
  int last_word_cu = -1;            // CU of the last cand_last transferred
  int word_gap = 0;
  int cost_gap = 0;
  int cost_mode = OFFER_AFTER;      // for the cost of CU costs_done
  int cost_from = 0;                // first word entry that an OFFER_BEFORE cost may rise with
  int offered_ahead [5];
  int both_valid_cycles = 0;
  int broken_cycles = 0;
  int first_word_cus = 0;
  int paused_beside_cus = 0;
  int paused_root_cus = 0;
  int meeting_cycles = 0;
  int meeting_cus = 0;
  int meeting_closing_cus = 0;
  int last_meeting_cu = -1;
  int beside_closing_cus = 0;
  int last_beside_cu = -1;
  int transfers = 0;
  bit stray_on = 1'b0;
  int ref_burst = 0;
  int dec_burst = 0;

  // FIGURES
  int cycle = 0;
  int wait_cycles = 0;
  int last_decision_cycle = 0;
  int last_decision_waits = 0;
  int longest_ctu = 0;
  int longest_ctu_own = 0;
  int longest_ctu_index = -1;

  // HELD OUTPUTS OF THE BLOCK
  bit ref_pending = 1'b0;
  logic [128:0] ref_held = '0;
  bit dec_pending = 1'b0;
  logic [63:0] dec_held = '0;

  // CASE LOADING
  task automatic load(string folder, string name);
    string path = {folder, "/", name};
    int first;
    int found;
    int column;
    int row;
    int width;
    int height;
    int total;

    foreach (config_words[index]) config_words[index] = '0;
    $readmemh({path, "/cfg.hex"}, config_words);
    if (config_words[0] == 0 || config_words[1] == 0) begin
      fail($sformatf("case %s: %s/cfg.hex is missing or empty", name, path));
      return;
    end
    case_name   = name;
    ctu_count   = config_words[3];
    set_count   = config_words[8];
    beat_count  = config_words[9];
    entry_count = config_words[10];
    if (ctu_count < 1 || ctu_count > MAX_CTUS || set_count > MAX_SETS || beat_count > MAX_BEATS || entry_count > MAX_ENTRIES) begin
      fail($sformatf("case %s: %0d CTUs, %0d sets, %0d beats, %0d entries exceed the bench's arrays",
                     name, ctu_count, set_count, beat_count, entry_count));
      return;
    end
    $readmemh({path, "/engine.hex"}, entries);
    $readmemh({path, "/ref.hex"}, beats);
    $readmemh({path, "/dec.hex"}, decisions);

    // CUs of the engine entries
    found = 0;
    first = 0;
    for (int index = 0; index < entry_count; index++) begin
      case (int'(entries[index][75:72]))
        KIND_WORD, KIND_LAST: ;
        KIND_COST: begin
          if (found < MAX_SETS) begin
            cu_first_entry[found] = first;
            cu_cost_entry[found] = index;
          end
          found++;
          first = index + 1;
        end
        default: fail($sformatf("case %s: engine entry %0d has kind %0d", name, index, entries[index][75:72]));
      endcase
    end
    if (found != set_count || first != entry_count)
      fail($sformatf("case %s: engine.hex holds %0d costs for %0d sets", name, found, set_count));

    // Sets of the beats
    found = 0;
    first = 0;
    for (int index = 0; index < beat_count; index++) begin
      if (beats[index][128]) begin
        if (found < MAX_SETS) set_first_beat[found] = first;
        found++;
        first = index + 1;
      end
    end
    if (found != set_count || first != beat_count)
      fail($sformatf("case %s: ref.hex holds %0d sets, cfg.hex says %0d", name, found, set_count));
    set_first_beat[set_count] = beat_count;

    // Depth, position and malformed input of each CU
    expected_errors = '0;
    for (int cu = 0; cu < set_count; cu++) begin
      logic [63:0] header = beats[set_first_beat[cu]][63:0];
      logic [63:0] previous = cu > 0 ? beats[set_first_beat[cu-1]][63:0] : '0;
      if (set_first_beat[cu+1] - set_first_beat[cu] != set_beats(header[1:0]))
        fail($sformatf("case %s: set %0d has %0d beats at depth %0d", name, cu, set_first_beat[cu+1] - set_first_beat[cu], header[1:0]));
      cu_first_child[cu] = cu > 0 && header[1:0] == previous[1:0] + 2'd1 && header[17:2] == previous[17:2];
      cu_bad_depth[cu] = entries[cu_cost_entry[cu]][61:60] != header[1:0];
      cu_no_last[cu] = 1'b1;
      for (int index = cu_first_entry[cu]; index < cu_cost_entry[cu]; index++)
        if (entries[index][75:72] == KIND_LAST) cu_no_last[cu] = 1'b0;
      expected_errors |= {cu_no_last[cu], cu_bad_depth[cu]};
    end
    if (expected_errors != config_words[11][2:1])
      fail($sformatf("case %s: the engine entries give error flags %02b, cfg.hex says %02b", name, expected_errors, config_words[11][2:1]));

    // Flags of the case: every cost beside its CU's last word (bit 3), and that word after a
    // pause (bit 4), or every cost with its CU's first word after an idle cycle and pauses
    // between the words (bit 5). They hold for this case only.
    case_mode = OFFER_AFTER;
    case_pause = 1'b0;
    case_gaps = 1'b0;
    if (config_words[11][3]) begin
      case_mode = OFFER_BESIDE;
      meeting_wanted = 1'b1;
    end
    if (config_words[11][4]) begin
      case_mode = OFFER_BESIDE;
      case_pause = 1'b1;
      paused_root_wanted = 1'b1;
    end
    if (config_words[11][5]) begin
      case_mode = OFFER_FIRST;
      case_gaps = 1'b1;
      first_word_wanted = 1'b1;
    end

    // CTU sequence, with the second configuration from its CTU on
    column = 0;
    row = 0;
    width = config_words[0];
    height = config_words[1];
    total = 0;
    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      if (config_words[4] == 32'(ctu)) begin
        width = config_words[5];
        height = config_words[6];
        if (column * 64 >= width || row * 64 >= height) begin
          column = 0;
          row = 0;
        end
      end
      ctu_column[ctu] = column;
      ctu_row[ctu] = row;
      for (int cu = total; cu < total + evaluated_cus(column * 64, row * 64, width, height) && cu < set_count; cu++)
        if (beats[set_first_beat[cu]][17:8] != {5'(row), 5'(column)})
          fail($sformatf("case %s: set %0d is not in CTU (%0d, %0d)", name, cu, column, row));
      total += evaluated_cus(column * 64, row * 64, width, height);
      ctu_end_set[ctu] = total;
      if (decisions[ctu][51:42] != {5'(row), 5'(column)})
        fail($sformatf("case %s: decision %0d is not for CTU (%0d, %0d)", name, ctu, column, row));
      column++;
      if (column * 64 >= width) begin
        column = 0;
        row++;
        if (row * 64 >= height) row = 0;
      end
    end
    ctu_column[ctu_count] = column;
    ctu_row[ctu_count] = row;
    if (total != set_count)
      fail($sformatf("case %s: its CTUs hold %0d evaluated CUs, cfg.hex says %0d sets", name, total, set_count));
    note($sformatf("case %s: %0dx%0d, %0d CTUs, %0d sets, %0d beats, %0d engine entries",
                   name, config_words[0], config_words[1], ctu_count, set_count, beat_count, entry_count));
  endtask

  // REPORTS
  function automatic string cu_text(int cu);
    logic [63:0] header = beats[set_first_beat[cu]][63:0];
    return $sformatf("CU %0d (CTU (%0d, %0d), depth %0d, x0 %0d, y0 %0d)", cu, header[12:8], header[17:13], header[1:0],
                     header[4:2] * 8, header[7:5] * 8);
  endfunction

  task automatic beat_mismatch(logic [128:0] got);
    int cu = sets_done;
    int beat = beats_done - set_first_beat[cu];
    logic [128:0] expected = beats[beats_done][128:0];
    $display("mismatch at reference beat %0d of case %s: set %0d, beat %0d (%s), %s", beats_done, case_name, cu, beat,
             section_of(beats[set_first_beat[cu]][1:0], beat), cu_text(cu));
    $display("  expected last %b lane1 %016h lane0 %016h", expected[128], expected[127:64], expected[63:0]);
    $display("  got      last %b lane1 %016h lane0 %016h", got[128], got[127:64], got[63:0]);
    fail($sformatf("reference beat %0d (set %0d beat %0d) does not match the expected value", beats_done, cu, beat));
  endtask

  task automatic decision_mismatch(logic [63:0] got);
    logic [63:0] expected = decisions[decisions_done];
    $display("mismatch at decision word %0d of case %s", decisions_done, case_name);
    $display("  expected %016h: split %06h crossing %06h column %0d row %0d last %b", expected, expected[20:0], expected[41:21],
             expected[46:42], expected[51:47], expected[52]);
    $display("  got      %016h: split %06h crossing %06h column %0d row %0d last %b", got, got[20:0], got[41:21],
             got[46:42], got[51:47], got[52]);
    fail($sformatf("decision word %0d does not match the expected value", decisions_done));
  endtask

  function automatic int draw(ref logic [31:0] state, input int limit);
    return int'(next_random(state) % 32'(limit));
  endfunction

  function automatic int draw_gap();
    if (case_gaps) return draw(random_state, 2) == 0 ? 0 : 1 + draw(random_state, 3);
    if (gap_percent == 0 || draw(random_state, 100) >= gap_percent) return 0;
    return 1 + draw(random_state, gap_longest);
  endfunction

  // A CU without cand_last offers its cost only after all its words.
  function automatic int draw_mode(int cu);
    if (cu >= set_count || cu_no_last[cu]) return OFFER_AFTER;
    if (case_mode != OFFER_AFTER) return case_mode;
    if (overlap_percent == 0 || draw(overlap_state, 100) >= overlap_percent) return OFFER_AFTER;
    return 1 + draw(overlap_state, 4);
  endfunction

  // An OFFER_BEFORE cost rises with a drawn word between the first and the last.
  function automatic int draw_from(int cu, int mode);
    int words;
    if (cu >= set_count) return 0;
    words = cu_cost_entry[cu] - cu_first_entry[cu];
    if (mode != OFFER_BEFORE || words < 3) return cu_first_entry[cu];
    return cu_first_entry[cu] + 1 + draw(overlap_state, words - 2);
  endfunction

  // The engine idles before a first word that rises with its cost.
  function automatic int idle_gap(int mode);
    return mode == OFFER_FIRST ? 1 + draw(overlap_state, 4) : 0;
  endfunction

  // Pause after the word at index. A last word that rises beside its cost may be held back first.
  function automatic int draw_pause(int index, int mode);
    int pause = draw_gap();
    if (mode == OFFER_BESIDE && index + 1 < entry_count && entries[index + 1][75:72] == KIND_LAST
        && (case_pause || (pause_percent > 0 && draw(overlap_state, 100) < pause_percent)))
      pause = 1 + draw(overlap_state, 4);
    return pause;
  endfunction

  // Nodes that the cost of a CU closes above it: a depth-3 CU followed by a shallower one
  function automatic int closed_above(int cu);
    int depth = beats[set_first_beat[cu]][1:0];
    if (depth != 3) return 0;
    if (cu + 1 >= set_count) return 3;
    return 3 - int'(beats[set_first_beat[cu+1]][1:0]);
  endfunction

  // Ready with random stalls, some of them long
  function automatic bit draw_ready(int percent, ref int burst);
    if (burst > 0) begin
      burst--;
      return 1'b0;
    end
    if (percent == 0) return 1'b1;
    if (draw(ready_state, 256) == 0) begin
      burst = 16 + draw(ready_state, 64);
      return 1'b0;
    end
    return draw(ready_state, 100) >= percent;
  endfunction

  task automatic offer_word(int index);
    cand_valid <= 1'b1;
    cand_word <= entries[index][69:64];
    cand_data <= entries[index][63:0];
    cand_last <= entries[index][75:72] == KIND_LAST;
  endtask

  task automatic offer_cost(int index);
    cost_valid <= 1'b1;
    cost_data <= entries[index][63:0];
  endtask

  // The engines wait at the hold, and the held CU's set has arrived, so its CTU has started.
  function automatic bit waiting_at_hold();
    return entry == hold_entry && !cand_valid && !cost_valid && sets_done > costs_done;
  endfunction

  // An entry from the given one on is transferred or offered.
  function automatic bit engines_beyond(int index);
    return entry > index || (cand_valid && word_entry >= index) || (cost_valid && costs_done < set_count
                                                                     && cu_cost_entry[costs_done] >= index);
  endfunction

  // OUTPUTS DURING CORE RESET
  always @(posedge clk) begin
    if (armed && $isunknown({ref_valid, dec_valid, cand_ready, cost_ready}))
      fail($sformatf("unknown handshake output: ref_valid %b dec_valid %b cand_ready %b cost_ready %b",
                     ref_valid, dec_valid, cand_ready, cost_ready));
    if (armed && !rst_n && (ref_valid || dec_valid || cand_ready || cost_ready))
      fail($sformatf("during rst_n: ref_valid %b dec_valid %b cand_ready %b cost_ready %b, all must be low",
                     ref_valid, dec_valid, cand_ready, cost_ready));
  end

  // ENGINES AND SINKS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin : restart
      int first_mode;
      // Everything in flight is lost, and the core starts again from the first CTU of the case.
      first_mode = draw_mode(0);
      beats_done <= 0;
      sets_done <= 0;
      costs_done <= 0;
      decisions_done <= 0;
      entry <= 0;
      word_entry <= 0;
      word_cu <= 0;
      last_word_cu <= -1;
      word_gap <= idle_gap(first_mode);
      cost_gap <= 0;
      cost_mode <= first_mode;
      cost_from <= draw_from(0, first_mode);
      last_meeting_cu <= -1;
      last_beside_cu <= -1;
      stray_on <= 1'b0;
      ref_pending <= 1'b0;
      dec_pending <= 1'b0;
      cycle <= 0;
      wait_cycles <= 0;
      last_decision_cycle <= 0;
      last_decision_waits <= 0;
      cost_valid <= 1'b0;
      cand_valid <= 1'b0;
      if (armed && engines_on && eager && entry_count > 0 && entries[0][75:72] != KIND_COST && hold_entry != 0)
        offer_word(0);
    end else if (armed) begin : step
      bit ref_fire;
      bit dec_fire;
      bit cand_fire;
      bit cost_fire;
      bit cand_waits;
      bit cost_waits;
      bit word_offered;
      bit word_fresh;
      bit word_is_last;
      bit own_word;
      int mode;
      int from;
      int gap;
      int next_word;
      int next_word_cu;
      int next_costs;
      int next_sets;
      int cost_entry;
      int this_cycle;
      int this_waits;

      ref_fire = ref_valid && ref_ready;
      dec_fire = dec_valid && dec_ready;
      cand_fire = cand_valid && cand_ready;
      cost_fire = cost_valid && cost_ready;
      if (ref_fire || dec_fire || cand_fire || cost_fire) transfers <= transfers + 1;

      // A valid holds its data until the transfer.
      if (ref_pending && !(ref_valid && {ref_last, ref_data} === ref_held))
        fail($sformatf("ref_valid %b or the beat changed before beat %0d was transferred", ref_valid, beats_done));
      ref_pending <= ref_valid && !ref_ready;
      ref_held <= {ref_last, ref_data};
      if (dec_pending && !(dec_valid && dec_data === dec_held))
        fail($sformatf("dec_valid %b or the word changed before decision %0d was transferred", dec_valid, decisions_done));
      dec_pending <= dec_valid && !dec_ready;
      dec_held <= dec_data;

      // A set leaves ahead of the previous CU's cost only for that CU's first child.
      if (ref_valid && sets_done < set_count && beats_done == set_first_beat[sets_done] && costs_done < sets_done
          && !cu_first_child[sets_done])
        fail($sformatf("set %0d was offered before the cost of CU %0d arrived, but %s is not its first child",
                       sets_done, sets_done - 1, cu_text(sets_done)));

      // REFERENCE SETS
      if (ref_valid && beats_done >= beat_count)
        fail($sformatf("a reference beat was offered after the last set of case %s", case_name));
      if (ref_fire) begin
        if ({ref_last, ref_data} !== beats[beats_done][128:0]) beat_mismatch({ref_last, ref_data});
        beats_done <= beats_done + 1;
        if (ref_last) sets_done <= sets_done + 1;
      end

      // DECISIONS
      if (dec_valid && decisions_done >= ctu_count)
        fail($sformatf("a decision word was offered after the last CTU of case %s", case_name));
      if (dec_valid && decisions_done < ctu_count && costs_done < ctu_end_set[decisions_done])
        fail($sformatf("decision word %0d was offered before the last cost of its CTU (%0d of %0d costs)",
                       decisions_done, costs_done, ctu_end_set[decisions_done]));
      this_cycle = cycle + 1;
      this_waits = wait_cycles + (sets_done > costs_done ? 1 : 0);
      cycle <= this_cycle;
      wait_cycles <= this_waits;
      if (dec_fire) begin
        if (dec_data !== decisions[decisions_done]) decision_mismatch(dec_data);
        decisions_done <= decisions_done + 1;
        last_decision_cycle <= this_cycle;
        last_decision_waits <= this_waits;
        if (decisions_done > 0) begin
          int length;
          int own;
          length = this_cycle - last_decision_cycle;
          own = length - (this_waits - last_decision_waits);
          note($sformatf("decision %0d, CTU (%0d, %0d): %0d cycles since the last, %0d of them the block's own",
                         decisions_done, ctu_column[decisions_done], ctu_row[decisions_done], length, own));
          if (length > longest_ctu || (length == longest_ctu && own > longest_ctu_own)) begin
            longest_ctu <= length;
            longest_ctu_own <= own;
            longest_ctu_index <= decisions_done;
          end
        end else begin
          note($sformatf("decision 0, CTU (%0d, %0d)", ctu_column[0], ctu_row[0]));
        end
      end

      // ENGINES
      if ((cand_fire || cost_fire) && stray_on)
        fail($sformatf("a %s was accepted although no CU expects one", pick(cand_fire, "candidate word", "cost")));
      if (cand_fire && !stray_on && sets_done <= word_cu)
        fail($sformatf("a candidate word for %s was accepted before its set had arrived in full", cu_text(word_cu)));
      if (cost_fire && !stray_on && sets_done <= costs_done)
        fail($sformatf("a cost for %s was accepted before its set had arrived in full", cu_text(costs_done)));

      // Words of a CU follow the cost of the CU before, on the same edge or later. A cost follows
      // its CU's last word on a later edge, and a CU without cand_last holds its cost until rst_n.
      if (cand_fire && !stray_on && word_cu > costs_done + (cost_fire ? 1 : 0))
        fail($sformatf("candidate word %0d of %s was accepted before the cost of CU %0d", cand_word, cu_text(word_cu), costs_done));
      if (cost_fire && !stray_on && cu_no_last[costs_done])
        fail($sformatf("the cost of %s was accepted, but the CU sent no cand_last, so cost_ready must stay low until rst_n",
                       cu_text(costs_done)));
      else if (cost_fire && !stray_on && last_word_cu < costs_done && cand_fire && cand_last && word_cu == costs_done)
        fail($sformatf("the cost of %s was accepted on the same edge as its last candidate word", cu_text(costs_done)));
      else if (cost_fire && !stray_on && last_word_cu < costs_done)
        fail($sformatf("the cost of %s was accepted while its last candidate word had not been transferred", cu_text(costs_done)));

      // Both channels valid, a cost beside its CU's last word, and such a cost while cand_ready is low
      if (!stray_on && cand_valid && cost_valid) both_valid_cycles <= both_valid_cycles + 1;
      if (!stray_on && cost_valid && !cand_valid && costs_done < set_count && !cu_no_last[costs_done] && last_word_cu < costs_done)
        broken_cycles <= broken_cycles + 1;
      if (!stray_on && cand_valid && cand_last && cost_valid && word_cu == costs_done && last_beside_cu != costs_done) begin
        last_beside_cu <= costs_done;
        if (closed_above(costs_done) > 0) beside_closing_cus <= beside_closing_cus + 1;
      end
      if (!stray_on && cand_valid && cand_last && cost_valid && !cand_ready && word_cu == costs_done) begin
        meeting_cycles <= meeting_cycles + 1;
        if (last_meeting_cu != costs_done) begin
          last_meeting_cu <= costs_done;
          meeting_cus <= meeting_cus + 1;
          if (closed_above(costs_done) > 0) meeting_closing_cus <= meeting_closing_cus + 1;
          note($sformatf("cost of %s offered beside its last candidate word (address %0d) while cand_ready is low; the cost closes %0d node(s) above it",
                         cu_text(costs_done), cand_word, closed_above(costs_done)));
        end
      end

      next_costs = costs_done + (cost_fire ? 1 : 0);
      next_sets = sets_done + (ref_fire && ref_last ? 1 : 0);
      costs_done <= next_costs;
      next_word = word_entry + (cand_fire && !stray_on ? 1 : 0);
      next_word_cu = word_cu;
      if (next_word < entry_count && entries[next_word][75:72] == KIND_COST) begin
        next_word++;
        next_word_cu++;
      end
      if (cand_fire && !stray_on && cand_last) last_word_cu <= word_cu;
      cost_entry = next_costs < set_count ? cu_cost_entry[next_costs] : entry_count;
      entry <= next_word < cost_entry ? next_word : cost_entry;
      mode = cost_fire ? draw_mode(next_costs) : cost_mode;
      from = cost_fire ? draw_from(next_costs, mode) : cost_from;
      gap = cost_fire && mode == OFFER_FIRST ? idle_gap(mode) : word_gap;
      cost_mode <= mode;
      cost_from <= from;
      cand_waits = cand_valid && !cand_fire;
      cost_waits = cost_valid && !cost_fire;

      if (stray) begin
        stray_on <= 1'b1;
        cand_valid <= 1'b1;
        cand_word <= 6'd63;
        cand_data <= 64'hDEAD_0000_BEEF_0000;
        cand_last <= 1'b1;
        cost_valid <= 1'b1;
        cost_data <= 64'h3000_0000_0000_0001;
      end else if (stray_on) begin
        stray_on <= 1'b0;
        cand_valid <= 1'b0;
        cost_valid <= 1'b0;
      end else begin
        // CANDIDATE CHANNEL
        // A CU's words wait for the cost of the CU before. With words_ahead they may go on after
        // a last word, because the block can tell the CUs apart from cand_last.
        word_offered = cand_waits;
        word_fresh = 1'b0;
        word_is_last = cand_waits && cand_last;
        word_gap <= gap;
        if (!cand_waits) begin
          cand_valid <= 1'b0;
          if (engines_on && next_word < entry_count && (hold_entry < 0 || next_word < hold_entry)
              && (next_word_cu == next_costs || (words_ahead && next_word_cu == next_costs + 1 && !cu_no_last[next_costs]))
              && (next_sets > next_word_cu || (eager && next_word == cu_first_entry[next_word_cu]))) begin
            if (gap > 0) begin
              word_gap <= gap - 1;
            end else begin
              offer_word(next_word);
              word_gap <= draw_pause(next_word, next_word_cu == next_costs ? mode : OFFER_AFTER);
              word_offered = 1'b1;
              word_fresh = 1'b1;
              word_is_last = entries[next_word][75:72] == KIND_LAST;
            end
          end
        end
        word_entry <= next_word;
        word_cu <= next_word_cu;

        // COST CHANNEL
        // A cost offered ahead of its last word rises with a word of its CU, fresh or waiting,
        // and stays through any pause of the words that follow.
        own_word = word_offered && next_word_cu == next_costs;
        if (!cost_waits) begin
          cost_valid <= 1'b0;
          if (engines_on && next_costs < set_count && (hold_entry < 0 || cost_entry < hold_entry)) begin
            if (next_word > cost_entry) begin
              if (next_sets > next_costs) begin
                if (cost_gap > 0) begin
                  cost_gap <= cost_gap - 1;
                end else begin
                  offer_cost(cost_entry);
                  cost_gap <= draw_gap();
                end
              end
            end else if (own_word && ((mode == OFFER_FIRST && word_fresh && next_word == cu_first_entry[next_costs])
                                      || (mode == OFFER_BEFORE && !word_is_last && next_word >= from)
                                      || (mode == OFFER_BESIDE && word_fresh && word_is_last)
                                      || (mode == OFFER_WAITING && !word_fresh && word_is_last))) begin
              offer_cost(cost_entry);
              offered_ahead[mode] <= offered_ahead[mode] + 1;

              // An idle cycle on the port ahead of the word that rises with the cost
              if (word_fresh && !cand_valid && mode == OFFER_FIRST && beats[set_first_beat[next_costs]][1:0] == 2'd3)
                first_word_cus <= first_word_cus + 1;
              if (word_fresh && !cand_valid && mode == OFFER_BESIDE) begin
                paused_beside_cus <= paused_beside_cus + 1;
                if (closed_above(next_costs) == 3) paused_root_cus <= paused_root_cus + 1;
              end
            end
          end
        end
      end
    end
  end

  // READY POLICIES
  always @(posedge clk) begin
    if (armed) begin
      // The hold takes no draw, so that runs without it keep their ready sequence.
      if (ref_hold_beat >= 0 && beats_done + (ref_valid && ref_ready ? 1 : 0) == ref_hold_beat)
        ref_ready <= 1'b0;
      else
        ref_ready <= (!ready_after_valid || ref_valid) && draw_ready(ref_stall_percent, ref_burst);
      dec_ready <= (!ready_after_valid || dec_valid) && !hold_decisions && draw_ready(dec_stall_percent, dec_burst);
    end
  end

  // OVERLAP OF THE WEST CHANNELS
  task automatic report_overlap();
    note($sformatf("costs offered ahead of their last word: %0d with the first word, %0d before the last, %0d beside it, %0d while it waited; both channels valid in %0d cycles",
                   offered_ahead[OFFER_FIRST], offered_ahead[OFFER_BEFORE], offered_ahead[OFFER_BESIDE], offered_ahead[OFFER_WAITING],
                   both_valid_cycles));
    note($sformatf("after an idle cycle: %0d 8x8 costs rose with their first word, %0d last words rose beside their cost (%0d of them closing the root); a cost waited through a pause of its CU's words in %0d cycles",
                   first_word_cus, paused_beside_cus, paused_root_cus, broken_cycles));
    note($sformatf("closing CUs whose cost was offered beside their last word: %0d", beside_closing_cus));
    if (first_word_wanted && (first_word_cus == 0 || broken_cycles == 0))
      fail("no 8x8 CU had its cost raised with its first word after an idle cycle and then waiting through a pause");
    if (paused_root_wanted && paused_root_cus == 0)
      fail("no CU that closes the root had its cost offered beside its last word after a pause");
    note($sformatf("cost beside its last word with cand_ready low: %0d cycles, %0d CUs, %0d of them closing nodes above",
                   meeting_cycles, meeting_cus, meeting_closing_cus));
    if (meeting_wanted && beside_closing_cus == 0)
      fail("no closing CU had its cost offered beside its last candidate word");
    if (meeting_wanted && meeting_closing_cus == 0)
      note("not reached: cand_ready low while a closing CU's cost waited beside its last word");
  endtask

  // FIGURES
  task automatic report_figures();
    if (longest_ctu_index < 0)
      fail("no two decision words arrived, so there is no CTU period to report");
    note($sformatf("longest CTU period ends with decision %0d: %0d cycles, %0d of them the block's own",
                   longest_ctu_index, longest_ctu, longest_ctu_own));
    $display("FIGURE ctu_cycles %0d", longest_ctu);
    $display("FIGURE copy_fetch_cycles %0d", longest_ctu_own);
  endtask

endmodule
