// Quadtree walk of a CTU with the engine handshakes, fetch ordering and CTU sequencing.
module qt_walk (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION AND STATUS
  input  logic        enable,
  input  logic        set_request,
  output logic        set_take,
  input  logic [7:0]  width8,
  input  logic [7:0]  height8,
  input  logic        error_clear,
  output logic        status_running,
  output logic        status_idle,
  output logic        err_last,
  output logic [4:0]  ctu_column,
  output logic [4:0]  ctu_row,
  output logic        ctu_last,
  output logic        ctu_start,
  output logic [20:0] crossing_flags,

  // WEST PORTS
  input  logic        cand_valid,
  input  logic        cand_last,
  output logic        cand_ready,
  output logic        cand_tag,
  input  logic        cand_skid_ready,
  input  logic        cand_skid_valid,
  input  logic        cand_skid_tag,
  input  logic        cand_skid_last,
  input  logic [5:0]  cand_skid_word,
  output logic        cand_take,
  output logic [2:0]  cand_memory,        // copy that takes the head's words
  output logic        cand_direct,
  output logic [1:0]  cand_quadrant,
  input  logic        cost_valid,
  output logic        cost_ready,
  input  logic        cost_skid_ready,
  input  logic        cost_skid_valid,
  output logic        cost_take,
  input  logic        set_sent,

  // CU OF THE COST, DECISIONS AND MERGES
  output logic [1:0]  cu_depth,
  output logic [2:0]  cu_x8,
  output logic [2:0]  cu_y8,
  output logic [1:0]  cu_top,
  output logic [1:0]  cu_first_inside,
  output logic [2:0]  split_select,
  output logic        leaf_select,
  input  logic [7:0]  copy_busy,
  output logic        merge_start,
  output logic        direct_close,
  input  logic        merge_done,
  input  logic        merge_settled,
  input  logic        writeback_done,
  input  logic        decide_valid,
  input  logic [1:0]  decide_level,
  input  logic        decide_split,
  input  logic        dec_held,

  // FETCH REQUESTS
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [1:0]  fetch_depth,
  output logic [2:0]  fetch_x8,
  output logic [2:0]  fetch_y8,
  output logic [4:0]  fetch_ctu_column,
  output logic [4:0]  fetch_ctu_row,
  output logic [7:0]  fetch_width8,
  output logic [7:0]  fetch_height8,
  output logic        fetch_picture_start,
  output logic [2:0]  fetch_split_select,
  input  logic        fetch_done
);

  // ===========================================================================
  // CTU SEQUENCE
  // ===========================================================================

  logic       in_ctu_q;                // from the start of a CTU to its write-back
  logic       taking_q;                // the cycle after a configuration set is taken
  logic [4:0] column_q;
  logic [4:0] row_q;
  logic [4:0] last_column;
  logic [4:0] last_row;
  logic       boundary;
  logic       outside_picture;
  logic       start;
  logic       running_q;
  logic       idle_q;

  assign last_column = 5'((width8 - 8'd1) >> 3);
  assign last_row = 5'((height8 - 8'd1) >> 3);
  assign outside_picture = {column_q, 3'b000} >= width8 || {row_q, 3'b000} >= height8;
  assign boundary = !in_ctu_q && !taking_q;

  // A waiting configuration set is taken before anything else at a boundary.
  // The new size is in force one cycle later, when the position is checked.
  assign set_take = boundary && set_request;
  assign start = boundary && !set_request && enable && !dec_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ctu_q <= 1'b0;
      taking_q <= 1'b0;
      column_q <= '0;
      row_q <= '0;
    end else begin
      taking_q <= set_take;
      if (start) begin
        in_ctu_q <= 1'b1;
      end else if (writeback_done) begin
        in_ctu_q <= 1'b0;
      end
      if (taking_q && outside_picture) begin
        column_q <= '0;
        row_q <= '0;
      end else if (writeback_done) begin
        if (column_q == last_column) begin
          column_q <= '0;
          row_q <= row_q == last_row ? 5'd0 : row_q + 5'd1;
        end else begin
          column_q <= column_q + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      running_q <= enable;
      idle_q <= boundary && !enable && !dec_held;
    end
  end

  assign status_running = running_q;
  assign status_idle = idle_q;
  assign ctu_column = column_q;
  assign ctu_row = row_q;
  assign ctu_last = column_q == last_column && row_q == last_row;
  assign ctu_start = start;

  // ===========================================================================
  // NODE ITERATOR
  // ===========================================================================

  // The iterator runs ahead of the engines and stops on each evaluated CU
  // until its fetch request has been accepted.
  localparam logic [1:0] CHECK    = 2'd0;
  localparam logic [1:0] ADVANCE  = 2'd1;
  localparam logic [1:0] FOUND    = 2'd2;
  localparam logic [1:0] FINISHED = 2'd3;

  logic [1:0]  walk_mode_q;
  logic [1:0]  walk_depth_q;
  logic [2:0]  walk_x8_q;
  logic [2:0]  walk_y8_q;
  logic        walk_first_child_q;
  logic [20:0] crossing_q;

  logic [8:0]  ctu_x8;
  logic [8:0]  ctu_y8;
  logic [3:0]  node_size;
  logic [8:0]  node_x8;
  logic [8:0]  node_y8;
  logic        node_inside;
  logic [4:0]  node_flag;

  assign ctu_x8 = {1'b0, column_q, 3'b000};
  assign ctu_y8 = {1'b0, row_q, 3'b000};
  assign node_size = 4'd8 >> walk_depth_q;
  assign node_x8 = ctu_x8 + 9'(walk_x8_q);
  assign node_y8 = ctu_y8 + 9'(walk_y8_q);
  assign node_inside = node_x8 + 9'(node_size) <= 9'(width8) && node_y8 + 9'(node_size) <= 9'(height8);

  always_comb begin
    case (walk_depth_q)
      2'd0: node_flag = 5'd0;
      2'd1: node_flag = 5'd1 + 5'({walk_y8_q[2], walk_x8_q[2]});
      default: node_flag = 5'd5 + 5'({walk_y8_q[2], walk_x8_q[2], walk_y8_q[1], walk_x8_q[1]});
    endcase
  end

  // Next sibling that is not outside the picture
  logic [2:0] parent_x8;
  logic [2:0] parent_y8;
  logic [1:0] quadrant;
  logic       right_outside;
  logic       bottom_outside;
  logic       sibling_found;
  logic [1:0] sibling;

  assign parent_x8 = walk_x8_q & ~node_size[2:0];
  assign parent_y8 = walk_y8_q & ~node_size[2:0];
  assign right_outside = ctu_x8 + 9'(parent_x8) + 9'(node_size) >= 9'(width8);
  assign bottom_outside = ctu_y8 + 9'(parent_y8) + 9'(node_size) >= 9'(height8);

  always_comb begin
    case (walk_depth_q)
      2'd1: quadrant = {walk_y8_q[2], walk_x8_q[2]};
      2'd2: quadrant = {walk_y8_q[1], walk_x8_q[1]};
      default: quadrant = {walk_y8_q[0], walk_x8_q[0]};
    endcase
    sibling_found = 1'b0;
    sibling = 2'd0;
    case (quadrant)
      2'd0: begin
        if (!right_outside) begin
          sibling_found = 1'b1;
          sibling = 2'd1;
        end else if (!bottom_outside) begin
          sibling_found = 1'b1;
          sibling = 2'd2;
        end
      end
      2'd1: begin
        sibling_found = !bottom_outside;
        sibling = 2'd2;
      end
      2'd2: begin
        sibling_found = !right_outside;
        sibling = 2'd3;
      end
      default: begin
        sibling_found = 1'b0;
      end
    endcase
  end

  logic fetch_accept;

  assign fetch_accept = fetch_valid && fetch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_mode_q <= FINISHED;
      walk_depth_q <= '0;
      walk_x8_q <= '0;
      walk_y8_q <= '0;
      walk_first_child_q <= 1'b0;
      crossing_q <= '0;
    end else if (start) begin
      walk_mode_q <= CHECK;
      walk_depth_q <= '0;
      walk_x8_q <= '0;
      walk_y8_q <= '0;
      walk_first_child_q <= 1'b0;
      crossing_q <= '0;
    end else begin
      case (walk_mode_q)
        CHECK: begin
          if (node_inside) begin
            walk_mode_q <= FOUND;
          end else begin
            crossing_q[node_flag] <= 1'b1;
            walk_depth_q <= walk_depth_q + 2'd1;
          end
        end
        ADVANCE: begin
          walk_first_child_q <= 1'b0;
          if (walk_depth_q == 2'd0) begin
            walk_mode_q <= FINISHED;
          end else if (sibling_found) begin
            walk_mode_q <= CHECK;
            walk_x8_q <= sibling[0] ? parent_x8 | node_size[2:0] : parent_x8;
            walk_y8_q <= sibling[1] ? parent_y8 | node_size[2:0] : parent_y8;
          end else begin
            walk_depth_q <= walk_depth_q - 2'd1;
            walk_x8_q <= parent_x8;
            walk_y8_q <= parent_y8;
          end
        end
        FOUND: begin
          if (fetch_accept) begin
            if (walk_depth_q == 2'd3) begin
              walk_mode_q <= ADVANCE;
            end else begin
              walk_mode_q <= CHECK;
              walk_depth_q <= walk_depth_q + 2'd1;
              walk_first_child_q <= 1'b1;
            end
          end
        end
        default: begin
          walk_mode_q <= FINISHED;
        end
      endcase
    end
  end

  assign crossing_flags = crossing_q;

  // ===========================================================================
  // CLOSING CHAIN OF THE FOUND CU
  // ===========================================================================

  // For a depth-3 CU, the nodes that close with its cost reach up to the
  // depth found_top, and its ancestors of a depth below found_first_inside
  // cross the picture edge.
  logic [2:0] level_inside;
  logic [2:0] level_last;
  logic [1:0] found_top;
  logic [1:0] found_first_inside;

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      logic [2:0] mask;
      logic [8:0] level_x8;
      logic [8:0] level_y8;
      logic [8:0] size;
      logic [8:0] half;
      logic [1:0] child;
      logic       right_out;
      logic       bottom_out;
      mask = 3'b111 << (3 - level);
      level_x8 = ctu_x8 + 9'(walk_x8_q & mask);
      level_y8 = ctu_y8 + 9'(walk_y8_q & mask);
      size = 9'd8 >> level;
      half = 9'd4 >> level;
      child = {walk_y8_q[2 - level], walk_x8_q[2 - level]};
      right_out = level_x8 + half >= 9'(width8);
      bottom_out = level_y8 + half >= 9'(height8);
      level_inside[level] = level_x8 + size <= 9'(width8) && level_y8 + size <= 9'(height8);
      case (child)
        2'd0: level_last[level] = right_out && bottom_out;
        2'd1: level_last[level] = bottom_out;
        2'd2: level_last[level] = right_out;
        default: level_last[level] = 1'b1;
      endcase
    end
    if (!level_last[2]) begin
      found_top = 2'd3;
    end else if (!level_last[1]) begin
      found_top = 2'd2;
    end else if (!level_last[0]) begin
      found_top = 2'd1;
    end else begin
      found_top = 2'd0;
    end
    if (level_inside[0]) begin
      found_first_inside = 2'd0;
    end else if (level_inside[1]) begin
      found_first_inside = 2'd1;
    end else if (level_inside[2]) begin
      found_first_inside = 2'd2;
    end else begin
      found_first_inside = 2'd3;
    end
  end

  // ===========================================================================
  // CU QUEUE
  // ===========================================================================

  // Head is the CU whose candidate and cost the engines owe. A second entry
  // exists only for a first child fetched ahead of its parent's cost.
  logic [1:0] count_q;
  logic [1:0] head_depth_q;
  logic [2:0] head_x8_q;
  logic [2:0] head_y8_q;
  logic [1:0] head_top_q;
  logic [1:0] head_first_inside_q;
  logic [1:0] next_depth_q;
  logic [2:0] next_x8_q;
  logic [2:0] next_y8_q;
  logic [1:0] next_top_q;
  logic [1:0] next_first_inside_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 2'(fetch_accept) - 2'(cost_take);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept && (count_q == 2'd0 || (count_q == 2'd1 && cost_take))) begin
      head_depth_q <= walk_depth_q;
      head_x8_q <= walk_x8_q;
      head_y8_q <= walk_y8_q;
      head_top_q <= found_top;
      head_first_inside_q <= found_first_inside;
    end else if (cost_take && count_q == 2'd2) begin
      head_depth_q <= next_depth_q;
      head_x8_q <= next_x8_q;
      head_y8_q <= next_y8_q;
      head_top_q <= next_top_q;
      head_first_inside_q <= next_first_inside_q;
    end
    if (fetch_accept && count_q == 2'd1 && !cost_take) begin
      next_depth_q <= walk_depth_q;
      next_x8_q <= walk_x8_q;
      next_y8_q <= walk_y8_q;
      next_top_q <= found_top;
      next_first_inside_q <= found_first_inside;
    end
  end

  assign cu_depth = head_depth_q;
  assign cu_x8 = head_x8_q;
  assign cu_y8 = head_y8_q;
  assign cu_top = head_top_q;
  assign cu_first_inside = head_first_inside_q;

  // ===========================================================================
  // PING-PONG SELECTS
  // ===========================================================================

  // select_q[k] names the split copy of depth k. It flips when unsplit wins,
  // because the loser becomes the next CU's best copy. The depth-3 copies
  // alternate with every CU.
  logic [2:0] select_q;
  logic       leaf_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
      leaf_q <= 1'b0;
    end else begin
      for (int level = 0; level < 3; level++) begin
        if (decide_valid && !decide_split && decide_level == 2'(level)) begin
          select_q[level] <= ~select_q[level];
        end
      end
      if (cost_take && head_depth_q == 2'd3) begin
        leaf_q <= ~leaf_q;
      end
    end
  end

  assign split_select = select_q;
  assign leaf_select = leaf_q;

  // An 8x8 CU that does not close its parent writes its border straight
  // into the parent's split copy, and its contexts and coder state into a
  // depth-3 copy, where the next set finds its start state. The last inside
  // child, whose parent then closes, writes all its words to a depth-3 copy,
  // from which the merge of the chain takes them.
  assign cand_direct = head_depth_q == 2'd3 && head_top_q == 2'd3;
  assign cand_quadrant = {head_y8_q[0], head_x8_q[0]};

  always_comb begin
    case (head_depth_q)
      2'd0: cand_memory = {2'd0, ~select_q[0]};
      2'd1: cand_memory = {2'd1, ~select_q[1]};
      2'd2: cand_memory = {2'd2, ~select_q[2]};
      default: cand_memory = cand_direct && cand_skid_word < 6'd40 ? {2'd2, select_q[2]} : {2'd3, leaf_q};
    endcase
  end

  // ===========================================================================
  // CANDIDATE WORDS AND COSTS
  // ===========================================================================

  // Words carry the parity of the CU they were accepted for, so the head
  // knows where its own words end even when the cost came without cand_last.
  logic core_tag_q;
  logic cand_done_q;
  logic err_last_q;
  logic merge_busy_q;
  logic cand_for_head;

  assign cand_for_head = cand_skid_valid && cand_skid_tag == core_tag_q && count_q != 2'd0;
  assign cand_take = cand_for_head && !copy_busy[cand_memory];
  assign cost_take = cost_skid_valid && count_q != 2'd0 && (cand_done_q || !cand_for_head) && !merge_busy_q;
  assign merge_start = cost_take && head_depth_q == 2'd3 && !cand_direct;
  assign direct_close = cost_take && cand_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_tag_q <= 1'b0;
      cand_done_q <= 1'b0;
      err_last_q <= 1'b0;
      merge_busy_q <= 1'b0;
    end else begin
      if (cost_take) begin
        core_tag_q <= ~core_tag_q;
        cand_done_q <= 1'b0;
      end else if (cand_take && cand_skid_last) begin
        cand_done_q <= 1'b1;
      end
      if (cost_take && !cand_done_q) begin
        err_last_q <= 1'b1;
      end else if (error_clear) begin
        err_last_q <= 1'b0;
      end
      if (merge_start) begin
        merge_busy_q <= 1'b1;
      end else if (merge_done || writeback_done) begin
        merge_busy_q <= 1'b0;
      end
    end
  end

  assign err_last = err_last_q;

  // ===========================================================================
  // PORT READIES
  // ===========================================================================

  // The readies follow the transfers at the pins: a CU may send words once
  // its set has left in full, and its cost only after its cand_last has been
  // transferred, so a cost never shares an edge with its last word. Candidate
  // words stop after cand_last. Each ready is also held within the room of its
  // skid buffer, whose next in_ready is rebuilt here from its outputs.
  logic [1:0] sets_ahead_q;
  logic       port_done_q;
  logic       port_tag_q;
  logic       cand_ready_q;
  logic       cost_ready_q;

  logic       cand_fire;
  logic       cost_fire;
  logic [1:0] sets_ahead_next;
  logic       port_done_next;
  logic       cand_room;
  logic       cost_room;

  assign cand_fire = cand_valid && cand_ready_q;
  assign cost_fire = cost_valid && cost_ready_q;
  assign sets_ahead_next = sets_ahead_q + 2'(set_sent) - 2'(cost_fire);
  assign port_done_next = !cost_fire && (port_done_q || (cand_fire && cand_last));
  assign cand_room = !cand_skid_valid || cand_take || (!cand_fire && cand_skid_ready);
  assign cost_room = !cost_skid_valid || cost_take || (!cost_fire && cost_skid_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sets_ahead_q <= '0;
      port_done_q <= 1'b0;
      port_tag_q <= 1'b0;
      cand_ready_q <= 1'b0;
      cost_ready_q <= 1'b0;
    end else begin
      sets_ahead_q <= sets_ahead_next;
      port_done_q <= port_done_next;
      port_tag_q <= port_tag_q ^ cost_fire;
      cand_ready_q <= sets_ahead_next != 2'd0 && !port_done_next && cand_room;
      cost_ready_q <= sets_ahead_next != 2'd0 && cost_room && port_done_next;
    end
  end

  assign cand_ready = cand_ready_q;
  assign cost_ready = cost_ready_q;
  assign cand_tag = port_tag_q;

  // ===========================================================================
  // FETCH REQUESTS
  // ===========================================================================

  // A first child may be fetched while its parent waits for its cost, which
  // keeps one set ahead of the engines at most. Every other set waits until
  // the merge of the previous cost is decided.
  logic fetch_busy_q;

  // A set that depends on a cost may be requested in the cycle that the
  // cost is taken, when the CU wrote its words straight into its parent.
  logic head_closing;

  assign head_closing = count_q == 2'd1 && direct_close;
  assign fetch_valid = in_ctu_q && walk_mode_q == FOUND && !fetch_busy_q && (!merge_busy_q || merge_settled)
                       && (walk_first_child_q ? count_q != 2'd2 : count_q == 2'd0 || head_closing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy_q <= 1'b0;
    end else if (fetch_accept) begin
      fetch_busy_q <= 1'b1;
    end else if (fetch_done) begin
      fetch_busy_q <= 1'b0;
    end
  end

  assign fetch_depth = walk_depth_q;
  assign fetch_x8 = walk_x8_q;
  assign fetch_y8 = walk_y8_q;
  assign fetch_ctu_column = column_q;
  assign fetch_ctu_row = row_q;
  assign fetch_width8 = width8;
  assign fetch_height8 = height8;
  assign fetch_picture_start = column_q == 5'd0 && row_q == 5'd0 && walk_x8_q == 3'd0 && walk_y8_q == 3'd0;
  assign fetch_split_select = select_q;

endmodule
