// Two-entry skid buffer with registered ready, valid and data.
module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_ready_q;
  logic             out_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0] skid_data_q;

  logic in_fire;
  logic out_free;

  assign in_fire = in_valid & in_ready_q;
  assign out_free = ~out_valid_q | out_ready;

  // CONTROL
  // in_ready_q is its own register so that it stays low through reset and
  // rises on the first edge after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      in_ready_q <= 1'b1;
      out_valid_q <= skid_valid_q | in_fire;
      skid_valid_q <= 1'b0;
    end else if (in_fire) begin
      in_ready_q <= 1'b0;
      skid_valid_q <= 1'b1;
    end else begin
      in_ready_q <= ~skid_valid_q;
    end
  end

  // DATA
  // Each port input enables one word only: out_ready the output register,
  // which follows in_data while it is empty, and in_valid the skid register,
  // which takes every accepted word through its clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (out_free) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  logic skid_clock;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_fire),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
    end else begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
