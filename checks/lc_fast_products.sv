// The fast grade's register block and compare unit, wired as in the top, for the exhaustive product check.
module lc_fast_products (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        set_take,
  input  logic [61:0] cost_data,
  output logic [15:0] active_lambda,
  output logic        set_request,
  output logic [31:0] rate_product,
  output logic [27:0] split_product
);

  logic [23:0] lambda_digits;

  apb_regs u_apb (
    .pclk           (pclk),
    .rst_apb_n      (rst_n),
    .core_rst_apb_n (rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (),
    .pready         (),
    .pslverr        (),
    .clk            (clk),
    .rst_core_n     (rst_n),
    .apb_rst_core_n (rst_n),
    .enable         (),
    .set_request    (set_request),
    .active_width   (),
    .active_height  (),
    .active_lambda  (active_lambda),
    .lambda_digits  (lambda_digits),
    .generation     (),
    .error_clear    (),
    .set_take       (set_take),
    .status_running (1'b0),
    .status_idle    (1'b1),
    .err_depth      (1'b0),
    .err_last       (1'b0),
    .ctu_column     (5'd0),
    .ctu_row        (5'd0)
  );

  rd_compare u_compare (
    .clk             (clk),
    .rst_n           (rst_n),
    .lambda          (active_lambda),
    .lambda_digits   (lambda_digits),
    .cost_take       (1'b0),
    .cost_data       (cost_data),
    .cu_depth        (2'd0),
    .cu_path         (4'd0),
    .cu_top          (2'd0),
    .cu_first_inside (2'd0),
    .ctu_start       (1'b0),
    .crossing_flags  (21'd0),
    .ctu_column      (5'd0),
    .ctu_row         (5'd0),
    .ctu_last        (1'b0),
    .error_clear     (1'b0),
    .decide_valid    (),
    .decide_level    (),
    .decide_split    (),
    .level_split     (),
    .chain_done      (),
    .err_depth       (),
    .dec_room        (1'b0),
    .dec_valid       (),
    .dec_data        (),
    .dec_held        (),
    .clock_enable    ()
  );

  // The products that stage 1 registers
  assign rate_product = u_compare.rate_product;
  assign split_product = u_compare.split_product;

endmodule
