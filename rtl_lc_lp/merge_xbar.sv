// SRAM pin rows, arbitration of the single ports, the fetch read port and the merge mover.
module merge_xbar (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          rst_n,

  // SRAM PINS
  output logic [7:0]    copy_enable,
  output logic [7:0]    copy_write,
  output logic [47:0]   copy_address,
  output logic [511:0]  copy_write_data,
  output logic [63:0]   copy_byte_enable,
  input  logic [511:0]  copy_read_data,
  output logic          pixel_enable,
  output logic          pixel_write,
  output logic [8:0]    pixel_address,
  output logic [63:0]   pixel_write_data,
  output logic [7:0]    pixel_byte_enable,
  input  logic [63:0]   pixel_read_data,
  output logic          mode_enable,
  output logic          mode_write,
  output logic [8:0]    mode_address,
  output logic [31:0]   mode_write_data,
  output logic [3:0]    mode_byte_enable,
  input  logic [31:0]   mode_read_data,

  // CANDIDATE WRITES
  input  logic          cand_take,
  input  logic [2:0]    cand_memory,
  input  logic          cand_direct,
  input  logic [1:0]    cand_quadrant,
  input  logic [5:0]    cand_address,
  input  logic [63:0]   cand_data,
  input  logic          direct_close,
  output logic [7:0]    copy_busy,

  // FETCH READS
  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic [3:0]    rd_memory,
  input  logic [8:0]    rd_address,
  output logic          rd_data_valid,
  output logic [63:0]   rd_data,

  // MERGES
  input  logic          merge_start,
  input  logic [2:0]    cu_x8,
  input  logic [2:0]    cu_y8,
  input  logic [1:0]    cu_top,
  input  logic [1:0]    cu_first_inside,
  input  logic [2:0]    split_select,
  input  logic          leaf_select,
  input  logic [2:0]    level_split,
  input  logic          chain_done,
  output logic          merge_done,
  output logic          merge_settled,
  output logic          writeback_start,
  output logic          writeback_done,
  output logic [575:0]  start_state,
  output logic [3:0]    state_words,
  output logic          state_started,
  input  logic [4:0]    ctu_column,
  output logic [5:0]    first_word,

  // LINE-BUFFER MOVES
  input  logic          move_valid,
  output logic          move_ready,
  input  logic          move_raw,
  input  logic [3:0]    move_source_memory,
  input  logic [8:0]    move_source_address,
  input  logic [5:0]    move_word,
  input  logic [2:0]    move_byte,
  input  logic [1:0]    move_length,
  input  logic [3:0]    move_dest_memory,
  input  logic [8:0]    move_dest_address,
  input  logic [2:0]    move_dest_byte,
  input  logic          move_last,

  input  logic          cost_accepted
);

  localparam int MEMORIES = 10;

  localparam logic [1:0] LENGTH_HALF = 2'd1;
  localparam logic [1:0] LENGTH_FULL = 2'd2;

  // ===========================================================================
  // WORD MAP FUNCTIONS
  // ===========================================================================

  // Whether a part of the front of a split node at the given depth is the
  // part that its last inside child writes. Halves matter only for the
  // chroma and mode words of a 16x16 node, which its 8x8 children share.
  function automatic logic in_last_child(input logic [1:0] depth, input logic [5:0] word, input logic half,
                                         input logic [1:0] quadrant);
    logic side;
    if (word < 6'd16) begin
      case (depth)
        2'd0: side = word[2];
        2'd1: side = word[1];
        default: side = word[0];
      endcase
      return side == (word[3] ? quadrant[1] : quadrant[0]);
    end
    case (depth)
      2'd0: side = word[1];
      2'd1: side = word[0];
      default: side = half;
    endcase
    return side == (word[2] ? quadrant[1] : quadrant[0]);
  endfunction

  // The same part in the word map of that child: {word, half}
  function automatic logic [6:0] child_word(input logic [1:0] depth, input logic [5:0] word, input logic half);
    if (word < 6'd16) begin
      case (depth)
        2'd0: return {word[5:3], 1'b0, word[1:0], half};
        2'd1: return {word[5:3], 2'b00, word[0], half};
        default: return {word[5:3], 3'b000, half};
      endcase
    end
    case (depth)
      2'd0: return {word[5:2], 1'b0, word[0], half};
      2'd1: return {word[5:2], 2'b00, half};
      default: return {word[5:2], 2'b00, 1'b0};
    endcase
  endfunction

  // Where a part of the merged node's border finally lies: {depth, word, half}.
  // Below a split node, the part that its last inside child writes is taken
  // from that child's winner, down to the depth-3 copy.
  function automatic logic [8:0] resolve(input logic [1:0] top, input logic [5:0] word, input logic half,
                                         input logic [2:0] splits, input logic [5:0] quadrants);
    logic [1:0] depth;
    logic [6:0] place;
    logic       searching;
    depth = top;
    place = {word, half};
    searching = 1'b1;
    for (int level = 0; level < 3; level++) begin
      if (searching && depth == 2'(level)) begin
        if (splits[level] && in_last_child(2'(level), place[6:1], place[0], quadrants[2 * level +: 2])) begin
          place = child_word(2'(level), place[6:1], place[0]);
          depth = 2'(level + 1);
        end else begin
          searching = 1'b0;
        end
      end
    end
    return {depth, place};
  endfunction

  // Next word of a node's border after the given one, 49 after the last mode word
  function automatic logic [5:0] next_word(input logic [1:0] top, input logic [5:0] word);
    logic [3:0] luma_words;
    logic [2:0] group_words;
    luma_words = 4'd8 >> top;
    group_words = 3'(luma_words >> 1);
    if (word < 6'd8) begin
      return 4'(word[2:0]) + 4'd1 < luma_words ? word + 6'd1 : 6'd8;
    end else if (word < 6'd16) begin
      return 4'(word[2:0]) + 4'd1 < luma_words ? word + 6'd1 : 6'd16;
    end else if (3'(word[1:0]) + 3'd1 < group_words) begin
      return word + 6'd1;
    end
    return word[5:2] == 4'd9 ? 6'd49 : {word[5:2], 2'b00} + 6'd4;
  endfunction

  // Place of a border word in the parent's front: {word, byte, length}
  function automatic logic [10:0] merge_place(input logic [1:0] top, input logic [1:0] quadrant,
                                              input logic [5:0] word);
    logic [5:0] luma_words;
    logic [5:0] group_words;
    logic       side;
    luma_words = 6'd8 >> top;
    group_words = top == 2'd3 ? 6'd1 : luma_words >> 1;
    if (word < 6'd8) begin
      return {word + (quadrant[0] ? luma_words : 6'd0), 3'd0, LENGTH_FULL};
    end else if (word < 6'd16) begin
      return {word + (quadrant[1] ? luma_words : 6'd0), 3'd0, LENGTH_FULL};
    end
    side = word[2] ? quadrant[1] : quadrant[0];
    if (top == 2'd3) begin
      return {word[5:2], 2'b00, side, 2'b00, LENGTH_HALF};
    end
    return {word + (side ? group_words : 6'd0), 3'd0, LENGTH_FULL};
  endfunction

  function automatic logic [63:0] read_word(input logic [63:0] words [10], input logic [3:0] memory);
    case (memory)
      4'd0: return words[0];
      4'd1: return words[1];
      4'd2: return words[2];
      4'd3: return words[3];
      4'd4: return words[4];
      4'd5: return words[5];
      4'd6: return words[6];
      4'd7: return words[7];
      4'd8: return words[8];
      default: return words[9];
    endcase
  endfunction

  function automatic logic [63:0] rotate_bytes(input logic [63:0] data, input logic [2:0] amount);
    return 64'({data, data} >> {3'd0 - amount, 3'b000});
  endfunction

  // ===========================================================================
  // MERGE CONTEXT
  // ===========================================================================

  logic       active_q;
  logic       writeback_q;
  logic       decided_q;
  logic [1:0] top_q;
  logic [2:0] x8_q;
  logic [2:0] y8_q;
  logic [1:0] first_inside_q;
  logic [2:0] select_q;
  logic       leaf_q;
  logic [9:0] ports_q;

  logic       decided;
  logic [2:0] splits;
  logic [5:0] quadrants;
  logic [1:0] top_quadrant;
  logic       top_crossing;
  logic [3:0] dest_memory;
  logic [5:0] luma_words;
  logic [5:0] group_words;

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      splits[level] = 2'(level) < first_inside_q || level_split[level];
    end
  end

  assign decided = decided_q || chain_done;
  assign quadrants = {y8_q[0], x8_q[0], y8_q[1], x8_q[1], y8_q[2], x8_q[2]};
  assign top_quadrant = top_q == 2'd1 ? {y8_q[2], x8_q[2]} : {y8_q[1], x8_q[1]};
  assign top_crossing = top_q < first_inside_q;
  always_comb begin
    case (top_q)
      2'd0: dest_memory = 4'd8;
      2'd1: dest_memory = {3'b000, select_q[0]};
      default: dest_memory = {3'b001, select_q[1]};
    endcase
  end
  assign luma_words = 6'd8 >> top_q;
  assign group_words = luma_words >> 1;

  function automatic logic [3:0] memory_of(input logic [1:0] depth, input logic [2:0] level_splits,
                                           input logic [2:0] selects, input logic leaf);
    case (depth)
      2'd0: return {3'b000, level_splits[0] ? selects[0] : ~selects[0]};
      2'd1: return {3'b001, level_splits[1] ? selects[1] : ~selects[1]};
      2'd2: return {3'b010, level_splits[2] ? selects[2] : ~selects[2]};
      default: return {3'b011, leaf};
    endcase
  endfunction

  // ===========================================================================
  // FIRST WORD
  // ===========================================================================

  // The first word written is the luma bottom-row word on the side that the
  // last inside child does not write, so its source depends on the top node
  // alone. Both possible sources are read as the cost is taken, and the
  // decision then only selects a registered word. The root's first word goes
  // to the row above in the line buffer, ahead of its write-back.
  logic       start_merge;
  logic       start_crossing;
  logic       start_last_right;
  logic       start_right;
  logic [5:0] start_luma_words;
  logic [5:0] start_word;
  logic [3:0] start_best;
  logic [3:0] start_split;
  logic [3:0] start_parent;

  assign start_merge = merge_start;
  assign start_crossing = cu_top < cu_first_inside;
  assign start_luma_words = 6'd8 >> cu_top;
  assign start_word = start_last_right ? 6'd0 : start_luma_words >> 1;
  assign start_best = start_crossing ? start_split : start_split ^ 4'd1;

  always_comb begin
    case (cu_top)
      2'd0: begin
        start_last_right = cu_x8[2];
        start_right = 1'b0;
        start_split = {3'b000, split_select[0]};
        start_parent = 4'd8;
      end
      2'd1: begin
        start_last_right = cu_x8[1];
        start_right = cu_x8[2];
        start_split = {3'b001, split_select[1]};
        start_parent = {3'b000, split_select[0]};
      end
      default: begin
        start_last_right = cu_x8[0];
        start_right = cu_x8[1];
        start_split = {3'b010, split_select[2]};
        start_parent = {3'b001, split_select[1]};
      end
    endcase
  end

  logic       first_pending_q;
  logic [1:0] first_wait_q;
  logic [3:0] first_best_q;
  logic [3:0] first_split_q;
  logic [5:0] first_word_q;
  logic [8:0] first_address_q;
  logic       first_write;
  logic [3:0] first_source;

  assign first_write = first_pending_q && first_wait_q == 2'd0 && (decided || top_crossing);
  assign first_source = (top_q == 2'd0 ? splits[0] : top_q == 2'd1 ? splits[1] : splits[2]) ? first_split_q : first_best_q;
  assign first_word = first_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending_q <= 1'b0;
      first_wait_q <= '0;
    end else if (start_merge) begin
      first_pending_q <= 1'b1;
      first_wait_q <= 2'd2;
    end else begin
      if (first_wait_q != 2'd0) begin
        first_wait_q <= first_wait_q - 2'd1;
      end
      if (first_write) begin
        first_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_merge) begin
      first_best_q <= start_best;
      first_split_q <= start_split;
      first_word_q <= start_word;
      if (cu_top == 2'd0) begin
        first_address_q <= {1'b0, ctu_column, 3'b000} + 9'(start_word);
      end else begin
        first_address_q <= {3'b000, start_word + (start_right ? start_luma_words : 6'd0)};
      end
    end
  end

  // ===========================================================================
  // MERGE SEQUENCE
  // ===========================================================================

  localparam logic [1:0] SEQUENCE_IDLE   = 2'd0;
  localparam logic [1:0] SEQUENCE_WORDS  = 2'd1;
  localparam logic [1:0] SEQUENCE_CORNER = 2'd2;
  localparam logic [1:0] SEQUENCE_STATE  = 2'd3;

  logic [1:0]  sequence_q;
  logic [5:0]  word_q;
  logic        corner_wanted;
  logic [5:0]  start_next;
  logic [5:0]  after_word;
  logic [5:0]  following_word;
  logic [10:0] word_place;
  logic [3:0]  word_corner;

  // A first child also leaves its bottom-right samples and mode record in
  // word 49. They are caught from the words of the merge as they are written.
  assign corner_wanted = top_quadrant == 2'd0 && !top_crossing;
  assign start_next = start_word == 6'd0 ? next_word(cu_top, 6'd0) : 6'd0;
  assign after_word = next_word(top_q, word_q);
  assign following_word = after_word == first_word_q ? next_word(top_q, after_word) : after_word;
  assign word_place = merge_place(top_q, top_quadrant, word_q);

  always_comb begin
    word_corner = 4'd0;
    if (corner_wanted) begin
      word_corner[0] = word_q == luma_words - 6'd1;
      word_corner[1] = word_q == 6'd15 + group_words;
      word_corner[2] = word_q == 6'd23 + group_words;
      word_corner[3] = word_q == 6'd31 + group_words;
    end
  end

  // ===========================================================================
  // ISSUE
  // ===========================================================================

  logic       descriptor_valid;
  logic       descriptor_raw;
  logic [3:0] descriptor_source_memory;
  logic [8:0] descriptor_source_address;
  logic [5:0] descriptor_word;
  logic [2:0] descriptor_byte;
  logic [1:0] descriptor_length;
  logic [3:0] descriptor_dest_memory;
  logic [8:0] descriptor_dest_address;
  logic [2:0] descriptor_dest_byte;
  logic [3:0] descriptor_corner;

  always_comb begin
    if (writeback_q) begin
      descriptor_valid = move_valid;
      descriptor_raw = move_raw;
      descriptor_source_memory = move_source_memory;
      descriptor_source_address = move_source_address;
      descriptor_word = move_word;
      descriptor_byte = move_byte;
      descriptor_length = move_length;
      descriptor_dest_memory = move_dest_memory;
      descriptor_dest_address = move_dest_address;
      descriptor_dest_byte = move_dest_byte;
      descriptor_corner = 4'd0;
    end else begin
      descriptor_valid = sequence_q == SEQUENCE_WORDS;
      descriptor_raw = 1'b0;
      descriptor_source_memory = '0;
      descriptor_source_address = '0;
      descriptor_word = word_q;
      descriptor_byte = 3'd0;
      descriptor_length = word_place[1:0];
      descriptor_dest_memory = dest_memory;
      descriptor_dest_address = {3'b000, word_place[10:5]};
      descriptor_dest_byte = word_place[4:2];
      descriptor_corner = word_corner;
    end
  end

  // Resolve stage. It holds one descriptor with the places of both halves of
  // its word, which keeps the search down the chain out of the issue cycle.
  logic [8:0] low_source;
  logic [8:0] high_source;
  logic [3:0] low_memory;
  logic [3:0] high_memory;

  assign low_source = resolve(top_q, descriptor_word, 1'b0, splits, quadrants);
  assign high_source = resolve(top_q, descriptor_word, 1'b1, splits, quadrants);
  assign low_memory = memory_of(low_source[8:7], splits, select_q, leaf_q);
  assign high_memory = memory_of(high_source[8:7], splits, select_q, leaf_q);

  logic       held_q;
  logic       held_raw_q;
  logic [1:0] held_length_q;
  logic [2:0] held_byte_q;
  logic [3:0] held_low_memory_q;
  logic [3:0] held_high_memory_q;
  logic [8:0] held_low_address_q;
  logic [8:0] held_high_address_q;
  logic       held_low_half_q;
  logic       held_high_half_q;
  logic [3:0] held_dest_memory_q;
  logic [8:0] held_dest_address_q;
  logic [2:0] held_dest_byte_q;
  logic [3:0] held_corner_q;

  // A whole word whose halves lie in different copies moves in two parts.
  logic       second_half_q;
  logic       two_parts;
  logic       part_high;
  logic       part_last;
  logic       part_half;
  logic [1:0] issue_length;
  logic [2:0] source_byte;
  logic [2:0] issue_dest_byte;
  logic [3:0] issue_memory;
  logic [8:0] issue_address;
  logic [2:0] issue_rotate;
  logic [7:0] issue_byte_enable;
  logic [3:0] issue_corner;

  assign two_parts = held_length_q == LENGTH_FULL && !held_raw_q
                     && (held_low_memory_q != held_high_memory_q || held_low_address_q != held_high_address_q
                         || held_low_half_q || !held_high_half_q);
  assign part_high = two_parts ? second_half_q : held_byte_q[2];
  assign part_last = !two_parts || second_half_q;
  assign part_half = part_high ? held_high_half_q : held_low_half_q;
  assign issue_memory = part_high ? held_high_memory_q : held_low_memory_q;
  assign issue_address = part_high ? held_high_address_q : held_low_address_q;
  assign issue_length = two_parts ? LENGTH_HALF : held_length_q;
  assign issue_dest_byte = held_dest_byte_q + (two_parts && second_half_q ? 3'd4 : 3'd0);
  assign issue_corner = part_last ? held_corner_q : 4'd0;

  always_comb begin
    if (held_raw_q) begin
      source_byte = held_byte_q;
    end else if (issue_length == LENGTH_FULL) begin
      source_byte = 3'd0;
    end else begin
      source_byte = {part_half, 2'b00};
    end
    issue_rotate = issue_dest_byte - source_byte;
    case (issue_length)
      LENGTH_FULL: issue_byte_enable = 8'hFF;
      LENGTH_HALF: issue_byte_enable = 8'h0F << issue_dest_byte;
      default: issue_byte_enable = 8'h01 << issue_dest_byte;
    endcase
  end

  // Mover pipeline: read register, SRAM read, read-data register, write
  logic [2:0] stage_valid_q;
  logic [3:0] stage_source_q [3];
  logic [2:0] stage_rotate_q [3];
  logic [3:0] stage_dest_q [3];
  logic [8:0] stage_address_q [3];
  logic [7:0] stage_byte_enable_q [3];
  logic [3:0] stage_corner_q [3];

  // End state of the top, written from the start-state register
  logic        state_write;
  logic [3:0]  state_written_q;
  logic [3:0]  state_words_q;            // start-state words read, coder state first
  logic [5:0]  written_below_q;          // the destination is final below this word

  // Corner word of a first child
  logic [63:0] corner_q;
  logic [7:0]  corner_mask_q;
  logic        corner_write;
  logic        corner_close;

  // Write of this cycle: the first word, the corner word or the last stage
  logic        write_valid;
  logic [3:0]  write_memory;
  logic [8:0]  write_address;
  logic [3:0]  write_source;
  logic [2:0]  write_rotate;
  logic [7:0]  write_byte_enable;
  logic [63:0] write_data;
  logic [63:0] read_q [MEMORIES];

  always_comb begin
    write_valid = 1'b1;
    write_source = first_source;
    write_rotate = 3'd0;
    if (first_write) begin
      write_memory = dest_memory;
      write_address = first_address_q;
      write_byte_enable = 8'hFF;
    end else if (corner_close) begin
      write_memory = {1'b0, 2'd2, split_select[2]};
      write_address = 9'd49;
      write_byte_enable = corner_mask_q;
    end else if (corner_write) begin
      write_memory = dest_memory;
      write_address = 9'd49;
      write_byte_enable = corner_mask_q;
    end else if (state_write) begin
      write_memory = dest_memory;
      write_address = state_written_q == 4'd0 ? 9'd48 : 9'd39 + 9'(state_written_q);
      write_byte_enable = 8'hFF;
    end else begin
      write_valid = stage_valid_q[2];
      write_memory = stage_dest_q[2];
      write_address = stage_address_q[2];
      write_source = stage_source_q[2];
      write_rotate = stage_rotate_q[2];
      write_byte_enable = stage_byte_enable_q[2];
    end
    if (corner_close || corner_write) begin
      write_data = corner_q;
    end else if (state_write) begin
      write_data = state_written_q == 4'd0 ? start_state[575:512] : start_state[64 * 3'(state_written_q - 4'd1) +: 64];
    end else begin
      write_data = rotate_bytes(read_word(read_q, write_source), write_rotate);
    end
  end

  logic issue;
  logic descriptor_done;

  // Reads and writes of the mover never meet on a port: a merge reads below
  // the copy that it writes, and the write-back reads the line buffer only in
  // its first four moves, before its first write reaches it.
  assign issue = held_q;
  assign descriptor_done = descriptor_valid && active_q && (decided || writeback_q)
                           && (!held_q || (issue && part_last));
  assign move_ready = writeback_q && descriptor_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      second_half_q <= 1'b0;
      stage_valid_q <= '0;
    end else begin
      if (descriptor_done) begin
        held_q <= 1'b1;
      end else if (issue && part_last) begin
        held_q <= 1'b0;
      end
      if (issue) begin
        second_half_q <= !part_last;
      end
      stage_valid_q <= {stage_valid_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_done) begin
      held_raw_q <= descriptor_raw;
      held_length_q <= descriptor_length;
      held_byte_q <= descriptor_byte;
      held_low_memory_q <= descriptor_raw ? descriptor_source_memory : low_memory;
      held_high_memory_q <= descriptor_raw ? descriptor_source_memory : high_memory;
      held_low_address_q <= descriptor_raw ? descriptor_source_address : {3'b000, low_source[6:1]};
      held_high_address_q <= descriptor_raw ? descriptor_source_address : {3'b000, high_source[6:1]};
      held_low_half_q <= low_source[0];
      held_high_half_q <= high_source[0];
      held_dest_memory_q <= descriptor_dest_memory;
      held_dest_address_q <= descriptor_dest_address;
      held_dest_byte_q <= descriptor_dest_byte;
      held_corner_q <= descriptor_corner;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_source_q[0] <= issue_memory;
      stage_rotate_q[0] <= issue_rotate;
      stage_dest_q[0] <= held_dest_memory_q;
      stage_address_q[0] <= held_dest_address_q;
      stage_byte_enable_q[0] <= issue_byte_enable;
      stage_corner_q[0] <= issue_corner;
    end
    for (int stage = 1; stage < 3; stage++) begin
      if (stage_valid_q[stage - 1]) begin
        stage_source_q[stage] <= stage_source_q[stage - 1];
        stage_rotate_q[stage] <= stage_rotate_q[stage - 1];
        stage_dest_q[stage] <= stage_dest_q[stage - 1];
        stage_address_q[stage] <= stage_address_q[stage - 1];
        stage_byte_enable_q[stage] <= stage_byte_enable_q[stage - 1];
        stage_corner_q[stage] <= stage_corner_q[stage - 1];
      end
    end
  end

  // ===========================================================================
  // CANDIDATE WORDS
  // ===========================================================================

  // An 8x8 CU that does not close its parent needs no merge: its border
  // goes straight to the parent's split copy at its quadrant, and its
  // contexts and coder state to the depth-3 copy that the walk names. Border
  // words that an 8x8 CU does not use are dropped there.
  logic        cand_context;
  logic        direct_used;
  logic [10:0] direct_place;
  logic        cand_write;
  logic [5:0]  cand_write_address;
  logic [63:0] cand_write_data;
  logic [7:0]  cand_write_byte_enable;

  always_comb begin
    if (cand_address < 6'd16) begin
      direct_used = cand_address[2:0] == 3'd0;
    end else begin
      direct_used = cand_address[1:0] == 2'd0;
    end
  end
  assign direct_place = merge_place(2'd3, cand_quadrant, cand_address);
  assign cand_context = cand_address >= 6'd40 && cand_address <= 6'd48;
  assign cand_write = cand_take && (cand_context || (cand_address < 6'd40 && (!cand_direct || direct_used)));

  always_comb begin
    if (cand_direct && !cand_context) begin
      cand_write_address = direct_place[10:5];
      cand_write_data = rotate_bytes(cand_data, direct_place[4:2]);
      cand_write_byte_enable = direct_place[1:0] == LENGTH_FULL ? 8'hFF : 8'h0F << direct_place[4:2];
    end else begin
      cand_write_address = cand_address;
      cand_write_data = cand_data;
      cand_write_byte_enable = 8'hFF;
    end
  end

  // Corner capture and write
  logic cand_corner;

  assign cand_corner = cand_take && cand_direct && cand_quadrant == 2'd0;
  assign corner_close = direct_close && cu_x8[0] == 1'b0 && cu_y8[0] == 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_mask_q <= '0;
    end else if (corner_close || corner_write) begin
      corner_mask_q <= '0;
    end else if (cand_corner) begin
      case (cand_address)
        6'd0: corner_mask_q[0] <= 1'b1;
        6'd16: corner_mask_q[1] <= 1'b1;
        6'd24: corner_mask_q[2] <= 1'b1;
        6'd32: corner_mask_q[7:4] <= 4'hF;
        default: corner_mask_q <= corner_mask_q;
      endcase
    end else if (stage_valid_q[2]) begin
      corner_mask_q <= corner_mask_q | {{4{stage_corner_q[2][3]}}, 1'b0, stage_corner_q[2][2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (cand_corner) begin
      case (cand_address)
        6'd0: corner_q[7:0] <= cand_data[63:56];
        6'd16: corner_q[15:8] <= cand_data[31:24];
        6'd24: corner_q[23:16] <= cand_data[31:24];
        6'd32: corner_q[63:32] <= cand_data[31:0];
        default: corner_q <= corner_q;
      endcase
    end else if (stage_valid_q[2]) begin
      if (stage_corner_q[2][0]) begin
        corner_q[7:0] <= write_data[63:56];
      end
      if (stage_corner_q[2][1]) begin
        corner_q[15:8] <= write_data[63:56];
      end
      if (stage_corner_q[2][2]) begin
        corner_q[23:16] <= write_data[63:56];
      end
      if (stage_corner_q[2][3]) begin
        corner_q[63:32] <= write_data[63:32];
      end
    end
  end

  // ===========================================================================
  // MERGE AND WRITE-BACK CONTROL
  // ===========================================================================

  logic writeback_started_q;
  logic last_issued_q;
  logic draining;

  assign draining = stage_valid_q == 3'b100 && !held_q && !first_pending_q;
  assign corner_write = active_q && sequence_q == SEQUENCE_CORNER && stage_valid_q == 3'b000 && !held_q
                        && !first_pending_q;

  // The end state of the top goes last, word by word as the start-state
  // register receives it, in cycles in which no fetch reads the copy. By
  // then the mover holds only that copy's port.
  logic state_moving;

  assign state_moving = active_q && sequence_q == SEQUENCE_STATE && stage_valid_q == 3'b000 && !held_q
                        && !first_pending_q;
  assign state_write = state_moving && state_words_q > state_written_q
                       && !(rd_valid && rd_memory == dest_memory && rd_address < {3'b000, written_below_q});
  assign merge_done = state_write && state_written_q == 4'd8;
  assign writeback_done = active_q && writeback_q && last_issued_q && draining;
  assign writeback_start = active_q && writeback_q && !first_pending_q && !writeback_started_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      writeback_q <= 1'b0;
      decided_q <= 1'b0;
      writeback_started_q <= 1'b0;
      last_issued_q <= 1'b0;
      sequence_q <= SEQUENCE_IDLE;
      ports_q <= '0;
      state_written_q <= 4'd0;
    end else if (merge_start) begin
      active_q <= 1'b1;
      writeback_q <= cu_top == 2'd0;
      decided_q <= cu_first_inside == 2'd3;
      writeback_started_q <= 1'b0;
      last_issued_q <= 1'b0;
      sequence_q <= cu_top == 2'd0 ? SEQUENCE_IDLE : SEQUENCE_WORDS;
      state_written_q <= 4'd0;
      if (cu_top == 2'd0) begin
        ports_q <= '1;
      end else begin
        ports_q <= {2'b00, 8'hFF << {cu_top, 1'b0}} | 10'(1) << start_parent;
      end
    end else begin
      if (chain_done) begin
        decided_q <= 1'b1;
      end
      if (writeback_start) begin
        writeback_started_q <= 1'b1;
      end
      if (state_write) begin
        state_written_q <= state_written_q + 4'd1;
      end
      if (move_ready && move_last) begin
        last_issued_q <= 1'b1;
      end
      if (merge_done || writeback_done) begin
        active_q <= 1'b0;
        ports_q <= '0;
      end
      if (merge_done) begin
        sequence_q <= SEQUENCE_IDLE;
      end else if (corner_write) begin
        sequence_q <= SEQUENCE_STATE;
      end else if (descriptor_done && !writeback_q && following_word == 6'd49) begin
        sequence_q <= corner_wanted ? SEQUENCE_CORNER : SEQUENCE_STATE;
      end
      if (state_moving && !merge_done) begin
        ports_q <= 10'(1) << dest_memory;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      top_q <= cu_top;
      x8_q <= cu_x8;
      y8_q <= cu_y8;
      first_inside_q <= cu_first_inside;
      select_q <= split_select;
      leaf_q <= leaf_select;
      word_q <= start_next;
    end else if (descriptor_done && !writeback_q) begin
      word_q <= following_word;
    end
  end

  // ===========================================================================
  // START STATE
  // ===========================================================================

  // The start state of a set is the end state of the node closed last: an
  // 8x8 CU closed straight into its parent, or the top of a chain, followed
  // down through its last children while they are split. It is read from the
  // copy that holds it once that node is known, coder state first, in the
  // port's free cycles. The assembler sends the context beats from this
  // register, so the reads overlap the neighbour reads of the set, which use
  // other copies.
  logic        state_pending_q;
  logic [1:0]  state_depth;
  logic        start_load;
  logic        chain_load;
  logic [3:0]  state_source;
  logic [3:0]  state_memory;
  logic [3:0]  state_memory_q;
  logic [3:0]  state_issued;
  logic [3:0]  state_issued_q;
  logic        state_request;
  logic        state_fire;
  logic [8:0]  state_address;
  logic [2:0]  state_stage_q;
  logic [3:0]  state_index_q [3];

  always_comb begin
    state_depth = top_q;
    for (int level = 0; level < 3; level++) begin
      if (state_depth == 2'(level) && splits[level]) begin
        state_depth = 2'(level + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_pending_q <= 1'b0;
    end else if (merge_start) begin
      state_pending_q <= 1'b1;
    end else if (decided) begin
      state_pending_q <= 1'b0;
    end
  end

  assign chain_load = state_pending_q && decided && !direct_close;
  assign start_load = direct_close || chain_load;
  assign state_source = direct_close ? {3'b011, leaf_select} : memory_of(state_depth, splits, select_q, leaf_q);
  // After an 8x8 cost the coder state is read in the cycle of the load when the port is free.
  // After a chain the reads start one cycle later, which keeps the compare out of the port's
  // select.
  assign state_memory = direct_close ? state_source : state_memory_q;
  assign state_issued = direct_close ? 4'd0 : state_issued_q;
  assign state_request = state_issued != 4'd9 && !chain_load;
  assign state_address = state_issued == 4'd0 ? 9'd48 : 9'd39 + 9'(state_issued);

  // Nothing is pending after a reset: the first sets are at a picture start
  // and carry zeros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_issued_q <= 4'd9;
      state_words_q <= 4'd9;
      state_stage_q <= '0;
    end else begin
      state_issued_q <= chain_load ? 4'd0 : state_issued + 4'(state_fire);
      if (start_load) begin
        state_words_q <= 4'd0;
      end else if (state_stage_q[2]) begin
        state_words_q <= state_words_q + 4'd1;
      end
      state_stage_q <= {state_stage_q[1:0], state_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      state_memory_q <= state_source;
    end
    if (state_fire) begin
      state_index_q[0] <= state_issued == 4'd0 ? 4'd8 : state_issued - 4'd1;
    end
    state_index_q[1] <= state_index_q[0];
    state_index_q[2] <= state_index_q[1];
  end

  // Each state word has its own clock gate, which saves the hold multiplexer
  // of its 64 flops.
  for (genvar word = 0; word < 9; word++) begin : g_start_word
    logic        word_load;
    logic        word_clock;
    logic [63:0] state_word_q;

    assign word_load = state_stage_q[2] && state_index_q[2] == 4'(word);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      state_word_q <= read_word(read_q, state_memory_q);
    end

    assign start_state[64 * word +: 64] = state_word_q;
  end

  assign state_words = state_words_q;
  assign state_started = state_issued_q != 4'd0;

  // Once the chain is decided, the next set may be fetched. Its reads of the
  // copy that the merge writes wait for the port, and its start state comes
  // as it is read.
  assign merge_settled = active_q && !writeback_q && !state_pending_q;

  // ===========================================================================
  // PORT ARBITRATION
  // ===========================================================================

  // The mover has every port it may touch from the cost on, ahead of
  // candidate words and start-state reads, which go ahead of fetch reads.
  logic [9:0]  port_busy;
  logic [15:0] fetch_busy;

  assign port_busy = ports_q | {MEMORIES{merge_start || direct_close}};
  assign copy_busy = port_busy[7:0];

  // After its first word a merge writes the parent's front in address order,
  // so a fetch may read that copy below the oldest write still to come, in a
  // cycle without a write of the mover. The bound is taken one cycle late,
  // which only holds a read back.
  logic [5:0] pending_address;
  logic       front_readable;
  logic [9:0] fetch_port_busy;

  always_comb begin
    if (first_pending_q) begin
      pending_address = 6'd0;
    end else if (stage_valid_q[2]) begin
      pending_address = stage_address_q[2][5:0];
    end else if (stage_valid_q[1]) begin
      pending_address = stage_address_q[1][5:0];
    end else if (stage_valid_q[0]) begin
      pending_address = stage_address_q[0][5:0];
    end else if (held_q) begin
      pending_address = held_dest_address_q[5:0];
    end else if (sequence_q == SEQUENCE_WORDS) begin
      pending_address = word_place[10:5];
    end else if (sequence_q == SEQUENCE_CORNER) begin
      pending_address = 6'd49;
    end else if (sequence_q == SEQUENCE_STATE) begin
      pending_address = 6'd40;
    end else begin
      pending_address = 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      written_below_q <= 6'd0;
    end else begin
      written_below_q <= pending_address;
    end
  end

  assign front_readable = active_q && !writeback_q && rd_address < {3'b000, written_below_q}
                          && !(write_valid && write_memory == dest_memory);
  assign fetch_port_busy = port_busy & ~(front_readable ? 10'(1) << dest_memory : 10'd0);
  assign fetch_busy = {6'b111111, fetch_port_busy} | (cand_take ? 16'(1) << cand_memory : 16'd0)
                      | (state_issued_q != 4'd9 ? 16'(1) << state_memory_q : 16'd0);
  assign rd_ready = !fetch_busy[rd_memory];

  logic [9:0] write_hit;
  logic [9:0] read_hit;
  logic [9:0] cand_hit;
  logic [9:0] fetch_hit;
  logic [9:0] state_hit;
  logic [8:0] read_address;

  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      write_hit[memory] = write_valid && write_memory == 4'(memory);
      read_hit[memory] = (issue && issue_memory == 4'(memory))
                         || (start_merge && (start_best == 4'(memory) || start_split == 4'(memory)));
      cand_hit[memory] = cand_write && {1'b0, cand_memory} == 4'(memory);
      fetch_hit[memory] = rd_valid && rd_ready && rd_memory == 4'(memory);
      state_hit[memory] = state_fire && state_memory == 4'(memory);
    end
  end

  logic [15:0] port_taken;

  assign port_taken = {6'd0, write_hit | read_hit | cand_hit | fetch_hit};
  assign state_fire = state_request && !port_taken[state_memory];

  assign read_address = start_merge ? {3'b000, start_word} : issue_address;

  // ===========================================================================
  // PIN ROWS
  // ===========================================================================

  logic [9:0]  enable_q;
  logic [9:0]  write_q;
  logic [9:0]  read_flag_q;
  logic [8:0]  address_q [MEMORIES];
  logic [63:0] data_q [MEMORIES];
  logic [7:0]  byte_enable_q [MEMORIES];
  logic [63:0] read_data [MEMORIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
      read_flag_q <= '0;
    end else begin
      enable_q <= write_hit | read_hit | cand_hit | fetch_hit | state_hit;
      write_q <= write_hit | cand_hit;
      read_flag_q <= enable_q & ~write_q;
    end
  end

  // Each row loads through a clock gate on its own load condition, in place of a hold multiplexer.
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_pin_row
    logic        data_load;
    logic        address_load;
    logic        data_clock;
    logic        address_clock;
    logic        read_clock;
    logic [8:0]  address_row_q;
    logic [63:0] data_row_q;
    logic [7:0]  byte_enable_row_q;
    logic [63:0] read_row_q;

    assign data_load = write_hit[memory] | cand_hit[memory];
    assign address_load = write_hit[memory] | cand_hit[memory] | read_hit[memory] | state_hit[memory]
                          | fetch_hit[memory];

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_flag_q[memory]),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge data_clock) begin
      if (write_hit[memory]) begin
        data_row_q <= write_data;
        byte_enable_row_q <= write_byte_enable;
      end else begin
        data_row_q <= cand_write_data;
        byte_enable_row_q <= cand_write_byte_enable;
      end
    end

    always_ff @(posedge address_clock) begin
      if (write_hit[memory]) begin
        address_row_q <= write_address;
      end else if (cand_hit[memory]) begin
        address_row_q <= {3'b000, cand_write_address};
      end else if (read_hit[memory]) begin
        address_row_q <= read_address;
      end else if (state_hit[memory]) begin
        address_row_q <= state_address;
      end else begin
        address_row_q <= rd_address;
      end
    end

    always_ff @(posedge read_clock) begin
      read_row_q <= read_data[memory];
    end

    assign address_q[memory] = address_row_q;
    assign data_q[memory] = data_row_q;
    assign byte_enable_q[memory] = byte_enable_row_q;
    assign read_q[memory] = read_row_q;
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_copy
    assign copy_enable[copy] = enable_q[copy];
    assign copy_write[copy] = write_q[copy];
    assign copy_address[6 * copy +: 6] = address_q[copy][5:0];
    assign copy_write_data[64 * copy +: 64] = data_q[copy];
    assign copy_byte_enable[8 * copy +: 8] = byte_enable_q[copy];
    assign read_data[copy] = copy_read_data[64 * copy +: 64];
  end

  assign pixel_enable = enable_q[8];
  assign pixel_write = write_q[8];
  assign pixel_address = address_q[8];
  assign pixel_write_data = data_q[8];
  assign pixel_byte_enable = byte_enable_q[8];
  assign read_data[8] = pixel_read_data;

  assign mode_enable = enable_q[9];
  assign mode_write = write_q[9];
  assign mode_address = address_q[9];
  assign mode_write_data = data_q[9][31:0];
  assign mode_byte_enable = byte_enable_q[9][3:0];
  assign read_data[9] = {32'd0, mode_read_data};

  // ===========================================================================
  // FETCH RETURN
  // ===========================================================================

  // Data returns three cycles after the request: address register, SRAM
  // read, read-data register.
  logic [2:0] fetch_stage_q;
  logic [3:0] fetch_memory_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage_q <= '0;
    end else begin
      fetch_stage_q <= {fetch_stage_q[1:0], rd_valid && rd_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      fetch_memory_q[0] <= rd_memory;
    end
    if (fetch_stage_q[0]) begin
      fetch_memory_q[1] <= fetch_memory_q[0];
    end
    if (fetch_stage_q[1]) begin
      fetch_memory_q[2] <= fetch_memory_q[1];
    end
  end

  assign rd_data_valid = fetch_stage_q[2];
  assign rd_data = read_word(read_q, fetch_memory_q[2]);

  // ===========================================================================
  // DECISION LATENCY
  // ===========================================================================

  // Edges from the last cost accepted at the pins up to the first write of a
  // merge into the parent's split copy, or of the root's write-back into the
  // line buffer
  logic [3:0] latency_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_q <= '1;
    end else if (cost_accepted) begin
      latency_q <= 4'd1;
    end else if (latency_q != '1) begin
      latency_q <= latency_q + 4'd1;
    end
  end

  // The checks wait for the reset, since the state is unknown before it.
  always_ff @(posedge clk) begin
    if (rst_n && first_write) begin
      assert (latency_q <= 4'd6)
      else $error("merge wrote its first word %0d edges after the cost, more than 7", latency_q + 4'd1);
      assert (!stage_valid_q[2])
      else $error("first word of a merge met another write of the mover");
    end
    if (rst_n && issue && write_valid) begin
      assert (issue_memory != write_memory)
      else $error("mover read and write met on memory %0d", write_memory);
    end
  end

endmodule
