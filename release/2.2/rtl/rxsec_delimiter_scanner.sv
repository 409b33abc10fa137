// Delimiter scanner. We walk the receive stream two 4-byte words a cycle, so a
// delimiter or an MPDU word is classified per word, and the open MPDU is
// repacked from byte 0 of a beat by holding back one word when it started in
// the upper half. Each beat can give up to two records (an odd MPDU that ends
// in the upper word, or two delimiters), so they go through a four-entry queue
// that takes two a cycle. The FCS is checked on the repacked beats as they
// leave, and its result follows the last beat four cycles later on
// mpdu_fcs_valid.
module rxsec_delimiter_scanner
  import rxsec_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] rx_tdata,
  input  logic [7:0]  rx_tkeep,
  input  logic [3:0]  rx_tuser,
  input  logic        rx_tlast,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  output logic        mpdu_valid,
  input  logic        mpdu_ready,
  output logic [63:0] mpdu_data,
  output logic [7:0]  mpdu_keep,
  output logic        mpdu_first,
  output logic        mpdu_last,
  output logic [13:0] mpdu_length,
  output logic [1:0]  mpdu_link,
  output logic        mpdu_fcs_valid,
  output logic        mpdu_fcs_ok,
  output logic        mpdu_rx_error,
  output logic        mpdu_aborted,
  output logic        mpdu_length_error
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [7:0]  SIGNATURE = 8'h4E;
  localparam int          MIN_LENGTH = 14;
  localparam int          MAX_LENGTH = 11454;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic [3:0]  user;
    logic        last;
  } beat_t;

  typedef struct packed {
    logic        start;
    logic        length_error;
    logic [13:0] length;
    logic [11:0] words;
  } delimiter_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        first;
    logic        last;
    logic        aborted;
    logic        rx_error;
    logic        length_error;
    logic [13:0] length;
    logic [1:0]  link;
  } record_t;

  // Reflected CRC-32, bit 0 of byte 0 first
  function automatic logic [31:0] crc_advance(input logic [31:0] state,
                                              input logic [63:0] data,
                                              input int          bits);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < bits; i++) begin
      crc = (crc >> 1) ^ (((crc[0] ^ data[i]) == 1'b1) ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  // HT-SIG CRC-8 over delimiter bits 0 to 15, complemented, x^7 term in bit 16
  function automatic logic [7:0] delimiter_crc(input logic [15:0] bits);
    logic [7:0] crc;
    logic       feedback;
    logic [7:0] result;
    crc = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = bits[i] ^ crc[7];
      crc = {crc[6:2], crc[1] ^ feedback, crc[0] ^ feedback, feedback};
    end
    for (int k = 0; k < 8; k++) begin
      result[k] = ~crc[7 - k];
    end
    return result;
  endfunction

  function automatic delimiter_t decode_delimiter(input logic [31:0] word);
    delimiter_t result;
    logic       valid;
    result.length = {word[3:2], word[15:4]};
    valid = (delimiter_crc(word[15:0]) == word[23:16]) && (word[31:24] == SIGNATURE);
    result.start = valid && (result.length >= 14'(MIN_LENGTH)) && (result.length <= 14'(MAX_LENGTH));
    result.length_error = valid && (result.length != 14'd0) && !result.start;
    result.words = 12'((result.length + 14'd3) >> 2);
    return result;
  endfunction

  function automatic logic [63:0] byte_mask(input logic [3:0] bytes);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[8*i +: 8] = (4'(i) < bytes) ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Input skid buffer
  beat_t      skid [2];
  logic [1:0] skid_count;
  logic       ready_q;
  logic       accept;
  logic       skid_pop;

  assign rx_tready = ready_q && !rst_q;
  assign accept = rx_tvalid && rx_tready;

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid[0] <= skid[1];
    end
    if (accept) begin
      skid[skid_count[0] && !skid_pop] <= '{data: rx_tdata, keep: rx_tkeep, user: rx_tuser, last: rx_tlast};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      skid_count <= '0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, accept} - {1'b0, skid_pop};
      ready_q <= (skid_count + {1'b0, accept} - {1'b0, skid_pop}) <= 2'd1;
    end
  end

  // Delimiter decode stage
  logic        dec_valid;
  logic [63:0] dec_data;
  logic [3:0]  dec_user;
  logic        dec_last;
  logic [3:0]  dec_bytes;
  logic        dec_error_upper;
  delimiter_t  dec_delimiter [2];
  logic        dec_take;
  logic        dec_load;
  logic [3:0]  skid_bytes;

  always_comb begin
    skid_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (skid[0].keep[i]) begin
        skid_bytes = 4'(i + 1);
      end
    end
  end

  assign dec_load = (skid_count != 2'd0) && (!dec_valid || dec_take);
  assign skid_pop = dec_load;

  always_ff @(posedge clk) begin
    if (dec_load) begin
      dec_data <= skid[0].data;
      dec_last <= skid[0].last;
      dec_bytes <= skid_bytes;
      // The receive error counts only where the beat holds bytes of the MPDU: any byte
      // for one already open, the upper word for one whose delimiter is the lower word.
      // A null beat holds none, and delimiter and padding bytes belong to no MPDU.
      dec_user <= {skid[0].user[3], skid[0].user[2] && (skid_bytes != 4'd0), skid[0].user[1:0]};
      dec_error_upper <= skid[0].user[2] && (skid_bytes > 4'd4);
      dec_delimiter[0] <= decode_delimiter(skid[0].data[31:0]);
      dec_delimiter[1] <= decode_delimiter(skid[0].data[63:32]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dec_valid <= 1'b0;
    end else if (dec_load) begin
      dec_valid <= 1'b1;
    end else if (dec_take) begin
      dec_valid <= 1'b0;
    end
  end

  // Word walk state
  logic [11:0] open_words;
  logic        odd;
  logic [31:0] held;
  logic        first_due;
  logic [13:0] cur_length;
  logic [2:0]  cur_tail;
  logic        cur_rx_error;
  logic [1:0]  cur_link;
  logic [1:0]  link;
  logic        packet_start;
  logic        lost_done;

  // Record queue
  record_t     queue [4];
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [2:0]  write_base;
  logic [2:0]  records_wanted;

  record_t     record [2];
  logic [1:0]  record_valid;
  logic        close_step;

  logic [11:0] next_open_words;
  logic        next_odd;
  logic [31:0] next_held;
  logic        next_first_due;
  logic [13:0] next_length;
  logic [2:0]  next_tail;
  logic        next_rx_error;
  logic [1:0]  next_cur_link;

  always_comb begin
    logic        lost;
    logic [1:0]  link_now;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [3:0]  bytes1;
    logic        whole0;
    logic        whole1;
    logic        a_open;
    logic        a_end0;
    logic        a_end1;
    logic [3:0]  a_need;
    logic [3:0]  a_have;
    logic        a_cut;
    logic        a_done;
    logic [4:0]  a_total;
    logic [11:0] words1;
    logic        start0;
    logic        start1;
    logic        error0;
    logic        error1;
    logic        w1_open;
    record_t     a_first;
    record_t     a_second;
    record_t     slot0;
    record_t     slot1;
    logic [2:0]  records_total;
    logic        slot0_valid;
    logic        slot1_valid;

    lost = dec_user[3] && !lost_done;
    link_now = packet_start ? dec_user[1:0] : link;
    word0 = dec_data[31:0];
    word1 = dec_data[63:32];
    bytes1 = (dec_bytes >= 4'd4) ? dec_bytes - 4'd4 : 4'd0;
    whole0 = dec_bytes >= 4'd4;
    whole1 = dec_bytes == 4'd8;


    next_open_words = open_words;
    next_odd = odd;
    next_held = held;
    next_first_due = first_due;
    next_length = cur_length;
    next_tail = cur_tail;
    next_rx_error = cur_rx_error;
    next_cur_link = cur_link;
    record_valid = 2'b00;
    record[0] = '0;
    record[1] = '0;

    // Open MPDU from an earlier beat
    a_open = open_words != 12'd0;
    a_end0 = open_words == 12'd1;
    a_end1 = open_words == 12'd2;
    if (a_end0) begin
      a_need = {1'b0, cur_tail};
    end else if (a_end1) begin
      a_need = 4'd4 + {1'b0, cur_tail};
    end else begin
      a_need = 4'd8;
    end
    a_have = (dec_last && dec_bytes < a_need) ? dec_bytes : a_need;
    a_cut = dec_last && ((a_have != a_need) || (!a_end0 && !a_end1));
    a_done = a_end0 || a_end1 || a_cut;
    a_total = {1'b0, a_have} + (odd ? 5'd4 : 5'd0);

    a_first = '0;
    a_first.data = odd ? {word0, held} : dec_data;
    a_first.bytes = (a_total > 5'd8) ? 4'd8 : a_total[3:0];
    a_first.first = first_due;
    a_first.last = a_done && (a_total <= 5'd8);
    a_first.aborted = a_cut && (a_total <= 5'd8);
    a_first.rx_error = cur_rx_error || dec_user[2];
    a_first.length = cur_length;
    a_first.link = cur_link;
    a_first.data = a_first.data & byte_mask(a_first.bytes);

    a_second = '0;
    a_second.bytes = a_total[3:0] - 4'd8;
    a_second.data = {32'h0, word1} & byte_mask(a_second.bytes);
    a_second.last = 1'b1;
    a_second.aborted = a_cut;
    a_second.rx_error = cur_rx_error || dec_user[2];
    a_second.length = cur_length;
    a_second.link = cur_link;

    // Delimiters in either word
    start0 = !a_open && dec_delimiter[0].start && whole0;
    error0 = !a_open && dec_delimiter[0].length_error && whole0;
    w1_open = (a_open && !a_done) || start0;
    start1 = !w1_open && !(a_open && !a_end0) && dec_delimiter[1].start && whole1;
    error1 = !w1_open && !(a_open && !a_end0) && dec_delimiter[1].length_error && whole1;
    words1 = dec_delimiter[1].words;

    slot0 = '0;
    slot1 = '0;
    slot0_valid = 1'b0;
    slot1_valid = 1'b0;

    if (a_open) begin
      slot0 = a_first;
      slot0_valid = 1'b1;
      if (a_done && a_total > 5'd8) begin
        slot1 = a_second;
        slot1_valid = 1'b1;
      end
    end else if (error0) begin
      slot0.first = 1'b1;
      slot0.last = 1'b1;
      slot0.length_error = 1'b1;
      slot0.length = dec_delimiter[0].length;
      slot0.link = link_now;
      slot0_valid = 1'b1;
    end else if (start0 && dec_last) begin
      slot0.data = {32'h0, word1} & byte_mask(bytes1);
      slot0.bytes = bytes1;
      slot0.first = 1'b1;
      slot0.last = 1'b1;
      slot0.aborted = 1'b1;
      slot0.rx_error = dec_error_upper;
      slot0.length = dec_delimiter[0].length;
      slot0.link = link_now;
      slot0_valid = 1'b1;
    end

    if (error1) begin
      slot1.first = 1'b1;
      slot1.last = 1'b1;
      slot1.length_error = 1'b1;
      slot1.length = dec_delimiter[1].length;
      slot1.link = link_now;
      slot1_valid = 1'b1;
    end else if (start1 && dec_last) begin
      slot1.first = 1'b1;
      slot1.last = 1'b1;
      slot1.aborted = 1'b1;
      slot1.length = dec_delimiter[1].length;
      slot1.link = link_now;
      slot1_valid = 1'b1;
    end

    // Next walk state
    if (a_open && !a_done) begin
      next_open_words = open_words - 12'd2;
      next_held = word1;
      next_first_due = 1'b0;
      next_rx_error = cur_rx_error || dec_user[2];
    end else if (start0) begin
      next_open_words = dec_delimiter[0].words - 12'd1;
      next_odd = 1'b1;
      next_held = word1;
      next_first_due = 1'b1;
      next_length = dec_delimiter[0].length;
      next_tail = (dec_delimiter[0].length[1:0] == 2'd0) ? 3'd4 : {1'b0, dec_delimiter[0].length[1:0]};
      next_rx_error = dec_error_upper;
      next_cur_link = link_now;
    end else if (start1) begin
      next_open_words = words1;
      next_odd = 1'b0;
      next_first_due = 1'b1;
      next_length = dec_delimiter[1].length;
      next_tail = (dec_delimiter[1].length[1:0] == 2'd0) ? 3'd4 : {1'b0, dec_delimiter[1].length[1:0]};
      next_rx_error = 1'b0;
      next_cur_link = link_now;
    end else begin
      next_open_words = 12'd0;
      next_odd = 1'b0;
    end
    if (dec_last) begin
      next_open_words = 12'd0;
      next_odd = 1'b0;
    end

    // Take the beat only if all of its records fit behind this cycle's pop
    records_wanted = {2'b00, slot0_valid} + {2'b00, slot1_valid};
    close_step = dec_valid && lost && (open_words != 12'd0) && (write_base <= 3'd3);
    // The parser's ready comes late, so it only picks between the two room checks
    records_total = queue_count + records_wanted;
    dec_take = dec_valid && !(lost && (open_words != 12'd0)) &&
               (queue_pop ? records_total <= 3'd5 : records_total <= 3'd4);

    if (slot0_valid) begin
      record[0] = slot0;
      record[1] = slot1;
      record_valid = {slot1_valid, 1'b1};
    end else if (slot1_valid) begin
      record[0] = slot1;
      record_valid = 2'b01;
    end

    // Close an MPDU cut by lost data, then walk the same beat again
    if (close_step) begin
      record[0] = '0;
      record[0].data = odd ? {32'h0, held} : 64'h0;
      record[0].bytes = odd ? 4'd4 : 4'd0;
      record[0].first = first_due;
      record[0].last = 1'b1;
      record[0].aborted = 1'b1;
      record[0].rx_error = cur_rx_error;
      record[0].length = cur_length;
      record[0].link = cur_link;
      record[1] = '0;
      record_valid = 2'b01;
    end else if (!dec_take) begin
      record_valid = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      open_words <= '0;
      odd <= 1'b0;
      first_due <= 1'b0;
      cur_rx_error <= 1'b0;
      packet_start <= 1'b1;
      lost_done <= 1'b0;
      link <= '0;
    end else if (close_step) begin
      open_words <= '0;
      odd <= 1'b0;
      lost_done <= 1'b1;
    end else if (dec_take) begin
      open_words <= next_open_words;
      odd <= next_odd;
      first_due <= next_first_due;
      cur_rx_error <= next_rx_error;
      packet_start <= dec_last;
      lost_done <= 1'b0;
      if (packet_start) begin
        link <= dec_user[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_take) begin
      held <= next_held;
      cur_length <= next_length;
      cur_tail <= next_tail;
      cur_link <= next_cur_link;
    end
  end

  // Record queue, head drives the outputs

  assign queue_pop = mpdu_valid && mpdu_ready;
  assign write_base = queue_count - {2'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int i = 0; i < 3; i++) begin
        queue[i] <= queue[i + 1];
      end
    end
    if (record_valid[0]) begin
      queue[write_base[1:0]] <= record[0];
    end
    if (record_valid[1]) begin
      queue[2'(write_base + 3'd1)] <= record[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_count <= '0;
    end else begin
      queue_count <= write_base + {2'b0, record_valid[0]} + {2'b0, record_valid[1]};
    end
  end

  assign mpdu_valid = queue_count != 3'd0;
  assign mpdu_data = queue[0].data;
  assign mpdu_first = queue[0].first;
  assign mpdu_last = queue[0].last;
  assign mpdu_length = queue[0].length;
  assign mpdu_link = queue[0].link;
  assign mpdu_rx_error = queue[0].rx_error;
  assign mpdu_aborted = queue[0].aborted;
  assign mpdu_length_error = queue[0].length_error;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mpdu_keep[i] = 4'(i) < queue[0].bytes;
    end
  end

  // FCS over the repacked beats. The data term of each beat is registered
  // first, so the state loop is one 64-bit state step and one XOR. Bytes past
  // the end are zero, and shifting the beat up by the missing bytes leaves the
  // data term of an n-byte step unchanged.
  localparam logic [32*64-1:0] DATA_MATRIX = crc_data_matrix();
  localparam logic [32*32-1:0] STEP8_MATRIX = crc_state_matrix(64);
  localparam logic [32*32-1:0] STEP4_MATRIX = crc_state_matrix(32);
  localparam logic [32*32-1:0] STEP1_MATRIX = crc_state_matrix(8);
  localparam logic [32*32-1:0] BACK2_MATRIX = crc_back_matrix(16);

  function automatic logic [32*64-1:0] crc_data_matrix();
    logic [32*64-1:0] matrix;
    logic [31:0]      column;
    matrix = '0;
    for (int j = 0; j < 64; j++) begin
      column = crc_advance(32'h0, 64'h1 << j, 64);
      for (int i = 0; i < 32; i++) begin
        matrix[i*64 + j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [32*32-1:0] crc_state_matrix(input int bits);
    logic [32*32-1:0] matrix;
    logic [31:0]      column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_advance(32'h1 << j, 64'h0, bits);
      for (int i = 0; i < 32; i++) begin
        matrix[i*32 + j] = column[i];
      end
    end
    return matrix;
  endfunction

  // Zero bits taken back out of the state, the inverse of crc_advance with zero data
  function automatic logic [32*32-1:0] crc_back_matrix(input int bits);
    logic [32*32-1:0] matrix;
    logic [31:0]      column;
    logic             low;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'h1 << j;
      for (int k = 0; k < bits; k++) begin
        low = column[31];
        column = {column[30:0] ^ (low ? CRC_POLY[30:0] : 31'h0), low};
      end
      for (int i = 0; i < 32; i++) begin
        matrix[i*32 + j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] crc_step(input logic [32*32-1:0] matrix, input logic [31:0] state);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(state & matrix[i*32 +: 32]);
    end
    return result;
  endfunction

  logic        term_valid;
  logic [31:0] term;
  logic        term_first;
  logic        term_last;
  logic [3:0]  term_bytes;
  logic        term_aborted;
  logic [31:0] crc_state;
  logic [31:0] crc_in;
  logic        check_valid;
  logic [31:0] check_state;
  logic [31:0] check_data;
  logic [3:0]  check_bytes;
  logic        check_aborted;
  logic        final_valid;
  logic [31:0] final_state;
  logic [31:0] final_target;
  logic        final_one_byte;
  logic        final_aborted;
  logic [31:0] check_target;
  logic [63:0] justified;

  assign justified = queue[0].data << {4'd8 - queue[0].bytes, 3'b000};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      term[i] <= ^(justified & DATA_MATRIX[i*64 +: 64]);
    end
    term_first <= queue[0].first;
    term_last <= queue[0].last;
    term_bytes <= queue[0].bytes;
    term_aborted <= queue[0].aborted;
  end

  assign crc_in = term_first ? 32'hFFFFFFFF : crc_state;

  always_ff @(posedge clk) begin
    if (term_valid && !term_last) begin
      crc_state <= crc_step(STEP8_MATRIX, crc_in) ^ term;
    end
    if (term_valid && term_last) begin
      check_state <= crc_in;
      check_data <= term;
      check_bytes <= term_bytes;
      check_aborted <= term_aborted;
    end
    if (check_valid) begin
      if (check_bytes[3]) begin
        final_state <= crc_step(STEP8_MATRIX, check_state);
      end else if (check_bytes[2]) begin
        final_state <= crc_step(STEP4_MATRIX, check_state);
      end else begin
        final_state <= check_state;
      end
      final_target <= check_target;
      final_one_byte <= check_bytes[0];
      final_aborted <= check_aborted;
    end
  end

  // A two-byte step is taken back out of the expected value rather than put into the
  // state, so that the final stage holds only the one-byte step and the compare. The
  // zero-data step is invertible, so step(s) ^ data == residue exactly when
  // s == back(data ^ residue).
  assign check_target = check_bytes[1] ? crc_step(BACK2_MATRIX, check_data ^ CRC_RESIDUE) :
                                         check_data ^ CRC_RESIDUE;

  // Both compares are made and the byte count picks one, so that it drives a single select
  logic final_match;
  logic final_match_one;

  assign final_match = final_state == final_target;
  assign final_match_one = crc_step(STEP1_MATRIX, final_state) == final_target;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      term_valid <= 1'b0;
      check_valid <= 1'b0;
      final_valid <= 1'b0;
      mpdu_fcs_valid <= 1'b0;
      mpdu_fcs_ok <= 1'b0;
    end else begin
      term_valid <= queue_pop && !queue[0].length_error;
      check_valid <= term_valid && term_last;
      final_valid <= check_valid;
      mpdu_fcs_valid <= final_valid;
      mpdu_fcs_ok <= final_valid && !final_aborted && (final_one_byte ? final_match_one : final_match);
    end
  end

endmodule
