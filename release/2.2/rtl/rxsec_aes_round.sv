// AES round datapath in two pipeline stages, holding two independent operations.
// The first register holds the state after AddRoundKey, mapped into GF((2^4)^2), and the
// first stage inverts each byte. The second stage maps back with the S-box's affine step,
// then does ShiftRows, MixColumns (left out in the last round), AddRoundKey and the load.
// The state is in AES order, byte 0 in bits [127:120].
module rxsec_aes_round (
  input  logic         clk,
  input  logic         final_round,
  input  logic         keep,
  input  logic         load,
  input  logic [127:0] load_block,
  input  logic [127:0] round_key,
  output logic [127:0] result
);

  // AES basis to composite basis
  function automatic logic [7:0] map_in(input logic [7:0] x);
    logic [7:0] y;
    y[0] = x[0] ^ x[2] ^ x[5] ^ x[7];
    y[1] = x[2] ^ x[5] ^ x[6] ^ x[7];
    y[2] = x[2];
    y[3] = x[3] ^ x[4];
    y[4] = x[1] ^ x[5] ^ x[7];
    y[5] = x[2] ^ x[3];
    y[6] = x[1] ^ x[4] ^ x[6] ^ x[7];
    y[7] = x[5] ^ x[7];
    return y;
  endfunction

  // Composite basis back to AES basis, merged with the S-box affine transform
  function automatic logic [7:0] map_out(input logic [7:0] x);
    logic [7:0] y;
    y[0] = x[0] ^ x[1] ^ x[2] ^ x[3] ^ x[5] ^ x[7];
    y[1] = x[0] ^ x[1] ^ x[4];
    y[2] = x[0] ^ x[2] ^ x[3] ^ x[5] ^ x[6] ^ x[7];
    y[3] = x[0] ^ x[1] ^ x[2] ^ x[3] ^ x[6];
    y[4] = x[0] ^ x[3] ^ x[4];
    y[5] = x[1] ^ x[2] ^ x[5] ^ x[6];
    y[6] = x[4] ^ x[5] ^ x[6];
    y[7] = x[1] ^ x[2] ^ x[3];
    return y ^ 8'h63;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    return {xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3,
            xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0,
            xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1,
            xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2};
  endfunction

  logic [127:0] mapped;
  logic [127:0] inverted;
  logic [127:0] inverted_next;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] chosen;
  logic [127:0] mapped_next;

  // Stage 1
  for (genvar b = 0; b < 16; b++) begin : g_byte
    rxsec_aes_inverse u_inverse (
      .value   (mapped[127-8*b -: 8]),
      .inverse (inverted_next[127-8*b -: 8])
    );

    assign substituted[127-8*b -: 8] = map_out(inverted[127-8*b -: 8]);

    // The basis map is linear, so it is taken of each term to shorten the late path
    assign mapped_next[127-8*b -: 8] =
        (keep ? map_in(chosen[127-8*b -: 8]) ^ map_in(round_key[127-8*b -: 8]) : 8'h00) ^
        (load ? map_in(load_block[127-8*b -: 8]) : 8'h00);
  end

  // Stage 2
  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign shifted[127-8*(4*c+r) -: 8] = substituted[127-8*(4*((c+r)%4)+r) -: 8];
    end

    assign mixed[127-32*c -: 32] = mix_column(shifted[127-32*c -: 32]);
  end

  assign chosen = final_round ? shifted : mixed;
  assign result = chosen ^ round_key;

  always_ff @(posedge clk) begin
    inverted <= inverted_next;
    mapped <= mapped_next;
  end

endmodule
