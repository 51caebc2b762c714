// Proves that the registered Booth digits of lambda match the active lambda in every cycle after the core reset.

// The register block with every input free, and both clocks stepping together. The property reads
// only clk registers that load from the same held value on the same edge, so the order of the pclk
// edges does not matter to it.
module lc_fast_recode_proof (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        core_rst_apb_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        apb_rst_core_n,
  input  logic        set_take,
  input  logic        status_running,
  input  logic        status_idle,
  input  logic        err_depth,
  input  logic        err_last,
  input  logic [4:0]  ctu_column,
  input  logic [4:0]  ctu_row
);

  logic [15:0] active_lambda;
  logic [23:0] lambda_digits;

  apb_regs u_apb (
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .core_rst_apb_n (core_rst_apb_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (),
    .pready         (),
    .pslverr        (),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .apb_rst_core_n (apb_rst_core_n),
    .enable         (),
    .set_request    (),
    .active_width   (),
    .active_height  (),
    .active_lambda  (active_lambda),
    .lambda_digits  (lambda_digits),
    .generation     (),
    .error_clear    (),
    .set_take       (set_take),
    .status_running (status_running),
    .status_idle    (status_idle),
    .err_depth      (err_depth),
    .err_last       (err_last),
    .ctu_column     (ctu_column),
    .ctu_row        (ctu_row)
  );

  // REFERENCE RECODE
  // Written from the digit table rather than from the RTL's expressions.
  function automatic logic [23:0] reference_digits(input logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      case (bits[2 * digit +: 3])
        3'b000, 3'b111: reference_digits[3 * digit +: 3] = 3'b000;
        3'b001, 3'b010: reference_digits[3 * digit +: 3] = 3'b001;
        3'b011:         reference_digits[3 * digit +: 3] = 3'b010;
        3'b100:         reference_digits[3 * digit +: 3] = 3'b110;
        default:        reference_digits[3 * digit +: 3] = 3'b101;
      endcase
    end
  endfunction

  // RESET FIRST
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_core_n);
    end
  end

  // PROPERTY
  always_comb begin
    if (started_q) begin
      digits_follow_lambda: assert (lambda_digits == reference_digits(active_lambda));
    end
  end

  // The cover task must reach a take of another lambda and a core reset after it, so the
  // assumption does not empty the proof.
  logic retaken_q = 1'b0;

  always_ff @(posedge clk) begin
    if (started_q && rst_core_n && active_lambda != 16'd64) begin
      retaken_q <= 1'b1;
    end
  end

  always_comb begin
    if (started_q) begin
      other_lambda_taken: cover (rst_core_n && active_lambda == 16'hAAAB);
      reset_after_take: cover (retaken_q && !rst_core_n);
    end
  end

endmodule
