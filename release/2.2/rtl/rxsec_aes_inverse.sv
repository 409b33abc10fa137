// Multiplicative inverse of one byte in GF((2^4)^2), the nonlinear part of the S-box.
// The byte is {high, low} = high*Y + low with Y^2 = Y + 0xA over GF(2^4) mod x^4 + x + 1.
module rxsec_aes_inverse (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    return product[3:0] ^ {product[6:4], 1'b0} ^ {1'b0, product[6:4]};
  endfunction

  // Y^2 = Y + 0xA, so the norm needs 0xA times the square of the high half
  function automatic logic [3:0] gf16_square_scaled(input logic [3:0] a);
    return gf16_multiply(gf16_multiply(a, a), 4'hA);
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    case (a)
      4'h0: return 4'h0;
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'hE;
      4'h4: return 4'hD;
      4'h5: return 4'hB;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hF;
      4'h9: return 4'h2;
      4'hA: return 4'hC;
      4'hB: return 4'h5;
      4'hC: return 4'hA;
      4'hD: return 4'h4;
      4'hE: return 4'h3;
      default: return 4'h8;
    endcase
  endfunction

  // Products are written as sums of AND terms with one multiple of the earlier operand
  // each, so the late norm and its inverse pass through one AND and a short XOR tree.
  function automatic logic [3:0] gf16_times_x(input logic [3:0] a);
    return {a[2:0], 1'b0} ^ (a[3] ? 4'h3 : 4'h0);
  endfunction

  function automatic logic [15:0] gf16_multiples(input logic [3:0] a);
    logic [3:0] times_x1;
    logic [3:0] times_x2;
    times_x1 = gf16_times_x(a);
    times_x2 = gf16_times_x(times_x1);
    return {gf16_times_x(times_x2), times_x2, times_x1, a};
  endfunction

  function automatic logic [3:0] gf16_select(input logic [15:0] multiples, input logic [3:0] b);
    logic [3:0] product;
    product = '0;
    for (int j = 0; j < 4; j++) begin
      product = product ^ (b[j] ? multiples[4*j +: 4] : 4'h0);
    end
    return product;
  endfunction

  logic [3:0]  high;
  logic [3:0]  low;
  logic [15:0] high_multiples;
  logic [15:0] sum_multiples;
  logic [3:0]  norm;
  logic [3:0]  norm_inverse;

  assign high = value[7:4];
  assign low = value[3:0];
  assign high_multiples = gf16_multiples(high);
  assign sum_multiples = gf16_multiples(high ^ low);

  // high * low + low^2 + 0xA * high^2 = (high + low) * low + 0xA * high^2
  assign norm = gf16_select(sum_multiples, low) ^ gf16_square_scaled(high);
  assign norm_inverse = gf16_inverse(norm);

  assign inverse = {gf16_select(high_multiples, norm_inverse), gf16_select(sum_multiples, norm_inverse)};

endmodule
