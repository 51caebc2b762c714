// Self-checking top-level testbench of the Kosciuszko-MD block.
module kosciuszko_tb;
  import bench_pkg::*;

  // CLOCKS AND RESETS
  real clk_period_ns = 8.474;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // PORTS
  logic         cand_valid;
  logic         cand_ready;
  logic [63:0]  cand_data;
  logic [5:0]   cand_word;
  logic         cand_last;
  logic         cost_valid;
  logic         cost_ready;
  logic [63:0]  cost_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [127:0] ref_data;
  logic         ref_last;
  logic         dec_valid;
  logic         dec_ready;
  logic [63:0]  dec_data;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  kosciuszko dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cand_word  (cand_word),
    .cand_last  (cand_last),
    .cost_valid (cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .ref_last   (ref_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  neighbours traffic (
    .clk        (clk),
    .rst_n      (rst_n),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cand_word  (cand_word),
    .cand_last  (cand_last),
    .cost_valid (cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .ref_last   (ref_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data)
  );

  apb_host apb (
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .test_mode (test_mode)
  );

  // RUN OPTIONS
  string test = "workload";
  string case_list = "";
  string cases_folder = "tests/cases";
  int seed = 1;
  logic [31:0] random_state = 32'h1234_5678;
  int generation = 0;               // configuration sets taken since the core reset

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The pclk phase follows the seed, so that runs meet the crossings at other offsets.
  initial begin : apb_clock
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + (phase_seed * 7.3 - 20.0 * $floor(phase_seed * 7.3 / 20.0)));
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // WATCHDOG
  localparam int QUIET_CYCLES = 30000;
  localparam real RUN_LIMIT_NS = 6.0e6;
  int quiet = 0;
  int last_activity = 0;

  always @(posedge clk) begin
    if (traffic.transfers + apb.accesses != last_activity) begin
      last_activity <= traffic.transfers + apb.accesses;
      quiet <= 0;
    end else begin
      quiet <= quiet + 1;
    end
    if (quiet == QUIET_CYCLES) begin
      note($sformatf("sets %0d of %0d, beats %0d, costs %0d, decisions %0d of %0d, next engine entry %0d",
                     traffic.sets_done, traffic.set_count, traffic.beats_done, traffic.costs_done,
                     traffic.decisions_done, traffic.ctu_count, traffic.entry));
      fail($sformatf("watchdog: no transfer on any port for %0d clk cycles", QUIET_CYCLES));
    end
  end

  initial begin : run_limit
    #(RUN_LIMIT_NS);
    fail($sformatf("watchdog: the run did not end within %0.0f us", RUN_LIMIT_NS / 1000.0));
  end

  // HELPERS
  function automatic int draw(int limit);
    return int'(next_random(random_state) % 32'(limit));
  endfunction

  function automatic real draw_ns(real limit);
    return 0.05 + (limit - 0.1) * real'(draw(10000)) / 10000.0;
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address & 12'hFFC)
      CTRL_ADDR:          return "CTRL";
      COMMIT_ADDR:        return "COMMIT";
      PIC_SIZE_ADDR:      return "PIC_SIZE";
      LAMBDA_ADDR:        return "LAMBDA";
      STATUS_ADDR:        return "STATUS";
      ACTIVE_SIZE_ADDR:   return "ACTIVE_SIZE";
      ACTIVE_LAMBDA_ADDR: return "ACTIVE_LAMBDA";
      ID_ADDR:            return "ID";
      default:            return $sformatf("address 0x%03h", address);
    endcase
  endfunction

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] ignored;
    bit error;
    apb.access(1'b1, address, data, ignored, error, at_once);
    if (error) fail($sformatf("write of 0x%08h to %s returned pslverr", data, register_name(address)));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    bit error;
    apb.access(1'b0, address, 32'h0, data, error, at_once);
    if (error) fail($sformatf("read of %s returned pslverr", register_name(address)));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string when,
                                logic [31:0] mask = 32'hFFFF_FFFF, input bit at_once = 1'b0);
    logic [31:0] data;
    read_register(address, data, at_once);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h%s (%s)", register_name(address), data, expected,
                     pick(mask == 32'hFFFF_FFFF, "", $sformatf(" under mask 0x%08h", mask)), when));
  endtask

  // An access that the specification answers with pslverr and read data 0
  task automatic check_refused(bit write, logic [11:0] address, logic [31:0] data, string why);
    logic [31:0] read_data;
    bit error;
    apb.access(write, address, data, read_data, error);
    if (!error || read_data !== 32'h0)
      fail($sformatf("%s of 0x%08h at 0x%03h (%s): pslverr %b, read data 0x%08h, expected pslverr with read data 0",
                     pick(write, "write", "read"), data, address, why, error, read_data));
  endtask

  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit_pclk, string what);
    logic [31:0] data;
    realtime start = $realtime;
    forever begin
      read_register(address, data);
      if ((data & mask) == value) break;
      if ($realtime - start > limit_pclk * PCLK_PERIOD_NS)
        fail($sformatf("%s: %s still reads 0x%08h after %0d pclk cycles", what, register_name(address), data, limit_pclk));
    end
  endtask

  // Snapshots show a change of the core within twelve pclk cycles.
  task automatic check_snapshot(logic [11:0] address, logic [31:0] expected, string when);
    wait_pclk(SNAPSHOT_PCLKS + 1);
    check_register(address, expected, when);
  endtask

  task automatic check_active(int width, int height, int lambda, string when);
    wait_pclk(SNAPSHOT_PCLKS + 1);
    check_register(ACTIVE_SIZE_ADDR, size_word(width, height), when);
    check_register(ACTIVE_LAMBDA_ADDR, 32'(lambda), when);
  endtask

  // A commit while the core is stopped or disabled is taken at once.
  task automatic commit_now(int width, int height, int lambda, string when);
    write_register(PIC_SIZE_ADDR, size_word(width, height));
    write_register(LAMBDA_ADDR, 32'(lambda));
    write_register(COMMIT_ADDR, 32'h1);
    poll_register(COMMIT_ADDR, 32'h1, 32'h0, 40, {"commit while the core is stopped, ", when});
    generation = (generation + 1) % 256;
  endtask

  // From a random start a synchronized reset may already be low, so it makes no edge and
  // clears the registers behind it only at the first clock edge. The checks therefore start
  // two edges of each clock into the first reset.
  task automatic power_up(real length_ns);
    realtime start;
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    start = $realtime;
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge pclk);
    join
    traffic.armed = 1'b1;
    apb.armed = 1'b1;
    #(length_ns - ($realtime - start));
    rst_n = 1'b1;
    presetn = 1'b1;
    generation = 0;
    wait_pclk(3);
  endtask

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    generation = 0;
  endtask

  task automatic wait_sets(int count);
    while (traffic.sets_done < count) @(posedge clk);
  endtask

  task automatic wait_decisions(int count);
    while (traffic.decisions_done < count) @(posedge clk);
  endtask

  task automatic wait_at_hold();
    while (!traffic.waiting_at_hold()) @(posedge clk);
  endtask

  function automatic int case_width();
    return traffic.config_words[0];
  endfunction

  function automatic int case_height();
    return traffic.config_words[1];
  endfunction

  function automatic int case_lambda();
    return traffic.config_words[2];
  endfunction

  // First set of a CTU of the case
  function automatic int ctu_first_set(int ctu);
    return ctu == 0 ? 0 : traffic.ctu_end_set[ctu - 1];
  endfunction

  function automatic logic [31:0] stopped_status(int next_ctu, bit [1:0] errors = 2'b00);
    return status_word(1'b0, 1'b1, errors[0], errors[1], generation, traffic.ctu_column[next_ctu], traffic.ctu_row[next_ctu]);
  endfunction

  // The core must see the enable cleared before the last CTU of a run ends, and a CTU at the
  // picture corner can be shorter than that crossing. So the engines hold the first CU of the
  // last CTU until STATUS shows the core no longer running. A test releases its own holds
  // through release_hold, which passes the engines on to that point, or clears the enable
  // there and then when they are already inside the last CTU.
  bit disabled_early = 1'b0;

  function automatic int final_hold(int last);
    return traffic.cu_first_entry[ctu_first_set(last)];
  endfunction

  task automatic disable_in_last_ctu();
    write_register(CTRL_ADDR, 32'h0);
    poll_register(STATUS_ADDR, STATUS_RUNNING, 32'h0, 40, "enable cleared during the last CTU");
  endtask

  task automatic release_hold();
    if (traffic.entry < final_hold(traffic.ctu_count - 1)) begin
      traffic.hold_entry = final_hold(traffic.ctu_count - 1);
    end else begin
      if (!disabled_early) disable_in_last_ctu();
      disabled_early = 1'b1;
      traffic.hold_entry = -1;
    end
  endtask

  // Lets the case run up to the end of CTU last, then checks that the core stops after it.
  // The workload leaves the hold out, so that its figures see engines that answer at once.
  task automatic run_through(int last, bit [1:0] errors = 2'b00, bit hold_last = 1'b1);
    if (!hold_last) begin
      wait_sets(ctu_first_set(last) + 1);
      write_register(CTRL_ADDR, 32'h0);
    end else if (!disabled_early) begin
      if (traffic.hold_entry != final_hold(last)) begin
        if (traffic.engines_beyond(final_hold(last)))
          fail("bench: the engines passed the first CU of the last CTU before it was held");
        traffic.hold_entry = final_hold(last);
      end
      wait_at_hold();
      disable_in_last_ctu();
      traffic.hold_entry = -1;
    end
    disabled_early = 1'b0;
    wait_decisions(last + 1);
    poll_register(STATUS_ADDR, STATUS_IDLE, STATUS_IDLE, 4000, "core stop after the enable was cleared");
    check_snapshot(STATUS_ADDR, stopped_status(last + 1, errors), "stopped after the case");
    wait_clk(200);
    if (traffic.sets_done != traffic.ctu_end_set[last])
      fail($sformatf("%0d sets arrived after the core was disabled", traffic.sets_done - traffic.ctu_end_set[last]));
  endtask

  // The engines hold a CU of the CTU before the one where the case's second configuration
  // starts, so that the commit has surely reached the core before that CTU boundary.
  task automatic commit_second_set(bit more_checks = 1'b0);
    int switch_ctu = traffic.config_words[4];
    int cu;
    if (switch_ctu < 1 || switch_ctu >= traffic.ctu_count)
      fail($sformatf("case %s starts its second configuration at CTU %0d", traffic.case_name, switch_ctu));
    cu = ctu_first_set(switch_ctu - 1) + 5;
    if (cu >= traffic.ctu_end_set[switch_ctu - 1]) cu = ctu_first_set(switch_ctu - 1);
    traffic.hold_entry = traffic.cu_first_entry[cu];
    wait_at_hold();
    if (more_checks)
      check_snapshot(STATUS_ADDR, status_word(1'b1, 1'b0, 1'b0, 1'b0, generation, traffic.ctu_column[switch_ctu - 1],
                                              traffic.ctu_row[switch_ctu - 1]), "engines holding the CTU before the commit");
    write_register(PIC_SIZE_ADDR, size_word(traffic.config_words[5], traffic.config_words[6]));
    write_register(LAMBDA_ADDR, traffic.config_words[7]);
    write_register(COMMIT_ADDR, 32'h1);
    check_register(COMMIT_ADDR, 32'h1, "commit pending until the CTU boundary");
    if (more_checks) begin
      write_register(COMMIT_ADDR, 32'h1);
      write_register(LAMBDA_ADDR, 32'd999);
      write_register(PIC_SIZE_ADDR, size_word(64, 64));
    end
    wait_pclk(30);
    check_register(COMMIT_ADDR, 32'h1, "commit pending until the CTU boundary");
    check_register(ACTIVE_LAMBDA_ADDR, 32'(case_lambda()), "commit pending until the CTU boundary");
    check_register(ACTIVE_SIZE_ADDR, size_word(case_width(), case_height()), "commit pending until the CTU boundary");
    release_hold();
    wait_sets(ctu_first_set(switch_ctu) + 1);
    poll_register(COMMIT_ADDR, 32'h1, 32'h0, 40, "commit taken at the CTU boundary");
    generation = (generation + 1) % 256;
    check_active(traffic.config_words[5], traffic.config_words[6], traffic.config_words[7], "commit taken at the CTU boundary");
    note($sformatf("second configuration %0dx%0d, lambda %0d, taken before CTU %0d", traffic.config_words[5],
                   traffic.config_words[6], traffic.config_words[7], switch_ctu));
    if (more_checks) begin
      check_register(STATUS_ADDR, status_word(1'b0, 1'b0, 1'b0, 1'b0, generation, 0, 0), "second commit ignored, one set taken",
                     32'h0000_FF00);
      check_register(LAMBDA_ADDR, 32'd999, "pending set after the commit");
      check_register(PIC_SIZE_ADDR, size_word(64, 64), "pending set after the commit");
    end
  endtask

  task automatic start_case(string when);
    if (traffic.config_words[4] != 32'hFFFF_FFFF && !(test inside {"regs", "edges"}))
      fail($sformatf("case %s has a second configuration, which the %s test does not apply", traffic.case_name, test));
    commit_now(case_width(), case_height(), case_lambda(), when);
    check_active(case_width(), case_height(), case_lambda(), when);
    traffic.engines_on = 1'b1;
    write_register(CTRL_ADDR, 32'h1);
  endtask

  task automatic next_case_name(inout string list, output string name);
    int comma = -1;
    for (int index = 0; index < list.len(); index++)
      if (list[index] == ",") begin
        comma = index;
        break;
      end
    if (comma < 0) begin
      name = list;
      list = "";
    end else begin
      name = list.substr(0, comma - 1);
      list = list.substr(comma + 1, list.len() - 1);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    power_up(200.0);
    start_case("workload");
    run_through(traffic.ctu_count - 1, 2'b00, 1'b0);
    traffic.report_figures();
  endtask

  // Each case of the list restarts from CTU (0, 0) behind a core reset.
  task automatic test_cases();
    string name;
    power_up(200.0);
    forever begin
      start_case(traffic.case_name);
      if (traffic.config_words[4] != 32'hFFFF_FFFF) commit_second_set();
      run_through(traffic.ctu_count - 1);
      if (case_list == "") break;
      next_case_name(case_list, name);
      traffic.engines_on = 1'b0;
      rst_n = 1'b0;
      traffic.load(cases_folder, name);
      #200.0;
      rst_n = 1'b1;
      generation = 0;
      wait_pclk(3);
    end
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    traffic.ref_stall_percent = 35;
    traffic.dec_stall_percent = 50;
    traffic.gap_percent = 40;
    traffic.gap_longest = 6;
    traffic.eager = 1'b1;
    traffic.overlap_percent = 50;
    traffic.words_ahead = 1'b1;
    traffic.ready_after_valid = seed % 2 == 0;
    note($sformatf("ready %s, early candidate words, costs ahead of their last word", pick(traffic.ready_after_valid, "only after valid", "independent of valid")));
    power_up(200.0);
    traffic.hold_decisions = 1'b1;
    start_case("backpressure");

    // Decision 0 waits, the core goes on with CTU 1 and stalls when it closes.
    if (traffic.ctu_count >= 3) begin
      while (traffic.costs_done < traffic.ctu_end_set[1]) @(posedge clk);
      wait_clk(1000);
      if (traffic.decisions_done != 0 || !dec_valid)
        fail("decision 0 is not offered while dec_ready is held low");
      if (traffic.sets_done != traffic.ctu_end_set[1])
        fail("a set of CTU 2 left while decision 0 was waiting and CTU 1 had closed");
      note("CTU 1 closed behind the waiting decision 0, and the core stalled");
    end
    traffic.hold_decisions = 1'b0;
    run_through(traffic.ctu_count - 1);
  endtask

  // ENABLE
  task automatic test_enable();
    int cu;
    if (traffic.ctu_count < 7) fail("the enable test needs a case of seven CTUs or more");
    power_up(200.0);
    start_case("enable");

    // Cleared in the middle of CTU 1: the CTU finishes and the core stops behind it.
    cu = ctu_first_set(1) + 7;
    traffic.hold_entry = traffic.cu_first_entry[cu];
    wait_at_hold();
    check_snapshot(STATUS_ADDR, status_word(1'b1, 1'b0, 1'b0, 1'b0, generation, traffic.ctu_column[1], traffic.ctu_row[1]),
                   "CTU 1 in progress");
    write_register(CTRL_ADDR, 32'h0);
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b0, 1'b0, 1'b0, generation, traffic.ctu_column[1], traffic.ctu_row[1]),
                   "enable cleared during CTU 1");
    release_hold();
    wait_decisions(2);
    poll_register(STATUS_ADDR, STATUS_IDLE, STATUS_IDLE, 200, "core stop after CTU 1");
    check_snapshot(STATUS_ADDR, stopped_status(2), "stopped after CTU 1");
    wait_clk(1500);
    if (traffic.sets_done != traffic.ctu_end_set[1]) fail("a set of CTU 2 left while the core was disabled");
    note("stopped after CTU 1, resuming");
    write_register(CTRL_ADDR, 32'h1);

    // Cleared and set again within CTU 2: the core goes on.
    cu = ctu_first_set(2) + 5;
    traffic.hold_entry = traffic.cu_first_entry[cu];
    wait_at_hold();
    write_register(CTRL_ADDR, 32'h0);
    wait_pclk(8);
    write_register(CTRL_ADDR, 32'h1);
    check_snapshot(STATUS_ADDR, status_word(1'b1, 1'b0, 1'b0, 1'b0, generation, traffic.ctu_column[2], traffic.ctu_row[2]),
                   "enable cleared and set again during CTU 2");
    release_hold();
    wait_sets(ctu_first_set(3) + 1);

    // Cleared while the decision of CTU 4 waits for dec_ready
    wait_sets(ctu_first_set(4) + 3);
    wait_decisions(4);
    traffic.hold_decisions = 1'b1;
    cu = ctu_first_set(4) + 4;
    traffic.hold_entry = traffic.cu_first_entry[cu];
    wait_at_hold();
    write_register(CTRL_ADDR, 32'h0);
    release_hold();
    while (traffic.costs_done < traffic.ctu_end_set[4]) @(posedge clk);
    wait_clk(400);
    if (traffic.decisions_done != 4 || !dec_valid) fail("decision 4 is not offered while dec_ready is held low");
    traffic.hold_decisions = 1'b0;
    wait_decisions(5);
    poll_register(STATUS_ADDR, STATUS_IDLE, STATUS_IDLE, 200, "core stop after CTU 4");
    check_snapshot(STATUS_ADDR, stopped_status(5), "stopped after CTU 4");
    wait_clk(500);
    if (traffic.sets_done != traffic.ctu_end_set[4]) fail("a set of CTU 5 left while the core was disabled");
    write_register(CTRL_ADDR, 32'h1);

    run_through(traffic.ctu_count - 1);
  endtask

  // CORE RESET
  task automatic test_rst_core();
    int target;
    int cu;
    traffic.eager = 1'b1;
    power_up(200.0);
    check_active(1920, 1080, 64, "default configuration after power-up");
    traffic.engines_on = 1'b1;
    write_register(CTRL_ADDR, 32'h1);

    // During a set of CTU 1, with decision 0 held back
    traffic.hold_decisions = 1'b1;
    target = ctu_first_set(1) + 2 + draw(4);
    while (!(traffic.sets_done == target && traffic.beats_done >= traffic.set_first_beat[target] + 3)) @(posedge clk);
    #(draw_ns(clk_period_ns));
    note($sformatf("rst_n asserted in set %0d, beat %0d, decision 0 %s", target, traffic.beats_done - traffic.set_first_beat[target],
                   pick(dec_valid, "waiting", "not yet offered")));
    rst_n = 1'b0;
    traffic.hold_decisions = 1'b0;
    check_snapshot(STATUS_ADDR, 32'h0, "during rst_n");
    check_register(ACTIVE_SIZE_ADDR, 32'h0, "during rst_n");
    check_register(ACTIVE_LAMBDA_ADDR, 32'h0, "during rst_n");
    check_register(COMMIT_ADDR, 32'h0, "during rst_n");
    check_register(PIC_SIZE_ADDR, DEFAULT_SIZE, "during rst_n");
    write_register(COMMIT_ADDR, 32'h1);
    check_register(COMMIT_ADDR, 32'h0, "commit written during rst_n is cancelled at once");
    wait_pclk(draw(4));
    #(draw_ns(PCLK_PERIOD_NS));
    rst_n = 1'b1;
    generation = 0;
    check_register(CTRL_ADDR, 32'h1, "first cycle after rst_n", 32'hFFFF_FFFF, 1'b1);

    // During the candidate words of a CU in CTU 1, with a commit pending
    cu = ctu_first_set(1) + 10;
    while (traffic.cu_cost_entry[cu] - traffic.cu_first_entry[cu] < 3) cu++;
    traffic.hold_entry = traffic.cu_first_entry[cu] + 2;
    wait_at_hold();
    check_snapshot(STATUS_ADDR, status_word(1'b1, 1'b0, 1'b0, 1'b0, 0, traffic.ctu_column[1], traffic.ctu_row[1]),
                   "CTU 1 in progress after the restart");
    write_register(PIC_SIZE_ADDR, size_word(64, 64));
    write_register(LAMBDA_ADDR, 32'd100);
    write_register(COMMIT_ADDR, 32'h1);
    check_register(COMMIT_ADDR, 32'h1, "commit written in the middle of CTU 1");
    wait_pclk(20);
    check_register(COMMIT_ADDR, 32'h1, "commit waits for the CTU boundary");
    check_register(ACTIVE_LAMBDA_ADDR, 32'd64, "commit waits for the CTU boundary");
    #(draw_ns(clk_period_ns));
    note($sformatf("rst_n asserted after candidate word 2 of %s, commit pending", traffic.cu_text(cu)));
    rst_n = 1'b0;
    traffic.hold_entry = final_hold(traffic.ctu_count - 1);
    poll_register(COMMIT_ADDR, 32'h1, 32'h0, 20, "pending commit cancelled by rst_n");
    check_snapshot(STATUS_ADDR, 32'h0, "during rst_n");
    check_register(ACTIVE_SIZE_ADDR, 32'h0, "during rst_n");
    check_register(ACTIVE_LAMBDA_ADDR, 32'h0, "during rst_n");
    #(draw_ns(PCLK_PERIOD_NS));
    rst_n = 1'b1;
    generation = 0;
    check_active(1920, 1080, 64, "restart after rst_n with a cancelled commit");
    check_register(COMMIT_ADDR, 32'h0, "restart after rst_n");
    check_register(PIC_SIZE_ADDR, size_word(64, 64), "pending set kept through rst_n");
    check_register(LAMBDA_ADDR, 32'd100, "pending set kept through rst_n");

    // The whole case from its start
    run_through(traffic.ctu_count - 1);
  endtask

  // TEST MODE
  // With scan_en low the block works as in functional mode, but both resets reach the
  // logic straight from the pins, so no synchronizer delay follows a release.
  task automatic test_mode_resets();
    @(negedge pclk);
    test_mode = 1'b1;
    wait_pclk(3);
    write_register(LAMBDA_ADDR, 32'd1234);

    // presetn with an access waiting
    #(draw_ns(PCLK_PERIOD_NS));
    presetn = 1'b0;
    fork
      begin
        wait_pclk(5);
        @(negedge pclk);
        presetn = 1'b1;
      end
      check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, "access waiting through presetn in test mode");
    join

    // First access after presetn, without wait state
    #(draw_ns(PCLK_PERIOD_NS));
    presetn = 1'b0;
    wait_pclk(4);
    @(negedge pclk);
    presetn = 1'b1;
    check_register(ID_ADDR, ID_VALUE, "first access after presetn in test mode", 32'hFFFF_FFFF, 1'b1);
    if (apb.last_waits != 0)
      fail($sformatf("the first access after presetn in test mode took %0d wait states", apb.last_waits));
    check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, "after presetn in test mode");

    // rst_n, then a commit that the core must take
    #(draw_ns(clk_period_ns));
    rst_n = 1'b0;
    check_snapshot(STATUS_ADDR, 32'h0, "during rst_n in test mode");
    rst_n = 1'b1;
    generation = 0;
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0, 0, 0), "after rst_n in test mode");
    commit_now(64, 64, 77, "in test mode");
    check_active(64, 64, 77, "commit in test mode");
    check_register(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0), "commit in test mode");

    @(negedge pclk);
    test_mode = 1'b0;
    wait_pclk(3);
    note("test mode: presetn and rst_n act without synchronizer delay");
  endtask

  // APB RESET
  task automatic test_rst_apb();
    int cu;
    power_up(200.0);
    test_mode_resets();
    start_case("rst_apb");

    // Alone, in the middle of CTU 1
    wait_sets(ctu_first_set(1) + 4 + draw(8));
    wait_clk(draw(20));
    #(draw_ns(clk_period_ns));
    note($sformatf("presetn asserted in CTU 1 after set %0d", traffic.sets_done));
    presetn = 1'b0;
    #(100.0 + draw_ns(40.0));
    presetn = 1'b1;
    check_register(CTRL_ADDR, 32'h0, "first access after presetn", 32'hFFFF_FFFF, 1'b1);
    check_register(COMMIT_ADDR, 32'h0, "after presetn");
    check_register(PIC_SIZE_ADDR, DEFAULT_SIZE, "after presetn");
    check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, "after presetn");
    check_register(ID_ADDR, ID_VALUE, "after presetn");
    wait_decisions(2);
    poll_register(STATUS_ADDR, STATUS_IDLE, STATUS_IDLE, 200, "core stop after presetn");
    check_snapshot(STATUS_ADDR, stopped_status(2), "stopped after CTU 1, position and generation kept");
    check_active(case_width(), case_height(), case_lambda(), "configuration kept through presetn");
    wait_clk(1000);
    if (traffic.sets_done != traffic.ctu_end_set[1]) fail("a set of CTU 2 left although presetn cleared the enable");
    write_register(CTRL_ADDR, 32'h1);

    // During a commit handshake: the core drops the request
    cu = ctu_first_set(3) + 6;
    traffic.hold_entry = traffic.cu_first_entry[cu];
    wait_at_hold();
    write_register(LAMBDA_ADDR, 32'(case_lambda() + 7));
    write_register(COMMIT_ADDR, 32'h1);
    check_register(COMMIT_ADDR, 32'h1, "commit written in the middle of CTU 3");
    wait_pclk(draw(6));
    #(draw_ns(PCLK_PERIOD_NS));
    note("presetn asserted with a commit pending in CTU 3");
    presetn = 1'b0;
    #(100.0);
    presetn = 1'b1;
    check_register(COMMIT_ADDR, 32'h0, "first access after presetn", 32'hFFFF_FFFF, 1'b1);
    release_hold();
    wait_decisions(4);
    poll_register(STATUS_ADDR, STATUS_IDLE, STATUS_IDLE, 200, "core stop after presetn");
    check_snapshot(STATUS_ADDR, stopped_status(4), "commit dropped by presetn");
    check_active(case_width(), case_height(), case_lambda(), "commit dropped by presetn");
    write_register(CTRL_ADDR, 32'h1);

    run_through(traffic.ctu_count - 1);
  endtask

  // MINIMUM RESETS
  int active_width = 1920;
  int active_height = 1080;
  int active_lambda = 64;

  function automatic int draw_size(int limit);
    return 8 * (1 + draw(limit / 8));
  endfunction

  // Runs CTU 0 of the case and then puts the core back at CTU (0, 0).
  task automatic first_ctu();
    commit_now(case_width(), case_height(), case_lambda(), "before traffic");
    check_active(case_width(), case_height(), case_lambda(), "before traffic");
    traffic.engines_on = 1'b1;
    write_register(CTRL_ADDR, 32'h1);
    run_through(0);
    traffic.engines_on = 1'b0;
    core_reset(MIN_RESET_NS);
    active_width = 1920;
    active_height = 1080;
    active_lambda = 64;
    wait_pclk(3);
  endtask

  // kind 0: rst_n, 1: presetn, 2: both, each for exactly the minimum length
  task automatic reset_sweep(int kind, real step_ns);
    string name = pick(kind == 0, "rst_n", pick(kind == 1, "presetn", "both resets"));
    int points = 0;
    int taken = 0;
    // The offset counts from the edge where the write to COMMIT completes.
    for (real offset = 0.1; offset < 260.0; offset += step_ns) begin
      int width = draw_size(1920);
      int height = draw_size(1088);
      int lambda = 1 + draw(65535);
      logic [31:0] size;
      logic [31:0] lambda_read;
      logic [31:0] status;
      int old_generation = generation;

      write_register(PIC_SIZE_ADDR, size_word(width, height));
      write_register(LAMBDA_ADDR, 32'(lambda));
      fork
        begin
          int previous = apb.ending;
          wait (apb.ending != previous);
          @(posedge pclk);
          #(offset);
          if (kind != 1) rst_n = 1'b0;
          if (kind != 0) presetn = 1'b0;
          #(MIN_RESET_NS);
          rst_n = 1'b1;
          presetn = 1'b1;
        end
        write_register(COMMIT_ADDR, 32'h1);
      join
      wait_pclk(3);
      poll_register(COMMIT_ADDR, 32'h1, 32'h0, 20, $sformatf("%s %0.1f ns after a commit", name, offset));
      wait_pclk(SNAPSHOT_PCLKS + 1);
      read_register(ACTIVE_SIZE_ADDR, size);
      read_register(ACTIVE_LAMBDA_ADDR, lambda_read);
      read_register(STATUS_ADDR, status);

      // rst_n gives the defaults. presetn alone leaves the old set or the new one, never a mix.
      if (kind != 1) begin
        generation = 0;
        width = 1920;
        height = 1080;
        lambda = 64;
      end else if (size == size_word(active_width, active_height) && lambda_read == 32'(active_lambda)
                   && status[15:8] == 8'(old_generation)) begin
        width = active_width;
        height = active_height;
        lambda = active_lambda;
      end else begin
        generation = (old_generation + 1) % 256;
        taken++;
      end
      if (size != size_word(width, height) || lambda_read != 32'(lambda) || status != status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0))
        fail($sformatf("%s %0.1f ns after a commit: ACTIVE_SIZE 0x%08h, ACTIVE_LAMBDA 0x%08h, STATUS 0x%08h, expected 0x%08h, 0x%08h, 0x%08h",
                       name, offset, size, lambda_read, status, size_word(width, height), lambda, status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0)));

      // A new commit must be taken.
      active_width = draw_size(1920);
      active_height = draw_size(1088);
      active_lambda = 1 + draw(65535);
      commit_now(active_width, active_height, active_lambda, $sformatf("after %s %0.1f ns after a commit", name, offset));
      check_active(active_width, active_height, active_lambda, $sformatf("new commit after %s", name));
      check_register(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0), $sformatf("new commit after %s", name));
      points++;
    end
    note($sformatf("%s swept over %0d points after a commit%s", name, points,
                   pick(kind == 1, $sformatf(", %0d of them after the core had taken it", taken), "")));
  endtask

  task automatic test_rst_min();
    real step_ns = 2.9;
    void'($value$plusargs("sweep_step_ns=%f", step_ns));
    power_up(MIN_RESET_NS);
    check_register(CTRL_ADDR, 32'h0, "after both resets of minimum length");
    check_register(COMMIT_ADDR, 32'h0, "after both resets of minimum length");
    check_register(PIC_SIZE_ADDR, DEFAULT_SIZE, "after both resets of minimum length");
    check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, "after both resets of minimum length");
    check_register(ID_ADDR, ID_VALUE, "after both resets of minimum length");
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0, 0, 0), "after both resets of minimum length");
    check_active(1920, 1080, 64, "after both resets of minimum length");
    first_ctu();
    for (int kind = 0; kind < 3; kind++) begin
      reset_sweep(kind, step_ns);
      first_ctu();
    end
    commit_now(case_width(), case_height(), case_lambda(), "before the whole case");
    traffic.engines_on = 1'b1;
    write_register(CTRL_ADDR, 32'h1);
    run_through(traffic.ctu_count - 1);
  endtask

  // REGISTERS
  task automatic test_regs();
    int third;
    int cu;
    logic [11:0] unmapped [12] = '{12'h020, 12'h024, 12'h02C, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h41C, 12'h800, 12'hC00, 12'hFFC};
    logic [11:0] read_only [4] = '{STATUS_ADDR, ACTIVE_SIZE_ADDR, ACTIVE_LAMBDA_ADDR, ID_ADDR};
    int bad_sizes [14][2] = '{'{0, 64}, '{7, 64}, '{1921, 64}, '{1927, 8}, '{1928, 64}, '{2047, 64}, '{64, 0}, '{64, 7},
                              '{64, 1089}, '{8, 1095}, '{64, 1096}, '{64, 2047}, '{0, 0}, '{2047, 2047}};

    power_up(200.0);

    // Reset values
    check_register(CTRL_ADDR, 32'h0, "reset value");
    check_register(COMMIT_ADDR, 32'h0, "reset value");
    check_register(PIC_SIZE_ADDR, DEFAULT_SIZE, "reset value");
    check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, "reset value");
    check_register(ID_ADDR, ID_VALUE, "reset value");
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0, 0, 0), "after reset, disabled");
    check_active(1920, 1080, 64, "reset value");

    // Address decoding
    check_register(12'h01D, ID_VALUE, "paddr[1:0] ignored");
    check_register(12'h01E, ID_VALUE, "paddr[1:0] ignored");
    check_register(12'h01F, ID_VALUE, "paddr[1:0] ignored");
    check_register(12'h00B, DEFAULT_SIZE, "paddr[1:0] ignored");
    foreach (unmapped[index]) check_refused(1'b0, unmapped[index], 32'h0, "unlisted address");
    check_refused(1'b1, 12'h020, 32'hFFFF_FFFF, "unlisted address");
    check_refused(1'b1, 12'h400, 32'h0000_0001, "unlisted address");
    check_refused(1'b1, 12'h804, 32'h0000_0001, "unlisted address");
    check_refused(1'b1, 12'hC0C, 32'h0000_1234, "unlisted address");
    foreach (read_only[index]) begin
      check_refused(1'b1, read_only[index], 32'hFFFF_FFFF, "read-only register");
      check_refused(1'b1, read_only[index], 32'h0000_0000, "read-only register");
    end
    check_register(CTRL_ADDR, 32'h0, "after refused writes");
    check_register(COMMIT_ADDR, 32'h0, "after refused writes");
    check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, "after refused writes");
    check_register(ID_ADDR, ID_VALUE, "after refused writes");
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0, 0, 0), "after refused writes");
    check_active(1920, 1080, 64, "after refused writes");

    // Pending set
    write_register(LAMBDA_ADDR, 32'h0000_FFFF);
    check_register(LAMBDA_ADDR, 32'h0000_FFFF, "written");
    write_register(LAMBDA_ADDR, 32'h0000_0001);
    check_register(LAMBDA_ADDR, 32'h0000_0001, "written");
    write_register(12'h00E, 32'h0000_A5A5);
    check_register(LAMBDA_ADDR, 32'h0000_A5A5, "written through paddr 0x00E");
    write_register(PIC_SIZE_ADDR, size_word(197, 125));
    check_register(PIC_SIZE_ADDR, size_word(192, 120), "bits [2:0] and [18:16] read as zero");
    write_register(PIC_SIZE_ADDR, size_word(15, 15));
    check_register(PIC_SIZE_ADDR, size_word(8, 8), "smallest size");
    write_register(PIC_SIZE_ADDR, size_word(1920, 1088));
    check_register(PIC_SIZE_ADDR, size_word(1920, 1088), "largest size");
    foreach (bad_sizes[index]) begin
      check_refused(1'b1, PIC_SIZE_ADDR, size_word(bad_sizes[index][0], bad_sizes[index][1]),
                    $sformatf("size %0dx%0d out of range", bad_sizes[index][0], bad_sizes[index][1]));
      check_register(PIC_SIZE_ADDR, size_word(1920, 1088), "after a refused size");
    end
    check_active(1920, 1080, 64, "pending writes only");

    // COMMIT[1] without COMMIT[0] commits nothing
    write_register(COMMIT_ADDR, 32'h0);
    write_register(COMMIT_ADDR, 32'h2);
    check_register(COMMIT_ADDR, 32'h0, "COMMIT[1] alone");
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0, 0, 0), "COMMIT[1] alone");
    check_active(1920, 1080, 64, "COMMIT[1] alone");

    // Generation count, modulo 256
    for (int count = 1; count <= 257; count++) begin
      if (count <= 2 || count >= 255) begin
        commit_now(8 * count % 1920 + 8, 64, 1000 + count, "generation count");
        check_active(8 * count % 1920 + 8, 64, 1000 + count, "generation count");
        check_register(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0), "generation count");
      end else begin
        write_register(COMMIT_ADDR, 32'h1);
        poll_register(COMMIT_ADDR, 32'h1, 32'h0, 40, "generation count");
        generation = (generation + 1) % 256;
      end
    end
    note($sformatf("257 commits taken, generation %0d", generation));

    // Commit at a CTU start, with a second commit and pending writes while it waits
    if (traffic.config_words[4] == 32'hFFFF_FFFF)
      fail("the case of the regs test has no second configuration");
    start_case("regs");
    commit_second_set(1'b1);
    run_through(traffic.ctu_count - 1);
  endtask

  // MALFORMED INPUT
  task automatic check_error_flags(bit [1:0] errors, string when);
    logic [31:0] status;
    wait_pclk(SNAPSHOT_PCLKS + 1);
    read_register(STATUS_ADDR, status);
    if ({status[5], status[4]} != errors)
      fail($sformatf("STATUS reads 0x%08h, err_last %b err_depth %b expected (%s)", status, errors[1], errors[0], when));
  endtask

  task automatic test_malformed();
    bit [1:0] errors = '0;
    int malformed [$];
    if (traffic.expected_errors == 2'b00) fail("the malformed case holds no malformed CU");
    power_up(200.0);

    // Words that no CU expects are not accepted.
    traffic.stray = 1'b1;
    wait_clk(64);
    traffic.stray = 1'b0;
    wait_clk(2);

    start_case("malformed");

    // Hold each malformed CU before its cost. The next hold is set before the current one is
    // released, so that the engines cannot run past it while the flags are read.
    for (int cu = 0; cu < traffic.set_count && malformed.size() < 6; cu++)
      if (traffic.cu_bad_depth[cu] || traffic.cu_no_last[cu]) malformed.push_back(cu);
    traffic.hold_entry = traffic.cu_cost_entry[malformed[0]];
    foreach (malformed[index]) begin
      int cu = malformed[index];
      wait_at_hold();
      check_error_flags(errors, $sformatf("before the cost of %s", traffic.cu_text(cu)));
      if (index + 1 < malformed.size()) traffic.hold_entry = traffic.cu_cost_entry[malformed[index + 1]];
      else release_hold();
      while (traffic.costs_done <= cu) @(posedge clk);
      errors |= {traffic.cu_no_last[cu], traffic.cu_bad_depth[cu]};
      check_error_flags(errors, $sformatf("after the cost of %s", traffic.cu_text(cu)));
      note({traffic.cu_text(cu), pick(traffic.cu_bad_depth[cu], ", wrong depth tag", ""), pick(traffic.cu_no_last[cu], ", no cand_last", "")});
    end
    run_through(traffic.ctu_count - 1, traffic.expected_errors);

    // COMMIT[1] alone leaves the flags, with COMMIT[0] it clears them.
    write_register(COMMIT_ADDR, 32'h2);
    check_snapshot(STATUS_ADDR, stopped_status(traffic.ctu_count, traffic.expected_errors), "COMMIT[1] alone");
    write_register(COMMIT_ADDR, 32'h3);
    poll_register(COMMIT_ADDR, 32'h1, 32'h0, 40, "commit that clears the error flags");
    generation = (generation + 1) % 256;
    check_snapshot(STATUS_ADDR, stopped_status(traffic.ctu_count), "error flags cleared by COMMIT[1]");

    traffic.stray = 1'b1;
    wait_clk(64);
    traffic.stray = 1'b0;
    wait_clk(2);
    check_snapshot(STATUS_ADDR, stopped_status(traffic.ctu_count), "words offered to a stopped core");
  endtask


  initial begin : main
    string name;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    if (!$value$plusargs("case=%s", case_list)) begin
      case (test)
        "rst_core", "rst_min": case_list = "defaults";
        "rst_apb", "enable":   case_list = "workload";
        "regs":                case_list = "commit";
        "edges":               case_list = "edges_a,edges_b";
        default:               case_list = test;
      endcase
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h0101_0101);
    traffic.random_state = 32'h2545_F491 ^ 32'(seed * 32'h0003_0301);
    traffic.ready_state = 32'h6C07_8965 ^ 32'(seed * 32'h0500_0005);
    traffic.overlap_state = 32'h1B87_3593 ^ 32'(seed * 32'h0070_0007);

    note($sformatf("test %s, cases %s, seed %0d, clk %0.3f ns", test, case_list, seed, clk_period_ns));
    next_case_name(case_list, name);
    traffic.load(cases_folder, name);

    case (test)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "rst_core":     test_rst_core();
      "rst_apb":      test_rst_apb();
      "rst_min":      test_rst_min();
      "regs":         test_regs();
      "edges":        test_cases();
      "malformed":    test_malformed();
      "nested":       test_cases();
      "enable":       test_enable();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    wait_clk(10);
    traffic.report_overlap();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
