// APB requester of the testbench, with the checks on pready.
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
  input  logic        test_mode
);

  bit armed = 1'b0;            // set by the top once the first reset has acted
  int edges_since_reset = 0;   // pclk edges since presetn was released
  int accesses = 0;            // completed accesses, for the watchdog
  int ending = 0;              // accesses whose completing edge is the next rising edge
  int last_waits = 0;          // wait states of the last completed access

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
    forever begin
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
    @(posedge pclk);
    @(negedge pclk);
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
