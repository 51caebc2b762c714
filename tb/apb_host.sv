// APB requester of the testbench, with the checks on pready, pslverr and prdata.
module apb_host
  import bench_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel = 1'b0,
  output logic        penable = 1'b0,
  output logic        pwrite = 1'b0,
  output logic [11:0] paddr = '0,
  output logic [31:0] pwdata = '0,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        test_mode,
  input  logic        rst_n
);

  bit armed = 1'b0;            // set by the top once the first reset has acted
  int edges_since_reset = 0;   // pclk edges since presetn was released
  int accesses = 0;            // completed accesses, for the watchdog
  int ending = 0;              // accesses whose completing edge is the next rising edge
  int last_waits = 0;          // wait states of the last completed access
  int last_answer = 0;         // edge after the release of presetn that answered the last access
  int last_transfer = 0;       // transfer edge of the last access, in edge_count
  int last_core_edge = 0;      // answer edge of the last access, counted from the last change of rst_n
  bit last_core_low = 1'b0;    // and whether that change was the assertion

  // PREADY DURING AND AFTER RESET
  // The register logic stays in reset for two pclk edges after the release, so pready
  // must still be low at those edges. From the third edge on it may rise. Test mode
  // bypasses the synchronizer, so there pready may rise at the first edge.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      edges_since_reset <= 0;
    end else if (edges_since_reset < 1000000) begin
      edges_since_reset <= edges_since_reset + 1;
    end
  end

  always @(posedge pclk) begin
    if (armed && $isunknown(pready))
      fail("pready is unknown");
    if (armed && !presetn && pready)
      fail("pready is high while presetn is asserted");
    if (armed && presetn && !test_mode && edges_since_reset < 2 && pready)
      fail($sformatf("pready is high at pclk edge %0d after presetn was released", edges_since_reset + 1));
  end

  // EDGE RECORD
  // The bus lines are taken at the rising edge, where the requester holds them steady. The
  // block answers at an edge where presetn is high and its synchronizer has let the register
  // logic go: from edge 3 after the release, or from edge 1 in test mode.
  int edge_count = 0;          // rising edges since the start
  int edge_after_release = 0;  // the last edge, counted from the release of presetn
  bit edge_answers = 1'b0;     // the register logic was out of reset at the last edge
  bit edge_select = 1'b0;
  bit edge_enable = 1'b0;
  bit edge_write = 1'b0;
  logic [11:0] edge_address = '0;
  int setup_edge = 0;          // edge that ended the setup phase of the access in progress

  always @(posedge pclk) begin
    edge_count++;
    edge_after_release = presetn ? edges_since_reset + 1 : 0;
    edge_answers = presetn && edge_after_release >= (test_mode ? 1 : 3);
    edge_select = psel;
    edge_enable = penable;
    edge_write = pwrite;
    edge_address = paddr;
    if (psel && !penable) setup_edge = edge_after_release;
  end

  // CORE RESET AS THE REGISTER SIDE SEES IT
  // The register side takes rst_n through its reset synchronizer and two more flip-flops, in
  // test mode too. Its view falls after pclk edge 2 from the assertion and rises after edge 4
  // from the release, and while it is low a COMMIT write is refused with pslverr. The model
  // holds for resets of two pclk edges or more. When rst_n changes in the time step of a pclk
  // edge the count can be one off, so answers are judged again only once the view has settled.
  int core_edges = 0;          // pclk edges since rst_n changed
  bit core_view = 1'b0;        // the view that the next edge samples
  bit core_view_known = 1'b0;
  realtime core_change = -1.0;
  realtime pclk_rise = -1.0;
  int edge_core_edges = 0;     // at the last edge
  bit edge_core_low = 1'b0;
  bit edge_core_view = 1'b0;
  bit edge_core_known = 1'b0;

  always @(rst_n) begin
    if ($realtime == pclk_rise) core_view_known = 1'b0;
    core_change = $realtime;
    core_edges = 0;
  end

  always @(posedge pclk) begin
    pclk_rise = $realtime;
    if ($realtime == core_change) core_view_known = 1'b0;
    core_edges++;
    edge_core_edges = core_edges;
    edge_core_low = !rst_n;
    edge_core_view = core_view;
    edge_core_known = core_view_known && armed;
    if (!rst_n && core_edges == VIEW_FALL_EDGES) core_view = 1'b0;
    if (rst_n && core_edges == VIEW_RISE_EDGES) core_view = 1'b1;
    if (core_edges == VIEW_RISE_EDGES + 2) core_view_known = 1'b1;
  end

  // TIMING TABLE
  // The outputs are taken half a cycle after each rising edge. From the last sample and the
  // bus lines at the edge, the edge either answers an access, with pready high, or leaves
  // pready and pslverr low and prdata as it was. presetn clears all three at once. A sample
  // in the time step of a presetn change is not checked, because the reset reaches the
  // outputs only after the bench's own processes in that step, and it leaves them at 0.
  bit         sampled = 1'b0;
  bit         ready_before = 1'b0;
  logic [31:0] held_data = '0;   // prdata as the table expects it between answers
  bit         reset_seen = 1'b0;
  realtime    presetn_change = -1.0;

  always @(presetn) presetn_change = $realtime;

  always @(negedge presetn) reset_seen = 1'b1;

  always @(negedge pclk) begin
    bit answer;
    if (!armed) begin
      sampled = 1'b0;
    end else if ($realtime == presetn_change || !sampled) begin
      held_data = presetn && sampled ? held_data : '0;
      ready_before = 1'b0;
      reset_seen = 1'b0;
      sampled = 1'b1;
    end else begin
      if (reset_seen || !presetn) begin
        held_data = '0;
        ready_before = 1'b0;
      end
      reset_seen = 1'b0;
      answer = edge_answers && edge_select && !ready_before;
      if (!presetn || !edge_answers) begin
        if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0)
          fail($sformatf("pready %b, pslverr %b, prdata 0x%08h %s, expected all 0", pready, pslverr, prdata,
                         pick(!presetn, "while presetn is asserted",
                              $sformatf("at pclk edge %0d after presetn was released", edge_after_release))));
      end else if (answer && pready !== 1'b1) begin
        fail($sformatf("APB %s of 0x%03h with its setup phase ended at pclk edge %0d after presetn was released got no answer at edge %0d, expected %0d wait states",
                       pick(edge_write, "write", "read"), edge_address, setup_edge, edge_after_release,
                       edge_after_release - setup_edge));
      end else if (!answer && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== held_data)) begin
        fail($sformatf("pready %b, pslverr %b, prdata 0x%08h after pclk edge %0d after presetn was released, %s, expected 0, 0 and 0x%08h held",
                       pready, pslverr, prdata, edge_after_release,
                       pick(!edge_select, "between accesses",
                            pick(ready_before, "after the transfer edge",
                                 pick(!edge_enable, "in the setup phase", "in a wait state"))),
                       held_data));
      end else if (answer) begin
        if ($isunknown(pslverr) || $isunknown(prdata))
          fail($sformatf("APB %s of 0x%03h answered with pslverr %b, prdata %h", pick(edge_write, "write", "read"), edge_address,
                         pslverr, prdata));
        if ((edge_write || pslverr) && prdata !== 32'h0)
          fail($sformatf("APB %s of 0x%03h answered with pslverr %b and prdata 0x%08h, expected prdata 0",
                         pick(edge_write, "write", "read"), edge_address, pslverr, prdata));
        if (edge_write && edge_address[11:2] == 10'd1 && edge_core_known && pslverr !== !edge_core_view)
          fail($sformatf("APB write of 0x%03h answered at pclk edge %0d after rst_n was %s with pslverr %b, expected %b%s",
                         edge_address, edge_core_edges, pick(edge_core_low, "asserted", "released"), pslverr,
                         !edge_core_view, pick(edge_core_view, "", " (the register side sees the core in reset)")));
        held_data = prdata;
      end
      ready_before = pready;
      sampled = 1'b1;
    end
  end

  // ACCESS
  // The requester drives and samples on the falling edge of pclk, half a cycle away from the
  // edges where the block samples and updates, so that no simulator's ordering of the rising
  // edge can matter. pready, prdata and pslverr come from registers, so their value at the
  // falling edge is the one that the next rising edge sees. With at_once set, the setup phase
  // starts at the current time, so that an access can start in the first cycle after a reset.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, input bit at_once = 1'b0);
    int waits = 0;
    int start_count;
    int setup_end;
    int first_able = -1;
    if (!at_once) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    start_count = edges_since_reset;
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;
    setup_end = edge_count;
    forever begin
      if (first_able < 0 && edge_answers) first_able = edge_count;
      if (presetn && pready) begin
        ending++;
        break;
      end
      waits++;
      if (waits > 200)
        fail($sformatf("APB %s of 0x%03h got no pready in 200 pclk cycles", pick(write, "write", "read"), address));
      @(posedge pclk);
      @(negedge pclk);
    end
    if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
      fail($sformatf("APB %s of 0x%03h completed with pslverr %b, prdata %h", pick(write, "write", "read"), address, pslverr, prdata));
    read_data = prdata;
    error = pslverr;
    last_waits = waits;
    last_answer = edge_after_release;
    last_core_edge = edge_core_edges;
    last_core_low = edge_core_low;

    // The answer comes at the first edge from the end of the setup phase at which the
    // register logic is out of reset, and at no other.
    if (first_able != edge_count)
      fail($sformatf("APB %s of 0x%03h with its setup phase ended at pclk edge %0d after presetn was released took %0d wait states, expected %s%s",
                     pick(write, "write", "read"), address, edge_after_release - waits, waits,
                     first_able < 0 ? $sformatf("more than %0d", waits) : $sformatf("%0d", first_able - setup_end),
                     pick(test_mode, " in test mode", "")));
    @(posedge pclk);
    @(negedge pclk);
    last_transfer = edge_count;
    psel = 1'b0;
    penable = 1'b0;
    accesses++;

    // Wait states are allowed only while the register logic leaves reset.
    if (waits > 0 && start_count >= 3 && edges_since_reset - start_count == waits + 2)
      fail($sformatf("APB %s of 0x%03h took %0d wait states outside reset", pick(write, "write", "read"), address, waits));
  endtask

  // IDLE BUS
  // Leaves psel low and sets the other request lines, which the block must ignore until the
  // next access starts.
  task automatic park(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
  endtask

endmodule
