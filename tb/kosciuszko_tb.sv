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
    .test_mode (test_mode),
    .rst_n     (rst_n)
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
    logic [31:0] read_data;
    bit error;
    apb.access(1'b1, address, data, read_data, error, at_once);
    if (error) fail($sformatf("write of 0x%08h to %s returned pslverr", data, register_name(address)));
    if (read_data !== 32'h0)
      fail($sformatf("write of 0x%08h to %s returned read data 0x%08h, expected 0", data, register_name(address), read_data));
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
  task automatic check_refused(bit write, logic [11:0] address, logic [31:0] data, string why,
                               input bit at_once = 1'b0);
    logic [31:0] read_data;
    bit error;
    apb.access(write, address, data, read_data, error, at_once);
    if (!error || read_data !== 32'h0)
      fail($sformatf("%s of 0x%08h at 0x%03h (%s): pslverr %b, read data 0x%08h, expected pslverr with read data 0",
                     pick(write, "write", "read"), data, address, why, error, read_data));
  endtask

  // A write to COMMIT, which the register side refuses while it sees the core in reset. The host
  // checks pslverr against that view, so the caller gets the answer and judges the outcome.
  task automatic write_commit(logic [31:0] data, output bit refused, input bit at_once = 1'b0);
    logic [31:0] read_data;
    apb.access(1'b1, COMMIT_ADDR, data, read_data, refused, at_once);
    if (read_data !== 32'h0)
      fail($sformatf("write of 0x%08h to COMMIT returned read data 0x%08h, expected 0", data, read_data));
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
    traffic.pause_percent = 50;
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
  // An access that transfers this long before the first set of a CTU is offered reaches the
  // core through its synchronizer at about the cycle in which the CTU starts.
  localparam real START_LEAD_NS = 70.0;

  real start_latency_ns = 0.0;      // from the release of a CTU's last cost to its next CTU's first set
  int stopped_at_start = 0;
  int stopped_after_ctu = 0;
  int taken_before_ctu = 0;
  int taken_before_next = 0;
  int enable_clears = 0;

  function automatic int last_cost(int ctu);
    return traffic.cu_cost_entry[traffic.ctu_end_set[ctu] - 1];
  endfunction

  // The hold never goes past the one that run_through sets in the last CTU.
  function automatic int hold_after(int ctu);
    return ctu < traffic.ctu_count - 1 ? last_cost(ctu) : final_hold(traffic.ctu_count - 1);
  endfunction

  // The engines wait before the last cost of the CTU ahead of ctu.
  task automatic hold_before_start(int ctu);
    if (traffic.engines_beyond(last_cost(ctu - 1)))
      fail($sformatf("bench: the engines passed the last cost of CTU %0d before it was held", ctu - 1));
    traffic.hold_entry = last_cost(ctu - 1);
    wait_at_hold();
    wait_clk(20);
  endtask

  // Releases the held cost on a falling pclk edge and starts an access there after steps pclk
  // cycles, so that its transfer edge comes 30 ns + steps pclk cycles after the release.
  task automatic release_and_write(logic [11:0] address, logic [31:0] data, int steps, int hold);
    @(negedge pclk);
    traffic.hold_entry = hold;
    repeat (steps) @(negedge pclk);
    write_register(address, data, 1'b1);
  endtask

  function automatic int start_steps(int offset);
    return $rtoi((start_latency_ns - START_LEAD_NS - 30.0) / PCLK_PERIOD_NS + 0.5) + offset;
  endfunction

  task automatic measure_start(int ctu);
    realtime released;
    int first = traffic.set_first_beat[ctu_first_set(ctu)];
    hold_before_start(ctu);
    @(negedge pclk);
    released = $realtime;
    traffic.hold_entry = hold_after(ctu);
    while (!(ref_valid && traffic.beats_done == first)) @(posedge clk);
    start_latency_ns = $realtime - released;
    note($sformatf("CTU %0d: first set offered %0.1f ns after the release of the last cost before it", ctu, start_latency_ns));
  endtask

  // Enable cleared near the start of ctu. Returns the next CTU whose start can be met.
  task automatic clear_near_start(int ctu, int offset, output int next);
    logic [31:0] status;
    int column;
    int row;
    hold_before_start(ctu);
    release_and_write(CTRL_ADDR, 32'h0, start_steps(offset), final_hold(traffic.ctu_count - 1));
    enable_clears++;
    poll_register(STATUS_ADDR, STATUS_IDLE, STATUS_IDLE, 4000, $sformatf("enable cleared near the start of CTU %0d", ctu));
    read_register(STATUS_ADDR, status);
    column = status[20:16];
    row = status[25:21];
    if (column == traffic.ctu_column[ctu] && row == traffic.ctu_row[ctu]) begin
      wait_clk(500);
      if (traffic.sets_done != traffic.ctu_end_set[ctu - 1] || traffic.decisions_done != ctu)
        fail($sformatf("enable cleared %0d pclk cycles from the start of CTU %0d: STATUS shows the core idle at that CTU, but %0d of its sets and %0d decisions followed",
                       offset, ctu, traffic.sets_done - traffic.ctu_end_set[ctu - 1], traffic.decisions_done - ctu));
      check_snapshot(STATUS_ADDR, stopped_status(ctu), $sformatf("stopped at the start of CTU %0d", ctu));
      stopped_at_start++;
      next = ctu + 1;
    end else if (column == traffic.ctu_column[ctu + 1] && row == traffic.ctu_row[ctu + 1]) begin
      wait_decisions(ctu + 1);
      wait_clk(500);
      if (traffic.sets_done != traffic.ctu_end_set[ctu])
        fail($sformatf("enable cleared %0d pclk cycles from the start of CTU %0d: the core stopped after it, but %0d sets of CTU %0d followed",
                       offset, ctu, traffic.sets_done - traffic.ctu_end_set[ctu], ctu + 1));
      check_snapshot(STATUS_ADDR, stopped_status(ctu + 1), $sformatf("stopped after CTU %0d", ctu));
      stopped_after_ctu++;
      next = ctu + 2;
    end else begin
      fail($sformatf("enable cleared %0d pclk cycles from the start of CTU %0d: STATUS shows the core idle at CTU (%0d, %0d), expected CTU (%0d, %0d) or (%0d, %0d)",
                     offset, ctu, column, row, traffic.ctu_column[ctu], traffic.ctu_row[ctu], traffic.ctu_column[ctu + 1],
                     traffic.ctu_row[ctu + 1]));
    end
    note($sformatf("enable cleared %0d pclk cycles from the expected start of CTU %0d: the core stopped %s", offset, ctu,
                   pick(next == ctu + 1, "at that CTU", "after it")));
    traffic.hold_entry = hold_after(next - 1);
    write_register(CTRL_ADDR, 32'h1);
  endtask

  // Commit of the active set near the start of ctu. It must step the generation exactly once
  // and change nothing else.
  task automatic commit_near_start(int ctu, int offset, output int next);
    logic [31:0] status;
    int stepped;
    write_register(PIC_SIZE_ADDR, size_word(case_width(), case_height()));
    write_register(LAMBDA_ADDR, 32'(case_lambda()));
    hold_before_start(ctu);
    release_and_write(COMMIT_ADDR, 32'h1, start_steps(offset), hold_after(ctu));
    wait_sets(ctu_first_set(ctu) + 1);
    wait_pclk(SNAPSHOT_PCLKS + 1);
    read_register(STATUS_ADDR, status);
    stepped = (int'(status[15:8]) - generation + 256) % 256;
    if (stepped == 1) begin
      check_register(COMMIT_ADDR, 32'h0, $sformatf("commit taken before CTU %0d", ctu));
      taken_before_ctu++;
      next = ctu + 1;
    end else if (stepped == 0) begin
      check_register(COMMIT_ADDR, 32'h1, $sformatf("commit waiting for the start of CTU %0d", ctu + 1));
      traffic.hold_entry = final_hold(traffic.ctu_count - 1);
      poll_register(COMMIT_ADDR, 32'h1, 32'h0, 4000, $sformatf("commit near the start of CTU %0d", ctu));
      traffic.hold_entry = hold_after(ctu + 1);
      wait_pclk(SNAPSHOT_PCLKS + 1);
      read_register(STATUS_ADDR, status);
      stepped = (int'(status[15:8]) - generation + 256) % 256;
      taken_before_next++;
      next = ctu + 2;
    end
    if (stepped != 1)
      fail($sformatf("commit %0d pclk cycles from the start of CTU %0d: STATUS.generation moved from %0d to %0d, expected one step",
                     offset, ctu, generation, status[15:8]));
    generation = (generation + 1) % 256;
    check_register(ACTIVE_SIZE_ADDR, size_word(case_width(), case_height()), $sformatf("unchanged set committed near CTU %0d", ctu));
    check_register(ACTIVE_LAMBDA_ADDR, 32'(case_lambda()), $sformatf("unchanged set committed near CTU %0d", ctu));
    note($sformatf("commit %0d pclk cycles from the expected start of CTU %0d: taken before %s", offset, ctu,
                   pick(next == ctu + 1, "that CTU", "the next")));
  endtask

  // Enable clears and commits alternate over the CTU starts from first to last. The enable
  // offsets alternate in sign, so that both outcomes can be reached.
  task automatic meet_ctu_starts(int first, int last);
    int ctu = first + 1;
    bit commit = 1'b0;
    measure_start(first);
    while (ctu <= last) begin
      int next;
      if (commit) begin
        commit_near_start(ctu, draw(9) - 4, next);
      end else begin
        int offset = 1 + draw(4);
        clear_near_start(ctu, enable_clears % 2 == 0 ? -offset : offset, next);
      end
      commit = !commit;
      ctu = next;
    end
  endtask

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

    // Enable cleared and an unchanged set committed near CTU starts
    meet_ctu_starts(6, traffic.ctu_count - 2);
    run_through(traffic.ctu_count - 1);

    // The same again from CTU 1 of the case
    traffic.engines_on = 1'b0;
    core_reset(MIN_RESET_NS);
    wait_pclk(3);
    start_case("enable, second pass");
    meet_ctu_starts(1, traffic.ctu_count - 2);
    run_through(traffic.ctu_count - 1);
    note($sformatf("enable cleared near a CTU start: %0d times stopped at that CTU, %0d times after it; unchanged sets committed near a CTU start: %0d taken before that CTU, %0d before the next",
                   stopped_at_start, stopped_after_ctu, taken_before_ctu, taken_before_next));
    if (stopped_at_start == 0 || stopped_after_ctu == 0)
      fail($sformatf("enable cleared near CTU starts reached %0d stops at the CTU and %0d after it, expected each at least once",
                     stopped_at_start, stopped_after_ctu));
  endtask

  // CORE RESET
  int core_reset_case = 0;          // 1: ref_ready holds a beat, 2: spilled beats read back
  int stall_start_cycle = 0;
  int stall_cycles = 0;
  int stall_end_beats = 0;

  // The register side sees the core in reset up to pclk edge 4 after the release, so a commit
  // started at once is answered at edge 1 and refused.
  task automatic commit_after_release(string when);
    realtime released = $realtime;
    realtime transfer;
    bit refused;
    write_commit(32'h1, refused, 1'b1);
    transfer = $realtime - PCLK_PERIOD_NS / 2.0;
    if (transfer - released <= PCLK_PERIOD_NS || transfer - released > 2.0 * PCLK_PERIOD_NS)
      fail($sformatf("bench: the commit after rst_n (%s) transferred %0.1f ns after the release, not at pclk edge 2",
                     when, transfer - released));
    if (!refused)
      fail($sformatf("commit answered at pclk edge 1 after rst_n (%s) without pslverr, expected it refused", when));
    check_register(COMMIT_ADDR, 32'h0, $sformatf("commit refused at pclk edge 1 after rst_n, read at once (%s)", when),
                   32'hFFFF_FFFF, 1'b1);
  endtask

  task automatic check_commit_refused(string when);
    string what = $sformatf("commit refused at pclk edge 1 after rst_n (%s)", when);
    wait_pclk(SNAPSHOT_PCLKS + 1);
    check_register(ACTIVE_SIZE_ADDR, DEFAULT_SIZE, what);
    check_register(ACTIVE_LAMBDA_ADDR, DEFAULT_LAMBDA, what);
    check_register(STATUS_ADDR, 32'h0, what, 32'h0000_FF00);
    check_register(COMMIT_ADDR, 32'h0, what);
  endtask

  task automatic note_reset_landing(string what);
    int set = traffic.sets_done;
    int beat = set < traffic.set_count ? traffic.beats_done - traffic.set_first_beat[set] : 0;
    note($sformatf("rst_n asserted for %0.0f ns %s: set %0d, beat %0d, ref_ready held low for %0d cycles, %0d beats transferred since",
                   MIN_RESET_NS, what, set, beat, stall_cycles, traffic.beats_done - stall_end_beats));
  endtask

  // ref_ready is held low from a beat of a set. Without spill the reset lands in the stall.
  // With spill the stall lasts until the block has produced the whole set, and the reset lands
  // after more than eight beats of it have transferred, which on the derivative is while the
  // head queue reads spilled beats back.
  task automatic reset_in_stall(int set, int beat, bit spill);
    int first = traffic.set_first_beat[set] + beat;
    int moved = 9 + draw(12);
    traffic.ref_hold_beat = first;
    while (!(ref_valid && !ref_ready && traffic.beats_done == first)) @(posedge clk);
    stall_start_cycle = traffic.cycle;
    if (!spill) begin
      wait_clk(20 + draw(200));
      stall_cycles = traffic.cycle - stall_start_cycle;
      stall_end_beats = traffic.beats_done;
      if (!(ref_valid && !ref_ready && traffic.beats_done == first))
        fail($sformatf("bench: beat %0d of set %0d is no longer waiting on ref_ready", beat, set));
    end else begin
      int length = 300 + draw(200);
      void'($value$plusargs("spill_stall_cycles=%d", length));
      wait_clk(length);
      traffic.ref_hold_beat = -1;
      stall_cycles = traffic.cycle - stall_start_cycle;
      stall_end_beats = traffic.beats_done;
      while (traffic.beats_done < first + moved) @(posedge clk);
      if (traffic.sets_done != set)
        fail($sformatf("bench: set %0d ended before the reset", set));
    end
    #(draw_ns(clk_period_ns));
    note_reset_landing(pick(spill, "after a stall of a whole set", "while ref_ready holds a beat"));
    core_reset_case = spill ? 2 : 1;
    traffic.ref_hold_beat = -1;
    core_reset(MIN_RESET_NS);
    core_reset_case = 0;
    commit_after_release(pick(spill, "spilled beats", "beat held"));
    check_commit_refused(pick(spill, "spilled beats", "beat held"));
    wait_sets(1);
    note($sformatf("restart from CTU (%0d, %0d) after rst_n %s", traffic.ctu_column[0], traffic.ctu_row[0],
                   pick(spill, "during the read-back", "during the stall")));
  endtask

  task automatic test_rst_core();
    int target;
    int beat;
    int cu;
    traffic.eager = 1'b1;
    power_up(200.0);
    check_active(1920, 1080, 64, "default configuration after power-up");
    write_register(LAMBDA_ADDR, 32'd77);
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
    check_refused(1'b1, COMMIT_ADDR, 32'h1, "COMMIT written during rst_n");
    check_register(COMMIT_ADDR, 32'h0, "after a COMMIT refused during rst_n");
    write_register(PIC_SIZE_ADDR, size_word(1280, 720));
    wait_pclk(draw(4));
    #(draw_ns(PCLK_PERIOD_NS));
    rst_n = 1'b1;
    generation = 0;
    commit_after_release("decision 0 held");
    check_register(CTRL_ADDR, 32'h1, "first cycle after rst_n", 32'hFFFF_FFFF, 1'b1);
    check_commit_refused("decision 0 held");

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
    commit_after_release("commit pending");
    check_active(1920, 1080, 64, "restart after rst_n with a cancelled commit");
    check_register(COMMIT_ADDR, 32'h0, "restart after rst_n");
    check_register(STATUS_ADDR, 32'h0, "restart after rst_n, commit at pclk edge 1 refused", 32'h0000_FF00);
    check_register(PIC_SIZE_ADDR, size_word(64, 64), "pending set kept through rst_n");
    check_register(LAMBDA_ADDR, 32'd100, "pending set kept through rst_n");

    // Minimum reset while ref_ready holds a beat in CTU 0 or 1, then the whole case
    target = draw(traffic.ctu_end_set[1]);
    beat = 5 + draw(traffic.set_first_beat[target + 1] - traffic.set_first_beat[target] - 5);
    reset_in_stall(target, beat, 1'b0);
    run_through(traffic.ctu_count - 1);

    // Minimum reset while the beats of a stalled 64x64 set are read back
    traffic.engines_on = 1'b0;
    core_reset(MIN_RESET_NS);
    commit_after_release("core disabled");
    check_commit_refused("core disabled");
    traffic.hold_entry = final_hold(traffic.ctu_count - 1);
    traffic.engines_on = 1'b1;
    write_register(CTRL_ADDR, 32'h1);
    reset_in_stall(ctu_first_set(1), 0, 1'b1);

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
    check_refused(1'b1, COMMIT_ADDR, 32'h1, "COMMIT written during rst_n in test mode");
    rst_n = 1'b1;
    generation = 0;
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0, 0, 0), "after rst_n in test mode");
    commit_now(64, 64, 77, "in test mode");
    check_active(64, 64, 77, "commit in test mode");
    check_register(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0), "commit in test mode");

    // COMMIT answered at each edge after the release of rst_n up to the first that takes it. The
    // register side's view of rst_n keeps all its stages in test mode.
    for (int answer_edge = 1; answer_edge <= VIEW_RISE_EDGES + 1; answer_edge++) begin
      logic [31:0] read_data;
      bit refused;
      int outcome;
      @(posedge pclk);
      #(2.0 + draw_ns(16.0));
      rst_n = 1'b0;
      #(MIN_RESET_NS);
      rst_n = 1'b1;
      access_at_edge(1'b1, COMMIT_ADDR, 32'h1, answer_edge, read_data, refused);
      judge_commit(refused, 64, 64, 77, "in test mode", outcome);
      if (outcome != commit_outcome(1'b0, answer_edge))
        fail($sformatf("COMMIT write answered at pclk edge %0d after rst_n was released in test mode was %s, expected %s",
                       answer_edge, outcome_name(outcome), outcome_name(commit_outcome(1'b0, answer_edge))));
    end

    @(negedge pclk);
    test_mode = 1'b0;
    wait_pclk(3);
    note("test mode: presetn and rst_n act without synchronizer delay");
  endtask

  // APB RESET
  // Waits until an access started now is answered at the given edge after presetn's
  // release or later.
  task automatic wait_answer_edge(int first_answer);
    while (apb.edges_since_reset < first_answer - 1) @(posedge pclk);
  endtask

  // A snapshot register read in the first pclk cycle after presetn's release waits for the
  // register logic, is answered at edge 3 and reads 0.
  task automatic check_at_once(logic [11:0] address, string when);
    check_register(address, 32'h0, $sformatf("at once after %s, answered at pclk edge 3", when), 32'hFFFF_FFFF, 1'b1);
    if (apb.last_waits != 2 || apb.last_answer != 3)
      fail($sformatf("read of %s at once after %s took %0d wait states and was answered at pclk edge %0d, expected 2 and edge 3",
                     register_name(address), when, apb.last_waits, apb.last_answer));
  endtask

  // From the assertion of presetn up to the first edge at which the register logic can answer,
  // prdata reads 0, whatever the last read left in it.
  task automatic watch_cleared_read_data(logic [31:0] held_read, string when);
    int samples = 0;
    if (held_read == 32'h0) fail($sformatf("bench: the read before %s left 0 in prdata", when));
    @(negedge pclk);
    while (!presetn || !apb.edge_answers) begin
      if (prdata !== 32'h0)
        fail($sformatf("prdata reads 0x%08h %s of %s, expected 0 (0x%08h before it)", prdata,
                       pick(presetn, $sformatf("at pclk edge %0d after the release", apb.edge_after_release), "during the assertion"),
                       when, held_read));
      samples++;
      @(negedge pclk);
    end
    if (samples < 6) fail($sformatf("bench: prdata was sampled only %0d times through %s", samples, when));
  endtask

  // Answers from edge 10 on show the core as at any time: the configuration of the case, the
  // CTU in progress, the generation kept and running 0, since presetn cleared the enable.
  task automatic check_kept_snapshots(int ctu, string when);
    logic [31:0] kept = status_word(1'b0, 1'b0, 1'b0, 1'b0, generation, traffic.ctu_column[ctu], traffic.ctu_row[ctu]);
    wait_answer_edge(10);
    check_register(STATUS_ADDR, kept, {"from pclk edge 10 after ", when});
    check_register(ACTIVE_SIZE_ADDR, size_word(case_width(), case_height()), {"from pclk edge 10 after ", when});
    check_register(ACTIVE_LAMBDA_ADDR, 32'(case_lambda()), {"from pclk edge 10 after ", when});
    if (traffic.decisions_done > ctu)
      fail($sformatf("bench: CTU %0d ended before its snapshots were read after %s", ctu, when));
  endtask

  task automatic test_rst_apb();
    int cu;
    logic [31:0] held_read;
    power_up(200.0);
    test_mode_resets();
    start_case("rst_apb");

    // Alone, in the middle of CTU 1
    wait_sets(ctu_first_set(1) + 4 + draw(8));
    wait_clk(draw(20));
    #(draw_ns(clk_period_ns));
    read_register(PIC_SIZE_ADDR, held_read);
    #(draw_ns(clk_period_ns));
    note($sformatf("presetn asserted in CTU 1 after set %0d, prdata 0x%08h", traffic.sets_done, held_read));
    presetn = 1'b0;
    fork
      begin
        #(100.0 + draw_ns(40.0));
        presetn = 1'b1;
        check_at_once(ACTIVE_SIZE_ADDR, "presetn alone in CTU 1");
      end
      watch_cleared_read_data(held_read, "presetn alone in CTU 1");
    join
    check_kept_snapshots(1, "presetn alone in CTU 1");
    check_register(CTRL_ADDR, 32'h0, "first access after presetn");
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
    check_at_once(STATUS_ADDR, "presetn with a commit pending in CTU 3");
    check_kept_snapshots(3, "presetn with a commit pending in CTU 3");
    check_register(COMMIT_ADDR, 32'h0, "first access after presetn");
    release_hold();
    wait_decisions(4);
    poll_register(STATUS_ADDR, STATUS_IDLE, STATUS_IDLE, 200, "core stop after presetn");
    check_snapshot(STATUS_ADDR, stopped_status(4), "commit dropped by presetn");
    check_active(case_width(), case_height(), case_lambda(), "commit dropped by presetn");
    write_register(CTRL_ADDR, 32'h1);

    run_through(traffic.ctu_count - 1);

    // presetn alone leaves the register side's view of the core, so a COMMIT of the defaults
    // started at once after it is answered at edge 3 and taken.
    #(draw_ns(PCLK_PERIOD_NS));
    presetn = 1'b0;
    #(MIN_RESET_NS);
    presetn = 1'b1;
    write_register(COMMIT_ADDR, 32'h1, 1'b1);
    if (apb.last_answer != 3)
      fail($sformatf("a COMMIT write started at once after presetn was answered at pclk edge %0d after the release, expected 3",
                     apb.last_answer));
    poll_register(COMMIT_ADDR, 32'h1, 32'h0, 40, "commit at once after presetn alone");
    generation = (generation + 1) % 256;
    check_active(1920, 1080, 64, "commit at once after presetn alone");
    check_register(STATUS_ADDR, stopped_status(traffic.ctu_count), "commit at once after presetn alone");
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

  // COMMIT ACROSS A CORE RESET
  // The register side refuses a COMMIT write with pslverr while it sees the core in reset: from
  // answer edge 3 after the assertion of rst_n up to edge 4 after its release. A write answered at
  // edge 1 or 2 after the assertion is accepted and cancelled, because the core is in reset. Any
  // other write answered without pslverr is taken.
  localparam int OUTCOME_TAKEN = 0;
  localparam int OUTCOME_CANCELLED = 1;
  localparam int OUTCOME_REFUSED = 2;
  localparam int OUTCOME_WAIT_PCLKS = 40;

  function automatic string outcome_name(int outcome);
    return pick(outcome == OUTCOME_TAKEN, "taken", pick(outcome == OUTCOME_CANCELLED, "cancelled", "refused"));
  endfunction

  function automatic int commit_outcome(bit after_assertion, int answer_edge);
    if (after_assertion) return answer_edge <= VIEW_FALL_EDGES ? OUTCOME_CANCELLED : OUTCOME_REFUSED;
    return answer_edge <= VIEW_RISE_EDGES ? OUTCOME_REFUSED : OUTCOME_TAKEN;
  endfunction

  // Starts an access at once when answer_edge - 1 pclk edges have passed since rst_n last
  // changed, or at the next falling edge where they have, so that it is answered at answer_edge.
  task automatic access_at_edge(bit write, logic [11:0] address, logic [31:0] data, int answer_edge,
                                output logic [31:0] read_data, output bit error);
    #0.01;   // the host counts from a change of rst_n made in this time step
    while (apb.core_edges < answer_edge - 1) @(negedge pclk);
    if (apb.core_edges != answer_edge - 1)
      fail($sformatf("bench: %0d pclk edges passed after rst_n changed, before the access for edge %0d", apb.core_edges, answer_edge));
    apb.access(write, address, data, read_data, error, 1'b1);
    if (apb.last_core_edge != answer_edge)
      fail($sformatf("bench: the access to %s was answered at pclk edge %0d after rst_n changed, not at %0d",
                     register_name(address), apb.last_core_edge, answer_edge));
    if (write && read_data !== 32'h0)
      fail($sformatf("write of 0x%08h to %s returned read data 0x%08h, expected 0", data, register_name(address), read_data));
  endtask

  // Judges a COMMIT write to a stopped core after a core reset, from its answer, COMMIT read at
  // once, and COMMIT, the active set and STATUS 40 pclk cycles later.
  task automatic judge_commit(bit refused, int width, int height, int lambda, string when, output int outcome);
    bit after_assertion = apb.last_core_low;
    int answer_edge = apb.last_core_edge;
    int expected = commit_outcome(after_assertion, answer_edge);
    logic [31:0] at_once;
    logic [31:0] commit_read;
    logic [31:0] size;
    logic [31:0] lambda_read;
    logic [31:0] status;
    logic [31:0] expected_size;
    logic [31:0] expected_lambda;
    logic [31:0] expected_status;
    string what = $sformatf("COMMIT write of %0dx%0d, lambda %0d, answered at pclk edge %0d after rst_n was %s, %s", width, height,
                            lambda, answer_edge, pick(after_assertion, "asserted", "released"), when);
    read_register(COMMIT_ADDR, at_once, 1'b1);
    if (refused != (expected == OUTCOME_REFUSED))
      fail($sformatf("%s: pslverr %b, expected %b", what, refused, expected == OUTCOME_REFUSED));
    outcome = refused ? OUTCOME_REFUSED : after_assertion && answer_edge <= VIEW_FALL_EDGES ? OUTCOME_CANCELLED : OUTCOME_TAKEN;
    if (outcome == OUTCOME_REFUSED && at_once !== 32'h0)
      fail($sformatf("COMMIT reads 0x%08h at once after a refused write, expected 0 (%s)", at_once, what));
    if (outcome == OUTCOME_TAKEN && at_once !== 32'h1)
      fail($sformatf("COMMIT reads 0x%08h at once after an accepted write, expected 1 (%s)", at_once, what));
    wait_pclk(OUTCOME_WAIT_PCLKS);
    read_register(COMMIT_ADDR, commit_read);
    read_register(ACTIVE_SIZE_ADDR, size);
    read_register(ACTIVE_LAMBDA_ADDR, lambda_read);
    read_register(STATUS_ADDR, status);
    generation = outcome == OUTCOME_TAKEN ? 1 : 0;
    expected_size = outcome == OUTCOME_TAKEN ? size_word(width, height) : DEFAULT_SIZE;
    expected_lambda = outcome == OUTCOME_TAKEN ? 32'(lambda) : DEFAULT_LAMBDA;
    expected_status = status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0);
    if (commit_read !== 32'h0 || size !== expected_size || lambda_read !== expected_lambda || status !== expected_status)
      fail($sformatf("COMMIT 0x%08h, ACTIVE_SIZE 0x%08h, ACTIVE_LAMBDA 0x%08h, STATUS 0x%08h %0d pclk cycles after a %s write, expected 0x00000000, 0x%08h, 0x%08h, 0x%08h (%s)",
                     commit_read, size, lambda_read, status, OUTCOME_WAIT_PCLKS, pick(refused, "refused", "accepted"),
                     expected_size, expected_lambda, expected_status, what));
  endtask

  // rst_n alone for exactly the minimum length, asserted a drawn time after a pclk edge, so that
  // its release stays away from the edges. A commit of a drawn set starts at a drawn point of
  // each pclk cycle from the one of the assertion to the fourth after the release, and so is
  // answered at edge 1 to 4 after the assertion or 1 to 5 after the release.
  localparam int COMMIT_SWEEP_CYCLES = 9;
  localparam int COMMIT_SWEEP_DRAWS = 3;

  task automatic commit_sweep();
    int counts [3] = '{0, 0, 0};
    for (int cycle = 0; cycle < COMMIT_SWEEP_CYCLES; cycle++) begin
      for (int point = 0; point < COMMIT_SWEEP_DRAWS; point++) begin
        int width = draw_size(1912);
        int height = draw_size(1088);
        int lambda = 65 + draw(65000);
        real assert_ns = 2.0 + draw_ns(16.0);
        real start_ns = PCLK_PERIOD_NS * cycle + draw_ns(PCLK_PERIOD_NS);
        bit refused;
        int outcome;

        write_register(PIC_SIZE_ADDR, size_word(width, height));
        write_register(LAMBDA_ADDR, 32'(lambda));
        @(posedge pclk);
        fork
          begin
            #(assert_ns);
            rst_n = 1'b0;
            #(MIN_RESET_NS);
            rst_n = 1'b1;
          end
          begin
            #(start_ns);
            write_commit(32'h1, refused, 1'b1);
          end
        join
        judge_commit(refused, width, height, lambda, $sformatf("started %0.2f ns after rst_n was asserted", start_ns - assert_ns),
                     outcome);
        counts[outcome]++;
      end
    end
    note($sformatf("commit across the release of rst_n swept over %0d points: %0d cancelled, %0d refused, %0d taken",
                   counts[0] + counts[1] + counts[2], counts[OUTCOME_CANCELLED], counts[OUTCOME_REFUSED], counts[OUTCOME_TAKEN]));
  endtask

  // LAMBDA written and a COMMIT started while rst_n is asserted: answered in the reset, answered
  // at the last edge before the release, so that it transfers at edge 1 after it, and answered at
  // edge 1, so that it transfers at edge 2.
  task automatic commit_in_reset();
    for (int variant = 0; variant < 3; variant++) begin
      real length_ns = variant == 0 ? 4.0 * MIN_RESET_NS : MIN_RESET_NS;
      bit refused;
      int outcome;
      @(posedge pclk);
      #(2.0 + draw_ns(16.0));
      rst_n = 1'b0;
      fork
        begin
          #(length_ns);
          rst_n = 1'b1;
        end
        begin
          write_register(LAMBDA_ADDR, 32'd300);
          if (variant == 0) begin
            write_commit(32'h1, refused);
          end else if (variant == 1) begin
            logic [31:0] read_data;
            access_at_edge(1'b1, COMMIT_ADDR, 32'h1, 4, read_data, refused);
          end else begin
            logic [31:0] read_data;
            wait (rst_n === 1'b1);
            access_at_edge(1'b1, COMMIT_ADDR, 32'h1, 1, read_data, refused);
          end
          if (variant != 2 && !apb.last_core_low)
            fail("bench: the COMMIT write of the reset case was not answered while rst_n was asserted");
        end
      join
      judge_commit(refused, 1920, 1080, 300, pick(variant == 0, "started during a reset of 320 ns",
                   pick(variant == 1, "transfer at pclk edge 1 after the release", "transfer at pclk edge 2 after the release")),
                   outcome);
      if (outcome != OUTCOME_REFUSED)
        fail($sformatf("the COMMIT write %s was %s, expected refused", pick(variant == 0, "in a reset of 320 ns",
                       pick(variant == 1, "transferred at pclk edge 1 after rst_n", "transferred at pclk edge 2 after rst_n")),
                       outcome_name(outcome)));
    end
  endtask

  // A COMMIT of a drawn set answered at each pclk edge from the first after the assertion of an
  // 80 ns rst_n to the eighth after its release, each twice.
  localparam int WINDOW_FALL_EDGES = 4;
  localparam int WINDOW_RISE_EDGES = 8;

  task automatic commit_window();
    int counts [3] = '{0, 0, 0};
    for (int index = 0; index < 2 * (WINDOW_FALL_EDGES + WINDOW_RISE_EDGES); index++) begin
      int position = index % (WINDOW_FALL_EDGES + WINDOW_RISE_EDGES);
      bit after_assertion = position < WINDOW_FALL_EDGES;
      int answer_edge = after_assertion ? position + 1 : position - WINDOW_FALL_EDGES + 1;
      int width = draw_size(1912);
      int height = draw_size(1088);
      int lambda = 65 + draw(65000);
      logic [31:0] read_data;
      bit refused;
      int outcome;

      write_register(PIC_SIZE_ADDR, size_word(width, height));
      write_register(LAMBDA_ADDR, 32'(lambda));
      @(posedge pclk);
      #(2.0 + draw_ns(16.0));
      rst_n = 1'b0;
      fork
        begin
          #(MIN_RESET_NS);
          rst_n = 1'b1;
        end
        begin
          if (!after_assertion) wait (rst_n === 1'b1);
          access_at_edge(1'b1, COMMIT_ADDR, 32'h1, answer_edge, read_data, refused);
        end
      join
      judge_commit(refused, width, height, lambda, "answer edge swept", outcome);
      if (outcome != commit_outcome(after_assertion, answer_edge))
        fail($sformatf("COMMIT write answered at pclk edge %0d after rst_n was %s was %s, expected %s", answer_edge,
                       pick(after_assertion, "asserted", "released"), outcome_name(outcome),
                       outcome_name(commit_outcome(after_assertion, answer_edge))));
      counts[outcome]++;
    end
    note($sformatf("COMMIT answered at pclk edges 1 to %0d after the assertion of rst_n and 1 to %0d after its release: %0d cancelled, %0d refused, %0d taken",
                   WINDOW_FALL_EDGES, WINDOW_RISE_EDGES, counts[OUTCOME_CANCELLED], counts[OUTCOME_REFUSED], counts[OUTCOME_TAKEN]));
  endtask

  // SNAPSHOTS ACROSS A CORE RESET
  // ACTIVE_SIZE read at each pclk edge from the first after the assertion of an 80 ns rst_n to
  // the eighth after its release, after a drawn set has been taken. At answer edges 1 to 3 after
  // the assertion it may still show a snapshot, which holds that set or the default size of the
  // core in reset, and from edge 4 it reads 0. After the release it reads 0 up to the first
  // snapshot of the core out of reset, which shows the default size.
  task automatic snapshot_window();
    for (int position = 0; position < WINDOW_FALL_EDGES + WINDOW_RISE_EDGES; position++) begin
      bit after_assertion = position < WINDOW_FALL_EDGES;
      int answer_edge = after_assertion ? position + 1 : position - WINDOW_FALL_EDGES + 1;
      int width = draw_size(1912);
      int height = draw_size(1088);
      logic [31:0] size;
      logic [31:0] expected;
      bit error;

      commit_now(width, height, 65 + draw(65000), "before a snapshot read across rst_n");
      wait_pclk(SNAPSHOT_PCLKS + 1);
      @(posedge pclk);
      #(2.0 + draw_ns(16.0));
      rst_n = 1'b0;
      fork
        begin
          #(MIN_RESET_NS);
          rst_n = 1'b1;
        end
        begin
          if (!after_assertion) wait (rst_n === 1'b1);
          access_at_edge(1'b0, ACTIVE_SIZE_ADDR, 32'h0, answer_edge, size, error);
        end
      join
      generation = 0;
      if (error) fail("read of ACTIVE_SIZE returned pslverr");
      note($sformatf("ACTIVE_SIZE answered at pclk edge %0d after rst_n was %s: 0x%08h", answer_edge,
                     pick(after_assertion, "asserted", "released"), size));
      if (after_assertion)
        expected = answer_edge <= SNAPSHOT_KEPT_EDGES && (size == size_word(width, height) || size == DEFAULT_SIZE) ? size : 32'h0;
      else
        expected = answer_edge < SNAPSHOT_FIRST_EDGE ? 32'h0 : DEFAULT_SIZE;
      if (size !== expected)
        fail($sformatf("ACTIVE_SIZE reads 0x%08h at pclk edge %0d after rst_n was %s, expected %s", size, answer_edge,
                       pick(after_assertion, "asserted", "released"),
                       after_assertion && answer_edge <= SNAPSHOT_KEPT_EDGES ? $sformatf("0x%08h, 0x%08h or 0", size_word(width, height), DEFAULT_SIZE)
                                                                            : $sformatf("0x%08h", expected)));
      wait_pclk(SNAPSHOT_PCLKS + 1);
    end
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
    commit_sweep();
    commit_in_reset();
    commit_window();
    snapshot_window();
    commit_now(case_width(), case_height(), case_lambda(), "before the whole case");
    traffic.engines_on = 1'b1;
    write_register(CTRL_ADDR, 32'h1);
    run_through(traffic.ctu_count - 1);
  endtask

  // REGISTERS
  localparam int IDLE_PCLKS = 8;

  logic [11:0] register_addresses [8] = '{CTRL_ADDR, COMMIT_ADDR, PIC_SIZE_ADDR, LAMBDA_ADDR, STATUS_ADDR,
                                          ACTIVE_SIZE_ADDR, ACTIVE_LAMBDA_ADDR, ID_ADDR};
  logic [31:0] register_expected [8];   // in address order, for a stopped core
  logic [31:0] register_before [8];     // the last read of each

  // One element at a time, because Verilator reads a function call inside an assignment
  // pattern as 0.
  task automatic expect_registers(logic [31:0] pending_size, logic [31:0] pending_lambda);
    register_expected[0] = 32'h0;
    register_expected[1] = 32'h0;
    register_expected[2] = pending_size;
    register_expected[3] = pending_lambda;
    register_expected[4] = status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0);
    register_expected[5] = DEFAULT_SIZE;
    register_expected[6] = DEFAULT_LAMBDA;
    register_expected[7] = ID_VALUE;
  endtask

  task automatic read_every_register(string when);
    foreach (register_addresses[index]) begin
      read_register(register_addresses[index], register_before[index]);
      if (register_before[index] !== register_expected[index])
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (%s)", register_name(register_addresses[index]),
                       register_before[index], register_expected[index], when));
    end
  endtask

  // Every register read before and after a read of ID must return the same, expected value.
  // With back_to_back set, the read of ID and the reads after it follow each other with no
  // idle cycle.
  task automatic check_id_read(string when, bit back_to_back);
    logic [31:0] data;
    read_every_register({"before a read of ID, ", when});
    check_register(ID_ADDR, ID_VALUE, when, 32'hFFFF_FFFF, back_to_back);
    foreach (register_addresses[index]) begin
      read_register(register_addresses[index], data, back_to_back);
      if (data !== register_before[index] || data !== register_expected[index])
        fail($sformatf("%s reads 0x%08h after a read of ID and 0x%08h before, expected 0x%08h (%s%s)",
                       register_name(register_addresses[index]), data, register_before[index],
                       register_expected[index], when, pick(back_to_back, ", back to back", "")));
    end
  endtask

  // A refused write to ID, after a read that left other data in the read-data register
  task automatic check_id_write(logic [11:0] previous, bit back_to_back, string when);
    check_register(previous, register_expected[previous >> 2], when);
    check_refused(1'b1, ID_ADDR, 32'hFFFF_FFFF, {"read-only register, ", when}, back_to_back);
    check_register(ID_ADDR, ID_VALUE, {"after a refused write to ID, ", when}, 32'hFFFF_FFFF, back_to_back);
  endtask

  task automatic check_idle_at_id(bit write, logic [31:0] held, string source, string when);
    apb.park(write, ID_ADDR, write ? 32'hFFFF_FFFF : 32'h0);
    for (int cycle = 1; cycle <= IDLE_PCLKS; cycle++) begin
      @(negedge pclk);
      if (prdata !== held)
        fail($sformatf("prdata is 0x%08h in idle cycle %0d with paddr at 0x01C (%s), expected 0x%08h held from %s",
                       prdata, cycle, when, held, source));
    end
  endtask

  // After a read of another register the bus idles with paddr at ID, and prdata must hold the
  // data of that read. Then every register is read.
  task automatic idle_at_id(logic [11:0] previous, bit write, string when);
    check_register(previous, register_expected[previous >> 2], when);
    check_idle_at_id(write, register_expected[previous >> 2], {"the read of ", register_name(previous)}, when);
    read_every_register({"after an idle bus at 0x01C, ", when});
  endtask

  task automatic check_id_accesses(string when);
    check_id_read(when, 1'b0);
    check_id_read(when, 1'b1);
    check_id_write(LAMBDA_ADDR, 1'b0, {"after a read of LAMBDA, ", when});
    check_id_write(ID_ADDR, 1'b1, {"straight after a read of ID, ", when});
    check_id_write(PIC_SIZE_ADDR, 1'b1, {"straight after a read of PIC_SIZE, ", when});
    read_every_register({"after refused writes to ID, ", when});
    idle_at_id(LAMBDA_ADDR, 1'b0, {"read after a read of LAMBDA, ", when});
    idle_at_id(PIC_SIZE_ADDR, 1'b1, {"write after a read of PIC_SIZE, ", when});
    idle_at_id(CTRL_ADDR, 1'b0, {"read after a read of CTRL, ", when});
  endtask

  // STATUS AROUND A TAKE
  // A stopped core reads running 0 and idle 1 in every STATUS read, and from the first read that
  // shows a take's generation, the position of the CTU that it will start next. STATUS is read
  // back to back from the end of the COMMIT write, so that every snapshot of the take is seen.
  localparam int TAKE_READS = 16;

  task automatic reads_around_take(int column, int row, int next_column, int next_row, string when);
    logic [31:0] status;
    logic [31:0] old_status = status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, column, row);
    logic [31:0] new_status = status_word(1'b0, 1'b1, 1'b0, 1'b0, (generation + 1) % 256, next_column, next_row);
    bit taken = 1'b0;
    write_register(COMMIT_ADDR, 32'h1);
    for (int read = 1; read <= TAKE_READS; read++) begin
      read_register(STATUS_ADDR, status, 1'b1);
      if (status == new_status) begin
        taken = 1'b1;
      end else if (taken || status != old_status) begin
        fail($sformatf("STATUS reads 0x%08h in read %0d after a COMMIT write to a stopped core, expected %s0x%08h after the take (%s)",
                       status, read, pick(taken, "", $sformatf("0x%08h before the take or ", old_status)), new_status, when));
      end
    end
    if (!taken)
      fail($sformatf("STATUS still reads 0x%08h %0d reads after a COMMIT write to a stopped core (%s)", status, TAKE_READS, when));
    generation = (generation + 1) % 256;
  endtask

  // A stopped core at CTU (0, 0) takes sets of a drawn lambda, with a drawn gap before each, so that
  // the take meets the status handshake at other points.
  localparam int STOPPED_TAKES = 500;

  task automatic takes_of_stopped_core();
    for (int take = 1; take <= STOPPED_TAKES; take++) begin
      int lambda = 1 + draw(65535);
      wait_pclk(draw(4));
      write_register(LAMBDA_ADDR, 32'(lambda));
      reads_around_take(0, 0, 0, 0, $sformatf("take %0d, lambda %0d", take, lambda));
    end
    check_register(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, generation, 0, 0), "after takes of a stopped core");
    note($sformatf("%0d takes of a stopped core, STATUS read %0d times after each", STOPPED_TAKES, TAKE_READS));
  endtask

  // CTU 0 of the case runs with enable cleared and a set of a drawn size pending, which leaves CTU 1
  // outside the picture. The core takes the set where it stops after CTU 0 and then shows CTU
  // (0, 0) of a new picture. A take by a core that is already stopped follows the COMMIT write by
  // a fixed number of edges, and the status handshake then never samples the cycle after it, so
  // here the end of the CTU times the take.
  localparam int OUTSIDE_TAKES = 40;
  localparam int OUTSIDE_READS = 200;

  task automatic takes_outside_picture();
    for (int take = 1; take <= OUTSIDE_TAKES; take++) begin
      int width = 8 * (1 + draw(64 >> 3));
      int height = draw_size(1088);
      logic [31:0] status;
      logic [31:0] new_status;
      int shown = 0;
      int reads = 0;
      string when;

      traffic.engines_on = 1'b0;
      core_reset(MIN_RESET_NS);
      wait_pclk(3);
      start_case("CTU 0 before a take outside the picture");
      traffic.hold_entry = last_cost(0);
      wait_at_hold();
      disable_in_last_ctu();
      write_register(PIC_SIZE_ADDR, size_word(width, height));
      write_register(LAMBDA_ADDR, 32'(case_lambda()));
      write_register(COMMIT_ADDR, 32'h1);
      check_register(COMMIT_ADDR, 32'h1, "commit pending until CTU 0 ends");
      new_status = status_word(1'b0, 1'b1, 1'b0, 1'b0, (generation + 1) % 256, 0, 0);
      when = $sformatf("take %0d, %0dx%0d at the end of CTU (%0d, %0d), next CTU (%0d, %0d)", take, width, height,
                       traffic.ctu_column[0], traffic.ctu_row[0], traffic.ctu_column[1], traffic.ctu_row[1]);
      repeat (draw(4)) @(negedge pclk);
      traffic.hold_entry = -1;

      // Back to back from the release of the last cost until the take has shown four times
      while (shown < 4) begin
        read_register(STATUS_ADDR, status, 1'b1);
        reads++;
        if (status[15:8] == new_status[15:8]) begin
          if (status != new_status)
            fail($sformatf("STATUS reads 0x%08h in read %0d after the last cost of CTU 0, expected 0x%08h from the first read with the new generation (%s)",
                           status, reads, new_status, when));
          shown++;
        end else if (shown > 0 || status[15:8] != 8'(generation) || status[0] != 1'b0
                     || !(status[25:16] == 10'd0 && status[1] == 1'b0
                          || status[20:16] == 5'(traffic.ctu_column[1]) && status[25:21] == 5'(traffic.ctu_row[1]))) begin
          fail($sformatf("STATUS reads 0x%08h in read %0d after the last cost of CTU 0, expected generation %0d with running 0 in CTU (0, 0) or at CTU (%0d, %0d) before the take (%s)",
                         status, reads, generation, traffic.ctu_column[1], traffic.ctu_row[1], when));
        end
        if (reads == OUTSIDE_READS)
          fail($sformatf("STATUS still reads 0x%08h %0d reads after the last cost of CTU 0 (%s)", status, reads, when));
      end
      generation = (generation + 1) % 256;
      wait_decisions(1);
      wait_clk(200);
      if (traffic.sets_done != traffic.ctu_end_set[0])
        fail($sformatf("%0d sets left after CTU 0 with enable cleared (%s)", traffic.sets_done - traffic.ctu_end_set[0], when));
      check_active(width, height, case_lambda(), when);
    end
    note($sformatf("%0d takes at the end of CTU 0 of a size that leaves the next CTU outside the picture", OUTSIDE_TAKES));
  endtask

  task automatic test_regs();
    int third;
    int cu;
    logic [11:0] unmapped [12] = '{12'h020, 12'h024, 12'h02C, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h41C, 12'h800, 12'hC00, 12'hFFC};
    logic [11:0] read_only [4] = '{STATUS_ADDR, ACTIVE_SIZE_ADDR, ACTIVE_LAMBDA_ADDR, ID_ADDR};
    int bad_sizes [14][2] = '{'{0, 64}, '{7, 64}, '{1921, 64}, '{1927, 8}, '{1928, 64}, '{2047, 64}, '{64, 0}, '{64, 7},
                              '{64, 1089}, '{8, 1095}, '{64, 1096}, '{64, 2047}, '{0, 0}, '{2047, 2047}};

    power_up(200.0);

    // Reset values
    check_idle_at_id(1'b0, 32'h0, "presetn", "before the first access");
    check_register(CTRL_ADDR, 32'h0, "reset value");
    check_register(COMMIT_ADDR, 32'h0, "reset value");
    check_register(PIC_SIZE_ADDR, DEFAULT_SIZE, "reset value");
    check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, "reset value");
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0, 0, 0), "after reset, disabled");
    check_active(1920, 1080, 64, "reset value");

    // Accesses to ID, the first reads of ID in the run
    expect_registers(DEFAULT_SIZE, DEFAULT_LAMBDA);
    check_id_accesses("reset values");
    write_register(PIC_SIZE_ADDR, size_word(1768, 1000));
    write_register(LAMBDA_ADDR, 32'h0000_FFEE);
    expect_registers(size_word(1768, 1000), 32'h0000_FFEE);
    check_id_accesses("pending set 1768x1000, lambda 0xFFEE");
    write_register(PIC_SIZE_ADDR, DEFAULT_SIZE);
    write_register(LAMBDA_ADDR, DEFAULT_LAMBDA);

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
    takes_of_stopped_core();

    // Commit at a CTU start, with a second commit and pending writes while it waits
    if (traffic.config_words[4] == 32'hFFFF_FFFF)
      fail("the case of the regs test has no second configuration");
    start_case("regs");
    commit_second_set(1'b1);
    run_through(traffic.ctu_count - 1);
    takes_outside_picture();

    // Accesses through presetn and in the window after it
    write_register(LAMBDA_ADDR, 32'd4321);
    fork
      begin
        @(negedge pclk);
        #(draw_ns(PCLK_PERIOD_NS / 2.0));
        presetn = 1'b0;
        wait_pclk(5);
        #(draw_ns(PCLK_PERIOD_NS / 2.0));
        presetn = 1'b1;
      end
      check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, "read under way when presetn was asserted");
    join
    if (apb.last_answer != 3)
      fail($sformatf("a read under way when presetn was asserted was answered at pclk edge %0d after the release, expected 3",
                     apb.last_answer));
    for (int setup_end = 2; setup_end <= 3; setup_end++) begin
      write_register(LAMBDA_ADDR, 32'd4321);
      wait_pclk(1);
      #(draw_ns(PCLK_PERIOD_NS / 2.0));
      presetn = 1'b0;
      wait_pclk(5);
      #(draw_ns(PCLK_PERIOD_NS / 2.0));
      presetn = 1'b1;
      wait_pclk(setup_end - 1);
      check_register(LAMBDA_ADDR, DEFAULT_LAMBDA, $sformatf("setup phase ended at pclk edge %0d after presetn", setup_end));
      if (apb.last_waits != 3 - setup_end || apb.last_answer != 3)
        fail($sformatf("a read with its setup phase ended at pclk edge %0d after presetn took %0d wait states and was answered at edge %0d, expected %0d and edge 3",
                       setup_end, apb.last_waits, apb.last_answer, 3 - setup_end));
    end
  endtask

  // MALFORMED INPUT
  task automatic check_error_flags(bit [1:0] errors, string when);
    logic [31:0] status;
    wait_pclk(SNAPSHOT_PCLKS + 1);
    read_register(STATUS_ADDR, status);
    if ({status[5], status[4]} != errors)
      fail($sformatf("STATUS reads 0x%08h, err_last %b err_depth %b expected (%s)", status, errors[1], errors[0], when));
  endtask

  // The port holds a CU without cand_last for good, so the run waits this long on its cost,
  // longer than the 3,850 cycles of a CTU at 1080p60, before it resets the core.
  localparam int HELD_CYCLES = 4000;

  task automatic test_malformed();
    bit [1:0] errors = '0;
    int malformed [$];
    int held;
    if (traffic.expected_errors != 2'b11) fail("the malformed case must hold a wrong depth tag and a CU without cand_last");
    power_up(200.0);

    // Words that no CU expects are not accepted.
    traffic.stray = 1'b1;
    wait_clk(64);
    traffic.stray = 1'b0;
    wait_clk(2);

    start_case("malformed");

    // Each wrong depth tag in turn, up to the first CU without cand_last. The next hold is set
    // before the current one is released, so that the engines cannot run past it while the
    // flags are read.
    for (int cu = 0; cu < traffic.set_count; cu++) begin
      if (traffic.cu_bad_depth[cu] || traffic.cu_no_last[cu]) malformed.push_back(cu);
      if (traffic.cu_no_last[cu]) break;
    end
    if (!traffic.cu_no_last[malformed[$]]) fail("the malformed case has no CU without cand_last");
    traffic.hold_entry = traffic.cu_cost_entry[malformed[0]];
    foreach (malformed[index]) begin
      int cu = malformed[index];
      wait_at_hold();
      check_error_flags(errors, $sformatf("before the cost of %s", traffic.cu_text(cu)));
      if (traffic.cu_no_last[cu]) break;
      traffic.hold_entry = traffic.cu_cost_entry[malformed[index + 1]];
      while (traffic.costs_done <= cu) @(posedge clk);
      errors[0] = 1'b1;
      check_error_flags(errors, $sformatf("after the cost of %s", traffic.cu_text(cu)));
      note({traffic.cu_text(cu), ", wrong depth tag"});
    end

    // No cand_last: the cost is offered and held, and the port never takes it.
    begin
      int cu = malformed[$];
      int decisions;
      int ctu = 0;
      while (traffic.ctu_end_set[ctu] <= cu) ctu++;
      wait_decisions(ctu);
      decisions = traffic.decisions_done;
      traffic.hold_entry = traffic.cu_cost_entry[cu] + 1;
      while (!cost_valid) @(posedge clk);
      for (held = 0; held < HELD_CYCLES; held++) begin
        @(posedge clk);
        if (cost_ready || !cost_valid || traffic.costs_done != cu || dec_valid || traffic.decisions_done != decisions)
          fail($sformatf("%0d cycles after the cost of %s, which sent no cand_last, was offered: cost_valid %b, cost_ready %b, %0d costs, dec_valid %b, %0d decisions, expected the cost held and no decision",
                         held, traffic.cu_text(cu), cost_valid, cost_ready, traffic.costs_done, dec_valid, traffic.decisions_done));
      end
      check_snapshot(STATUS_ADDR, status_word(1'b1, 1'b0, errors[0], 1'b0, generation, traffic.ctu_column[ctu], traffic.ctu_row[ctu]),
                     "cost of a CU without cand_last held");
      note($sformatf("%s, no cand_last: cost held for %0d cycles, no decision", traffic.cu_text(cu), held));
    end

    // Recovery: enable cleared, so that the core does not restart with the defaults, then rst_n
    // alone, and CTU (0, 0) of the case again from its start.
    write_register(CTRL_ADDR, 32'h0);
    traffic.engines_on = 1'b0;
    traffic.hold_entry = -1;
    #(draw_ns(clk_period_ns));
    core_reset(MIN_RESET_NS);
    check_snapshot(STATUS_ADDR, status_word(1'b0, 1'b1, 1'b0, 1'b0, 0, 0, 0), "after rst_n, recovered from a CU without cand_last");
    check_active(1920, 1080, 64, "after rst_n, recovered from a CU without cand_last");
    start_case("after rst_n");
    run_through(0, errors);
    note("CTU 0 of the case ran again after rst_n");

    // COMMIT[1] alone leaves the flags, with COMMIT[0] it clears them.
    write_register(COMMIT_ADDR, 32'h2);
    check_snapshot(STATUS_ADDR, stopped_status(1, errors), "COMMIT[1] alone");
    write_register(COMMIT_ADDR, 32'h3);
    poll_register(COMMIT_ADDR, 32'h1, 32'h0, 40, "commit that clears the error flags");
    generation = (generation + 1) % 256;
    check_snapshot(STATUS_ADDR, stopped_status(1), "error flags cleared by COMMIT[1]");

    traffic.stray = 1'b1;
    wait_clk(64);
    traffic.stray = 1'b0;
    wait_clk(2);
    check_snapshot(STATUS_ADDR, stopped_status(1), "words offered to a stopped core");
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
