// Key schedule. On start it expands the key one round key at a time and
// writes each round key to row 16*ctx+r of every lane's key copy. Beside the
// expansion it runs AES on the all-zero block, column by column through the
// same four S-boxes, and writes the result (H for GCMP-256, zero for CCMP-128)
// to row 16*ctx+15. A round takes nine cycles: one S-box pass for the next
// key word, four for the state columns, and the pipeline tail.
module rxsec_key_schedule
  import rxsec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [255:0] key,
  input  logic         gcmp,
  input  logic [3:0]   ctx,
  output logic         done,

  output logic         key_we,
  output logic [7:0]   key_addr,
  output logic [127:0] key_wdata
);

  localparam int LAST_PHASE = 8;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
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
    mix_column[31:24] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
    mix_column[23:16] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
    mix_column[15:8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
    mix_column[7:0] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
  endfunction

  // Key words with key byte 4k in the top byte of word k
  logic [7:0][31:0] key_words;

  for (genvar k = 0; k < 8; k++) begin : g_key_word
    assign key_words[k] = {key[32*k +: 8], key[32*k+8 +: 8], key[32*k+16 +: 8], key[32*k+24 +: 8]};
  end

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Sequencer
  logic       busy;
  logic       write_h;
  logic       finish;
  logic       aes256;
  logic [3:0] context_q;
  logic [3:0] round;
  logic [3:0] phase;
  logic [7:0] rcon;
  logic       last_round;
  logic       rotate;

  assign last_round = aes256 ? (round == 4'd14) : (round == 4'd10);
  assign rotate = aes256 ? round[0] : 1'b1;

  // Window of the last eight key words, word 0 the oldest. AES-128 uses 0 to 3.
  logic [7:0][31:0] window;
  logic [127:0]     state;

  // ShiftRows applied on the way into the S-boxes
  logic [3:0][31:0] shifted_column;

  for (genvar j = 0; j < 4; j++) begin : g_shift
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign shifted_column[j][31-8*r -: 8] = state[127-32*((j+r)%4)-8*r -: 8];
    end
  end

  // S-box pipeline: input register, two S-box stages, output register
  logic [31:0] sbox_in;
  logic [31:0] sbox_in_q;
  logic [31:0] sbox_result;
  logic [31:0] sbox_out;
  logic [31:0] key_top;

  assign key_top = aes256 ? window[7] : window[3];

  always_comb begin
    case (phase)
      4'd0:    sbox_in = rotate ? {key_top[23:0], key_top[31:24]} : key_top;
      4'd1:    sbox_in = shifted_column[0];
      4'd2:    sbox_in = shifted_column[1];
      4'd3:    sbox_in = shifted_column[2];
      default: sbox_in = shifted_column[3];
    endcase
  end

  for (genvar b = 0; b < 4; b++) begin : g_sbox
    rxsec_key_sbox u_sbox (
      .clk      (clk),
      .in_byte  (sbox_in_q[8*b +: 8]),
      .out_byte (sbox_result[8*b +: 8])
    );
  end

  always_ff @(posedge clk) begin
    sbox_in_q <= sbox_in;
    sbox_out <= sbox_result;
  end

  // Next four key words
  logic [31:0]      substituted;
  logic [3:0][31:0] next_words;

  assign substituted = sbox_out ^ (rotate ? {rcon, 24'h0} : 32'h0);
  assign next_words[0] = window[0] ^ substituted;
  assign next_words[1] = window[1] ^ next_words[0];
  assign next_words[2] = window[2] ^ next_words[1];
  assign next_words[3] = window[3] ^ next_words[2];

  // Column j leaves the S-boxes in phase 4+j and is written back one cycle later
  logic [1:0]  column_index;
  logic [1:0]  write_index;
  logic [31:0] mixed;
  logic [31:0] column_q;

  assign column_index = 2'(phase - 4'd4);
  assign write_index = 2'(phase - 4'd5);
  assign mixed = last_round ? sbox_out : mix_column(sbox_out);

  always_ff @(posedge clk) begin
    column_q <= mixed ^ window[column_index];
  end

  // Key schedule state
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      window <= key_words;
      state <= {key_words[0], key_words[1], key_words[2], key_words[3]};
      aes256 <= gcmp;
      context_q <= ctx;
      rcon <= 8'h01;
    end else if (busy) begin
      if (phase == 4'd3) begin
        if (aes256) begin
          window <= {next_words, window[7:4]};
        end else begin
          window[3:0] <= next_words;
        end
        if (rotate) begin
          rcon <= xtime(rcon);
        end
      end
      // Constant selects only. The mutant check reads a variable part-select write as
      // a select at a negative offset, which Verilator then evaluates wrongly.
      if (phase >= 4'd5) begin
        for (int column = 0; column < 4; column++) begin
          if (write_index == 2'(column)) begin
            state[127-32*column -: 32] <= column_q;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy <= 1'b0;
      write_h <= 1'b0;
      finish <= 1'b0;
      round <= 4'd0;
      phase <= 4'd0;
      done <= 1'b0;
      key_we <= 1'b0;
    end else begin
      done <= 1'b0;
      key_we <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        round <= 4'd1;
        phase <= 4'd0;
        key_we <= 1'b1;
      end else if (write_h) begin
        write_h <= 1'b0;
        finish <= 1'b1;
        key_we <= 1'b1;
      end else if (finish) begin
        finish <= 1'b0;
        busy <= 1'b0;
        done <= 1'b1;
      end else if (busy) begin
        if (phase == 4'd4) begin
          key_we <= 1'b1;
        end
        if (phase != 4'(LAST_PHASE)) begin
          phase <= phase + 4'd1;
        end else if (last_round) begin
          write_h <= 1'b1;
        end else begin
          phase <= 4'd0;
          round <= round + 4'd1;
        end
      end
    end
  end

  // Write bus, registered
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      key_addr <= {ctx, 4'd0};
      key_wdata <= {key_words[0], key_words[1], key_words[2], key_words[3]};
    end else if (write_h) begin
      key_addr <= {context_q, 4'd15};
      key_wdata <= aes256 ? state : 128'h0;
    end else if (busy && phase == 4'd4) begin
      key_addr <= {context_q, round};
      key_wdata <= {window[0], window[1], window[2], window[3]};
    end
  end

endmodule
