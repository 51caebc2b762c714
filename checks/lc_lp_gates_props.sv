// Proves that the low-power merge crossbar and skid buffer match A1's, cycle by cycle, from reset.

// Each width of the top's skid buffers, A1's unit beside the gated one, with the same free inputs.
// The kit's clock gate model runs as it is, with scan_en tied low (functional mode).
module lc_lp_skid_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   in_valid,
  input  logic [3:0]   out_ready,
  input  logic [128:0] in_data
);

  logic started_q = 1'b0;
  logic registers_equal;
  logic outputs_equal;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // PAIRS
  localparam int WIDTHS [4] = '{72, 62, 129, 64};
  logic [3:0] pair_registers;
  logic [3:0] pair_outputs;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam int WIDTH = WIDTHS[pair];
    logic             a1_in_ready;
    logic             a1_out_valid;
    logic [WIDTH-1:0] a1_out_data;
    logic             lp_in_ready;
    logic             lp_out_valid;
    logic [WIDTH-1:0] lp_out_data;

    skid_buffer_a1 #(.WIDTH(WIDTH)) u_a1 (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid[pair]),
      .in_ready  (a1_in_ready),
      .in_data   (in_data[WIDTH-1:0]),
      .out_valid (a1_out_valid),
      .out_ready (out_ready[pair]),
      .out_data  (a1_out_data)
    );

    skid_buffer #(.WIDTH(WIDTH)) u_lp (
      .clk       (clk),
      .scan_en   (1'b0),
      .rst_n     (rst_n),
      .in_valid  (in_valid[pair]),
      .in_ready  (lp_in_ready),
      .in_data   (in_data[WIDTH-1:0]),
      .out_valid (lp_out_valid),
      .out_ready (out_ready[pair]),
      .out_data  (lp_out_data)
    );

    assign pair_registers[pair] = u_a1.in_ready_q == u_lp.in_ready_q && u_a1.out_valid_q == u_lp.out_valid_q
                                  && u_a1.skid_valid_q == u_lp.skid_valid_q && u_a1.out_data_q == u_lp.out_data_q
                                  && u_a1.skid_data_q == u_lp.skid_data_q;
    assign pair_outputs[pair] = a1_in_ready == lp_in_ready && a1_out_valid == lp_out_valid && a1_out_data == lp_out_data;
  end

  assign registers_equal = &pair_registers;
  assign outputs_equal = &pair_outputs;

  // Every register has a reset, so the pairs start equal once it has been applied.
  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end else begin
      skid_registers_equal: assert (registers_equal);
      skid_outputs_equal: assert (outputs_equal);
    end
  end

  // The widest pair takes a word into its skid register while the output waits, and sends it.
  always_comb begin
    if (started_q && rst_n) begin
      skid_word_sent: cover (g_pair[2].u_lp.skid_valid_q && out_ready[2] && g_pair[2].lp_out_data == g_pair[2].u_lp.skid_data_q
                             && g_pair[2].lp_out_data != '0);
    end
  end

endmodule

// A1's crossbar beside the gated one, with every input free and shared. The registers without a
// reset are taken equal in the first cycle, as the same power-up of both, and every register and
// output must then stay equal. scan_en is held low (functional mode).
module lc_lp_xbar_proof (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            rst_n,
  input  logic [511:0]    copy_read_data,
  input  logic [63:0]     pixel_read_data,
  input  logic [31:0]     mode_read_data,
  input  logic            cand_take,
  input  logic [2:0]      cand_memory,
  input  logic            cand_direct,
  input  logic [1:0]      cand_quadrant,
  input  logic [5:0]      cand_address,
  input  logic [63:0]     cand_data,
  input  logic            direct_close,
  input  logic            rd_valid,
  input  logic [3:0]      rd_memory,
  input  logic [8:0]      rd_address,
  input  logic            merge_start,
  input  logic [2:0]      cu_x8,
  input  logic [2:0]      cu_y8,
  input  logic [1:0]      cu_top,
  input  logic [1:0]      cu_first_inside,
  input  logic [2:0]      split_select,
  input  logic            leaf_select,
  input  logic [2:0]      level_split,
  input  logic            chain_done,
  input  logic [4:0]      ctu_column,
  input  logic            move_valid,
  input  logic            move_raw,
  input  logic [3:0]      move_source_memory,
  input  logic [8:0]      move_source_address,
  input  logic [5:0]      move_word,
  input  logic [2:0]      move_byte,
  input  logic [1:0]      move_length,
  input  logic [3:0]      move_dest_memory,
  input  logic [8:0]      move_dest_address,
  input  logic [2:0]      move_dest_byte,
  input  logic            move_last,
  input  logic            cost_accepted
);

  // OUTPUTS OF BOTH
  logic [7:0]      a1_copy_enable;
  logic [7:0]      lp_copy_enable;
  logic [7:0]      a1_copy_write;
  logic [7:0]      lp_copy_write;
  logic [47:0]     a1_copy_address;
  logic [47:0]     lp_copy_address;
  logic [511:0]    a1_copy_write_data;
  logic [511:0]    lp_copy_write_data;
  logic [63:0]     a1_copy_byte_enable;
  logic [63:0]     lp_copy_byte_enable;
  logic            a1_pixel_enable;
  logic            lp_pixel_enable;
  logic            a1_pixel_write;
  logic            lp_pixel_write;
  logic [8:0]      a1_pixel_address;
  logic [8:0]      lp_pixel_address;
  logic [63:0]     a1_pixel_write_data;
  logic [63:0]     lp_pixel_write_data;
  logic [7:0]      a1_pixel_byte_enable;
  logic [7:0]      lp_pixel_byte_enable;
  logic            a1_mode_enable;
  logic            lp_mode_enable;
  logic            a1_mode_write;
  logic            lp_mode_write;
  logic [8:0]      a1_mode_address;
  logic [8:0]      lp_mode_address;
  logic [31:0]     a1_mode_write_data;
  logic [31:0]     lp_mode_write_data;
  logic [3:0]      a1_mode_byte_enable;
  logic [3:0]      lp_mode_byte_enable;
  logic [7:0]      a1_copy_busy;
  logic [7:0]      lp_copy_busy;
  logic            a1_rd_ready;
  logic            lp_rd_ready;
  logic            a1_rd_data_valid;
  logic            lp_rd_data_valid;
  logic [63:0]     a1_rd_data;
  logic [63:0]     lp_rd_data;
  logic            a1_merge_done;
  logic            lp_merge_done;
  logic            a1_merge_settled;
  logic            lp_merge_settled;
  logic            a1_writeback_start;
  logic            lp_writeback_start;
  logic            a1_writeback_done;
  logic            lp_writeback_done;
  logic [575:0]    a1_start_state;
  logic [575:0]    lp_start_state;
  logic [3:0]      a1_state_words;
  logic [3:0]      lp_state_words;
  logic            a1_state_started;
  logic            lp_state_started;
  logic [5:0]      a1_first_word;
  logic [5:0]      lp_first_word;
  logic            a1_move_ready;
  logic            lp_move_ready;

  merge_xbar_a1 u_a1 (
    .*,
    .copy_enable          (a1_copy_enable),
    .copy_write           (a1_copy_write),
    .copy_address         (a1_copy_address),
    .copy_write_data      (a1_copy_write_data),
    .copy_byte_enable     (a1_copy_byte_enable),
    .pixel_enable         (a1_pixel_enable),
    .pixel_write          (a1_pixel_write),
    .pixel_address        (a1_pixel_address),
    .pixel_write_data     (a1_pixel_write_data),
    .pixel_byte_enable    (a1_pixel_byte_enable),
    .mode_enable          (a1_mode_enable),
    .mode_write           (a1_mode_write),
    .mode_address         (a1_mode_address),
    .mode_write_data      (a1_mode_write_data),
    .mode_byte_enable     (a1_mode_byte_enable),
    .copy_busy            (a1_copy_busy),
    .rd_ready             (a1_rd_ready),
    .rd_data_valid        (a1_rd_data_valid),
    .rd_data              (a1_rd_data),
    .merge_done           (a1_merge_done),
    .merge_settled        (a1_merge_settled),
    .writeback_start      (a1_writeback_start),
    .writeback_done       (a1_writeback_done),
    .start_state          (a1_start_state),
    .state_words          (a1_state_words),
    .state_started        (a1_state_started),
    .first_word           (a1_first_word),
    .move_ready           (a1_move_ready)
  );

  merge_xbar u_lp (
    .*,
    .copy_enable          (lp_copy_enable),
    .copy_write           (lp_copy_write),
    .copy_address         (lp_copy_address),
    .copy_write_data      (lp_copy_write_data),
    .copy_byte_enable     (lp_copy_byte_enable),
    .pixel_enable         (lp_pixel_enable),
    .pixel_write          (lp_pixel_write),
    .pixel_address        (lp_pixel_address),
    .pixel_write_data     (lp_pixel_write_data),
    .pixel_byte_enable    (lp_pixel_byte_enable),
    .mode_enable          (lp_mode_enable),
    .mode_write           (lp_mode_write),
    .mode_address         (lp_mode_address),
    .mode_write_data      (lp_mode_write_data),
    .mode_byte_enable     (lp_mode_byte_enable),
    .copy_busy            (lp_copy_busy),
    .rd_ready             (lp_rd_ready),
    .rd_data_valid        (lp_rd_data_valid),
    .rd_data              (lp_rd_data),
    .merge_done           (lp_merge_done),
    .merge_settled        (lp_merge_settled),
    .writeback_start      (lp_writeback_start),
    .writeback_done       (lp_writeback_done),
    .start_state          (lp_start_state),
    .state_words          (lp_state_words),
    .state_started        (lp_state_started),
    .first_word           (lp_first_word),
    .move_ready           (lp_move_ready)
  );

  logic outputs_equal;

  assign outputs_equal = a1_copy_enable == lp_copy_enable
                         && a1_copy_write == lp_copy_write
                         && a1_copy_address == lp_copy_address
                         && a1_copy_write_data == lp_copy_write_data
                         && a1_copy_byte_enable == lp_copy_byte_enable
                         && a1_pixel_enable == lp_pixel_enable
                         && a1_pixel_write == lp_pixel_write
                         && a1_pixel_address == lp_pixel_address
                         && a1_pixel_write_data == lp_pixel_write_data
                         && a1_pixel_byte_enable == lp_pixel_byte_enable
                         && a1_mode_enable == lp_mode_enable
                         && a1_mode_write == lp_mode_write
                         && a1_mode_address == lp_mode_address
                         && a1_mode_write_data == lp_mode_write_data
                         && a1_mode_byte_enable == lp_mode_byte_enable
                         && a1_copy_busy == lp_copy_busy
                         && a1_rd_ready == lp_rd_ready
                         && a1_rd_data_valid == lp_rd_data_valid
                         && a1_rd_data == lp_rd_data
                         && a1_merge_done == lp_merge_done
                         && a1_merge_settled == lp_merge_settled
                         && a1_writeback_start == lp_writeback_start
                         && a1_writeback_done == lp_writeback_done
                         && a1_start_state == lp_start_state
                         && a1_state_words == lp_state_words
                         && a1_state_started == lp_state_started
                         && a1_first_word == lp_first_word
                         && a1_move_ready == lp_move_ready;

  // REGISTERS OF BOTH
  logic state_equal;
  logic rows_equal;
  logic [8:0] words_equal;
  logic [9:0] memories_equal;
  logic [2:0] stages_equal;

  assign state_equal = u_a1.active_q == u_lp.active_q
                       && u_a1.writeback_q == u_lp.writeback_q
                       && u_a1.decided_q == u_lp.decided_q
                       && u_a1.top_q == u_lp.top_q
                       && u_a1.x8_q == u_lp.x8_q
                       && u_a1.y8_q == u_lp.y8_q
                       && u_a1.first_inside_q == u_lp.first_inside_q
                       && u_a1.select_q == u_lp.select_q
                       && u_a1.leaf_q == u_lp.leaf_q
                       && u_a1.ports_q == u_lp.ports_q
                       && u_a1.first_pending_q == u_lp.first_pending_q
                       && u_a1.first_wait_q == u_lp.first_wait_q
                       && u_a1.first_best_q == u_lp.first_best_q
                       && u_a1.first_split_q == u_lp.first_split_q
                       && u_a1.first_word_q == u_lp.first_word_q
                       && u_a1.first_address_q == u_lp.first_address_q
                       && u_a1.sequence_q == u_lp.sequence_q
                       && u_a1.word_q == u_lp.word_q
                       && u_a1.held_q == u_lp.held_q
                       && u_a1.held_raw_q == u_lp.held_raw_q
                       && u_a1.held_length_q == u_lp.held_length_q
                       && u_a1.held_byte_q == u_lp.held_byte_q
                       && u_a1.held_low_memory_q == u_lp.held_low_memory_q
                       && u_a1.held_high_memory_q == u_lp.held_high_memory_q
                       && u_a1.held_low_address_q == u_lp.held_low_address_q
                       && u_a1.held_high_address_q == u_lp.held_high_address_q
                       && u_a1.held_low_half_q == u_lp.held_low_half_q
                       && u_a1.held_high_half_q == u_lp.held_high_half_q
                       && u_a1.held_dest_memory_q == u_lp.held_dest_memory_q
                       && u_a1.held_dest_address_q == u_lp.held_dest_address_q
                       && u_a1.held_dest_byte_q == u_lp.held_dest_byte_q
                       && u_a1.held_corner_q == u_lp.held_corner_q
                       && u_a1.second_half_q == u_lp.second_half_q
                       && u_a1.stage_valid_q == u_lp.stage_valid_q
                       && u_a1.state_written_q == u_lp.state_written_q
                       && u_a1.state_words_q == u_lp.state_words_q
                       && u_a1.written_below_q == u_lp.written_below_q
                       && u_a1.corner_q == u_lp.corner_q
                       && u_a1.corner_mask_q == u_lp.corner_mask_q
                       && u_a1.writeback_started_q == u_lp.writeback_started_q
                       && u_a1.last_issued_q == u_lp.last_issued_q
                       && u_a1.state_pending_q == u_lp.state_pending_q
                       && u_a1.state_memory_q == u_lp.state_memory_q
                       && u_a1.state_issued_q == u_lp.state_issued_q
                       && u_a1.state_stage_q == u_lp.state_stage_q
                       && u_a1.enable_q == u_lp.enable_q
                       && u_a1.write_q == u_lp.write_q
                       && u_a1.read_flag_q == u_lp.read_flag_q
                       && u_a1.fetch_stage_q == u_lp.fetch_stage_q
                       && u_a1.latency_q == u_lp.latency_q
                       && &words_equal && &stages_equal;

  for (genvar word = 0; word < 9; word++) begin : g_word
    assign words_equal[word] = u_a1.g_start_word[word].state_word_q == u_lp.g_start_word[word].state_word_q;
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    assign stages_equal[stage] = u_a1.stage_source_q[stage] == u_lp.stage_source_q[stage]
                                 && u_a1.stage_rotate_q[stage] == u_lp.stage_rotate_q[stage]
                                 && u_a1.stage_dest_q[stage] == u_lp.stage_dest_q[stage]
                                 && u_a1.stage_address_q[stage] == u_lp.stage_address_q[stage]
                                 && u_a1.stage_byte_enable_q[stage] == u_lp.stage_byte_enable_q[stage]
                                 && u_a1.stage_corner_q[stage] == u_lp.stage_corner_q[stage]
                                 && u_a1.state_index_q[stage] == u_lp.state_index_q[stage]
                                 && u_a1.fetch_memory_q[stage] == u_lp.fetch_memory_q[stage];
  end

  // The gated pin rows
  for (genvar memory = 0; memory < 10; memory++) begin : g_memory
    assign memories_equal[memory] = u_a1.address_q[memory] == u_lp.address_q[memory]
                                    && u_a1.data_q[memory] == u_lp.data_q[memory]
                                    && u_a1.byte_enable_q[memory] == u_lp.byte_enable_q[memory]
                                    && u_a1.read_q[memory] == u_lp.read_q[memory];
  end

  assign rows_equal = &memories_equal;

  // START
  // clk starts low, so that no edge is taken from the free past values that the prover keeps for
  // each clock and gated clock. The latch is set in the first step exactly when clk is low there.
  logic started_q = 1'b0;
  logic clock_was_low = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_latch begin
    if (!clk) begin
      clock_was_low = 1'b1;
    end
  end

  always_comb begin
    assume (!scan_en);
    assume (clock_was_low);
    if (!started_q) begin
      assume (!rst_n);
      assume (state_equal);
      assume (rows_equal);
    end else begin
      xbar_rows_equal: assert (rows_equal);
      xbar_state_equal: assert (state_equal);
      xbar_outputs_equal: assert (outputs_equal);
    end
  end

  // A candidate word written to a copy, and a fetch that reads data back
  always_comb begin
    if (started_q && rst_n) begin
      candidate_written: cover (lp_copy_enable[3] && lp_copy_write[3] && lp_copy_write_data[64 * 3 +: 64] != '0);
      fetch_returned: cover (lp_rd_data_valid && lp_rd_data != '0);
    end
  end

endmodule
