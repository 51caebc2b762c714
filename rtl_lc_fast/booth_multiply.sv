// Product of a 16-bit value, given as radix-4 Booth digits, and an unsigned multiplicand.
module booth_multiply #(
  parameter int WIDTH = 16
) (
  input  logic [24:0]       digits,         // {negative, two, one} for digits 0 to 7, then digit 8's one
  input  logic [WIDTH-1:0]  multiplicand,
  output logic [WIDTH+15:0] product
);

  localparam int PRODUCT = WIDTH + 16;

  // A negative digit inverts its multiple and adds 1 at the digit's weight. Each partial product
  // is sign-extended to the full width, and the sum is exact modulo 2^PRODUCT.
  always_comb begin
    logic [WIDTH+1:0] selected;
    product = {multiplicand & {WIDTH{digits[24]}}, 16'd0};
    for (int digit = 0; digit < 8; digit++) begin
      selected = ({(WIDTH + 2){digits[3 * digit]}} & {2'b00, multiplicand})
               | ({(WIDTH + 2){digits[3 * digit + 1]}} & {1'b0, multiplicand, 1'b0});
      selected = selected ^ {(WIDTH + 2){digits[3 * digit + 2]}};
      product = product + ((PRODUCT'(signed'(selected)) + PRODUCT'(digits[3 * digit + 2])) << (2 * digit));
    end
  end

endmodule
