// Digit-serial GF(2^128) multiplier for GHASH, 16 bits of the operand a cycle.
// Ports follow GCM's bit order, in which the coefficient of x^i is bit [127-i], so the
// highest powers of the operand sit in [15:0]. Each step multiplies the accumulator by
// x^16 and adds those 16 coefficients times the subkey (Horner's rule), so the product
// is in the accumulator after eight steps. The lane also parks data in both registers.
module rxsec_ghash_multiplier (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         load,
  input  logic [127:0] operand_in,
  input  logic [127:0] accumulator_in,
  input  logic [127:0] subkey,
  output logic [127:0] operand,
  output logic [127:0] accumulator
);

  logic [127:0] accumulator_next;

  // Carry-less product of two 8-bit polynomials
  function automatic logic [14:0] multiply8(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (b[i] ? 15'(a) << i : 15'h0);
    end
    return product;
  endfunction

  // Bit k of these vectors is the coefficient of x^k, the reverse of GCM's bit order
  logic [15:0]  digit;
  logic [127:0] subkey_poly;
  logic [127:0] accumulator_poly;
  logic [142:0] product;
  logic [143:0] sum;
  logic [127:0] reduced;

  for (genvar j = 0; j < 128; j++) begin : g_reverse
    assign subkey_poly[j] = subkey[127-j];
    assign accumulator_poly[j] = accumulator[127-j];
    assign accumulator_next[127-j] = reduced[j];
  end

  for (genvar i = 0; i < 16; i++) begin : g_digit
    assign digit[i] = operand[15-i];
  end

  // Digit times subkey, 16 by 16 bits at a time with one Karatsuba level each
  always_comb begin
    logic [7:0]  subkey_low;
    logic [7:0]  subkey_high;
    logic [14:0] low;
    logic [14:0] high;
    logic [14:0] middle;
    logic [30:0] partial;
    product = '0;
    for (int c = 0; c < 8; c++) begin
      subkey_low = subkey_poly[16*c +: 8];
      subkey_high = subkey_poly[16*c+8 +: 8];
      low = multiply8(digit[7:0], subkey_low);
      high = multiply8(digit[15:8], subkey_high);
      middle = multiply8(digit[7:0] ^ digit[15:8], subkey_low ^ subkey_high) ^ low ^ high;
      partial = {high, 16'h0} ^ {8'h0, middle, 8'h0} ^ {16'h0, low};
      product = product ^ (143'(partial) << (16 * c));
    end
  end

  // Accumulator times x^16 plus the product, reduced by x^128 = x^7 + x^2 + x + 1
  always_comb begin
    sum = {accumulator_poly, 16'h0} ^ 144'(product);
    reduced = sum[127:0];
    for (int k = 128; k < 144; k++) begin
      reduced = reduced ^ (sum[k] ? 128'h87 << (k - 128) : 128'h0);
    end
  end

  // Both registers change only when enabled, then either load or step
  logic gated_clk;

  rxsec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    operand <= load ? operand_in : {16'h0, operand[127:16]};
    accumulator <= load ? accumulator_in : accumulator_next;
  end

endmodule
