// Shared constants and helpers of the top-level testbench.
package bench_pkg;

  // REGISTER MAP
  localparam logic [11:0] CTRL_ADDR          = 12'h000;
  localparam logic [11:0] COMMIT_ADDR        = 12'h004;
  localparam logic [11:0] PIC_SIZE_ADDR      = 12'h008;
  localparam logic [11:0] LAMBDA_ADDR        = 12'h00C;
  localparam logic [11:0] STATUS_ADDR        = 12'h010;
  localparam logic [11:0] ACTIVE_SIZE_ADDR   = 12'h014;
  localparam logic [11:0] ACTIVE_LAMBDA_ADDR = 12'h018;
  localparam logic [11:0] ID_ADDR            = 12'h01C;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE        = 32'h4B4D_0100;
  localparam logic [31:0] DEFAULT_SIZE    = {5'd0, 11'd1080, 5'd0, 11'd1920};
  localparam logic [31:0] DEFAULT_LAMBDA  = 32'd64;

  // STATUS FIELDS
  localparam logic [31:0] STATUS_RUNNING   = 32'h0000_0001;
  localparam logic [31:0] STATUS_IDLE      = 32'h0000_0002;

  // TIMING
  localparam real PCLK_PERIOD_NS  = 20.0;
  localparam real MIN_RESET_NS    = 80.0;    // four pclk periods
  localparam int  SNAPSHOT_PCLKS  = 12;      // latency of STATUS and ACTIVE_*

  // The register side's view of rst_n, in pclk edges counted from the change of rst_n
  localparam int  VIEW_FALL_EDGES = 2;       // still high at answer edges 1 and 2 after the assertion
  localparam int  VIEW_RISE_EDGES = 4;       // still low at answer edges 1 to 4 after the release
  localparam int  SNAPSHOT_KEPT_EDGES = 3;   // answers after the assertion that may show the old snapshot
  localparam int  SNAPSHOT_FIRST_EDGE = 6;   // first answer after the release to show the core

  function automatic logic [31:0] size_word(int width, int height);
    return {5'd0, height[10:0], 5'd0, width[10:0]};
  endfunction

  function automatic logic [31:0] status_word(bit running, bit idle, bit err_depth, bit err_last,
                                               int generation, int column, int row);
    return {6'd0, row[4:0], column[4:0], generation[7:0], 2'd0, err_last, err_depth, 2'd0, idle, running};
  endfunction

  // Small generator of its own, so that every simulator draws the same sequence for one seed.
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int set_beats(int depth);
    int size = 64 >> depth;
    return 5 + (size / 4 + 1) + 2 * (size / 8 + 1) + (size / 2 + 4) / 4;
  endfunction

  // Section of a reference set that holds a given beat
  function automatic string section_of(int depth, int beat);
    int size = 64 >> depth;
    int luma = size / 4 + 1;
    int chroma = size / 8 + 1;
    if (beat == 0) return "header";
    if (beat < 5) return $sformatf("contexts beat %0d", beat - 1);
    if (beat < 5 + luma) return $sformatf("luma beat %0d", beat - 5);
    if (beat < 5 + luma + chroma) return $sformatf("Cb beat %0d", beat - 5 - luma);
    if (beat < 5 + luma + 2 * chroma) return $sformatf("Cr beat %0d", beat - 5 - luma - chroma);
    return $sformatf("modes beat %0d", beat - 5 - luma - 2 * chroma);
  endfunction

  // Evaluated CUs of the CTU at (x, y). A node is evaluated exactly when it lies inside the
  // picture, because every ancestor of such a node is inside or crossing and so visited.
  function automatic int evaluated_cus(int x, int y, int width, int height);
    int count = 0;
    for (int size = 64; size >= 8; size /= 2)
      for (int row = y; row < y + 64; row += size)
        for (int column = x; column < x + 64; column += size)
          if (column + size <= width && row + size <= height) count++;
    return count;
  endfunction

  // Choice between two texts; a conditional operator on two literals of unequal length pads the shorter.
  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic string now_us();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", now_us(), text);
  endfunction

  // Ways of offering a cost against its CU's last candidate word
  localparam int OFFER_AFTER = 0;   // once the last word has been transferred
  localparam int OFFER_BEFORE = 1;  // with or while a drawn earlier word of the CU waits
  localparam int OFFER_BESIDE = 2;  // in the cycle that the last word is first offered
  localparam int OFFER_WAITING = 3; // while the last word waits
  localparam int OFFER_FIRST = 4;   // with the first word, raised after an idle cycle

  // A failure ends the run at the end of the current time step. Other checks may still
  // report in that step, so the verdict looks at failed rather than at the last message.
  bit failed = 1'b0;

  function automatic void fail(string text);
    $display("[%s] error: %s", now_us(), text);
    $display("BENCH FAIL: %s", text);
    failed = 1'b1;
    $finish;
  endfunction

endpackage
