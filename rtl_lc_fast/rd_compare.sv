// Rate-distortion costs, split sums, the split compares and the CTU decision word.
module rd_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lambda,             // bit 15 is Booth digit 8; the rest is read by the product check only
  input  logic [23:0] lambda_digits,      // radix-4 Booth digits 0 to 7 of lambda

  // COSTS
  input  logic        cost_take,
  input  logic [61:0] cost_data,
  input  logic [1:0]  cu_depth,
  input  logic [3:0]  cu_path,            // quadrants at depths 1 and 2
  input  logic [1:0]  cu_top,
  input  logic [1:0]  cu_first_inside,

  // CTU
  input  logic        ctu_start,
  input  logic [20:0] crossing_flags,
  input  logic [4:0]  ctu_column,
  input  logic [4:0]  ctu_row,
  input  logic        ctu_last,
  input  logic        error_clear,

  // DECISIONS
  output logic        decide_valid,
  output logic [1:0]  decide_level,
  output logic        decide_split,
  output logic [2:0]  level_split,
  output logic        chain_done,
  output logic        err_depth,

  // DECISION WORD
  input  logic        dec_room,
  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic        dec_held,

  output logic        clock_enable
);

  // ===========================================================================
  // STAGE 1: RATE PRODUCTS
  // ===========================================================================

  logic        s1_valid_q;
  logic [31:0] s1_distortion_q;
  logic [31:0] s1_rate_q;              // lambda * R
  logic [27:0] s1_split_q;             // lambda * Rs
  logic [1:0]  s1_depth_q;
  logic [3:0]  s1_path_q;
  logic [1:0]  s1_top_q;
  logic [1:0]  s1_first_inside_q;
  logic        err_depth_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      err_depth_q <= 1'b0;
    end else begin
      s1_valid_q <= cost_take;
      if (cost_take && cost_data[61:60] != cu_depth) begin
        err_depth_q <= 1'b1;
      end else if (error_clear) begin
        err_depth_q <= 1'b0;
      end
    end
  end

  logic [31:0] rate_product;
  logic [27:0] split_product;

  // lambda comes as Booth digits registered when the set was taken, so no recode precedes the
  // partial products in this cycle.
  booth_multiply #(.WIDTH(16)) u_rate_product (
    .digits       ({lambda[15], lambda_digits}),
    .multiplicand (cost_data[47:32]),
    .product      (rate_product)
  );

  booth_multiply #(.WIDTH(12)) u_split_product (
    .digits       ({lambda[15], lambda_digits}),
    .multiplicand (cost_data[59:48]),
    .product      (split_product)
  );

  always_ff @(posedge clk) begin
    if (cost_take) begin
      s1_distortion_q <= cost_data[31:0];
      s1_rate_q <= rate_product;
      s1_split_q <= split_product;
      s1_depth_q <= cu_depth;
      s1_path_q <= cu_path;
      s1_top_q <= cu_top;
      s1_first_inside_q <= cu_first_inside;
    end
  end

  assign err_depth = err_depth_q;

  // Both products must equal the plain products of lambda whenever a cost is taken.
  always_ff @(posedge clk) begin
    if (rst_n && cost_take) begin
      assert (rate_product == lambda * cost_data[47:32])
      else $error("lambda * R is %0d from the Booth digits, %0d from lambda %0d", rate_product, 32'(lambda) * 32'(cost_data[47:32]), lambda);
      assert (split_product == lambda * cost_data[59:48])
      else $error("lambda * Rs is %0d from the Booth digits, %0d from lambda %0d", split_product, 28'(lambda) * 28'(cost_data[59:48]), lambda);
    end
  end

  // ===========================================================================
  // STAGE 2: UNSPLIT COST AND SPLIT SUMS
  // ===========================================================================

  // unsplit_q[d] holds J of the open node at depth d. child_sum_q[d] starts at
  // lambda * Rs of that node and collects the final costs of its children.
  logic [43:0] unsplit_q [3];
  logic [43:0] child_sum_q [3];

  logic [43:0] unsplit_cost;
  logic [43:0] split_rate;
  logic [43:0] leaf_sum;

  assign unsplit_cost = 44'(s1_distortion_q) + 44'(s1_rate_q);
  assign split_rate = 44'(s1_split_q);
  assign leaf_sum = child_sum_q[2] + 44'(s1_distortion_q) + 44'(s1_rate_q);

  // ===========================================================================
  // STAGE 3 ON: CLOSING CHAIN
  // ===========================================================================

  // One closing node is compared in each cycle, from depth 2 up to the top of
  // the chain. Both sums that the parent may take are registered beside the
  // compare, and the next compare picks one by the registered decision, so no
  // adder follows a compare within a cycle.
  logic        chain_valid_q;
  logic [1:0]  chain_level_q;
  logic [43:0] chain_split_sum_q;        // children's sum if the node below split
  logic [43:0] chain_whole_sum_q;        // children's sum if it stayed whole
  logic        chain_below_split_q;
  logic [1:0]  chain_top_q;
  logic [1:0]  chain_first_inside_q;
  logic [3:0]  chain_path_q;
  logic        chain_done_q;
  logic        store_q;
  logic [1:0]  store_level_q;
  logic [2:0]  level_split_q;
  logic [20:0] split_flags_q;
  logic        close_q;

  logic [43:0] level_sum;
  logic [43:0] level_unsplit;
  logic [43:0] below_sum;
  logic        split_wins;
  logic        at_top;
  logic        parent_inside;
  logic [4:0]  level_flag;
  logic [1:0]  level_above;

  function automatic logic [43:0] pick(input logic [43:0] values [3], input logic [1:0] index);
    case (index)
      2'd0: return values[0];
      2'd1: return values[1];
      default: return values[2];
    endcase
  endfunction

  assign level_above = chain_level_q - 2'd1;
  assign level_sum = chain_below_split_q ? chain_split_sum_q : chain_whole_sum_q;
  assign level_unsplit = pick(unsplit_q, chain_level_q);
  assign below_sum = pick(child_sum_q, level_above);
  assign split_wins = level_sum < level_unsplit;
  assign at_top = chain_level_q == chain_top_q;
  assign parent_inside = chain_first_inside_q < chain_level_q;

  always_comb begin
    case (chain_level_q)
      2'd0: level_flag = 5'd0;
      2'd1: level_flag = 5'd1 + 5'(chain_path_q[3:2]);
      default: level_flag = 5'd5 + 5'(chain_path_q);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid_q <= 1'b0;
      chain_done_q <= 1'b0;
      store_q <= 1'b0;
      close_q <= 1'b0;
    end else begin
      chain_done_q <= 1'b0;
      store_q <= 1'b0;
      close_q <= 1'b0;
      if (chain_valid_q) begin
        if (at_top || !parent_inside) begin
          chain_valid_q <= 1'b0;
          chain_done_q <= 1'b1;
          store_q <= at_top && parent_inside;
          close_q <= chain_top_q == 2'd0;
        end
      end else if (s1_valid_q && s1_depth_q == 2'd3 && s1_top_q != 2'd3) begin
        if (s1_first_inside_q != 2'd3) begin
          chain_valid_q <= 1'b1;
        end else begin
          chain_done_q <= 1'b1;
          close_q <= s1_top_q == 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid_q) begin
      chain_level_q <= level_above;
      chain_split_sum_q <= below_sum + level_sum;
      chain_whole_sum_q <= below_sum + level_unsplit;
      chain_below_split_q <= split_wins;
      store_level_q <= level_above;
    end else if (s1_valid_q && s1_depth_q == 2'd3) begin
      chain_level_q <= 2'd2;
      chain_split_sum_q <= leaf_sum;
      chain_whole_sum_q <= leaf_sum;
      chain_top_q <= s1_top_q;
      chain_first_inside_q <= s1_first_inside_q;
      chain_path_q <= s1_path_q;
    end
  end

  // Sums and unsplit costs of the open nodes. The final cost of the top of a
  // chain is added to its parent's sum one cycle after its compare.
  always_ff @(posedge clk) begin
    for (int depth = 0; depth < 3; depth++) begin
      if (s1_valid_q && s1_depth_q == 2'(depth)) begin
        unsplit_q[depth] <= unsplit_cost;
      end
    end
    for (int depth = 0; depth < 2; depth++) begin
      if (s1_valid_q && s1_depth_q == 2'(depth)) begin
        child_sum_q[depth] <= split_rate;
      end else if (store_q && store_level_q == 2'(depth)) begin
        child_sum_q[depth] <= chain_below_split_q ? chain_split_sum_q : chain_whole_sum_q;
      end
    end
    if (s1_valid_q && s1_depth_q == 2'd2) begin
      child_sum_q[2] <= split_rate;
    end else if (s1_valid_q && s1_depth_q == 2'd3 && s1_top_q == 2'd3) begin
      child_sum_q[2] <= leaf_sum;
    end
  end

  // Decided splits of the CTU's inside nodes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_split_q <= '0;
      split_flags_q <= '0;
    end else if (ctu_start) begin
      split_flags_q <= '0;
    end else if (chain_valid_q) begin
      level_split_q[chain_level_q] <= split_wins;
      split_flags_q[level_flag] <= split_wins;
    end
  end

  assign decide_valid = chain_valid_q;
  assign decide_level = chain_level_q;
  assign decide_split = split_wins;
  assign level_split = level_split_q;
  assign chain_done = chain_done_q;

  // ===========================================================================
  // DECISION WORD
  // ===========================================================================

  // A flag of the final tree is set only where every ancestor is split too.
  logic [20:0] node_split;
  logic [20:0] final_split;
  logic [63:0] dec_word_q;
  logic        dec_held_q;

  assign node_split = split_flags_q | crossing_flags;

  always_comb begin
    final_split[0] = node_split[0];
    for (int upper = 0; upper < 4; upper++) begin
      final_split[1 + upper] = node_split[1 + upper] && final_split[0];
      for (int lower = 0; lower < 4; lower++) begin
        final_split[5 + 4 * upper + lower] = node_split[5 + 4 * upper + lower] && final_split[1 + upper];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_held_q <= 1'b0;
    end else if (close_q) begin
      dec_held_q <= 1'b1;
    end else if (dec_room) begin
      dec_held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_q) begin
      dec_word_q <= {11'd0, ctu_last, ctu_row, ctu_column, crossing_flags, final_split};
    end
  end

  assign dec_valid = dec_held_q && dec_room;
  assign dec_data = dec_word_q;
  assign dec_held = dec_held_q;

  // The unit's clock runs only while a cost, a chain or a word is in it.
  assign clock_enable = cost_take || s1_valid_q || chain_valid_q || chain_done_q || store_q || close_q || dec_held_q
                        || ctu_start || error_clear;

endmodule
