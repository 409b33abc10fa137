// Crypto lane: decrypts one MPDU in place in staging and checks its MIC.
// A sequencer issues one AES step a cycle, alternating between two operations that share
// the two-stage round, and reads each step's round key from the lane's key copy one cycle
// ahead. CCMP-128 runs the CBC-MAC chain beside the counter operations and fetches each
// payload block just in time for its MAC load. GCMP-256 runs two counter operations and
// feeds the ciphertext to a digit-serial GHASH beside them.
module rxsec_lane
  import rxsec_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              issue_valid,
  input  lane_job_t         issue_job,
  input  logic [PTR_W-1:0]  wr_ptr,

  output logic              st_req,
  output logic              st_we,
  output logic [ADDR_W-1:0] st_addr,
  output logic [63:0]       st_wdata,
  input  logic              st_gnt,
  input  logic              st_rvalid,
  input  logic [63:0]       st_rdata,

  output logic              busy,
  output logic [TAG_W-1:0]  tag,
  output logic [PTR_W-1:0]  wb_ptr,
  output logic              done,
  output logic [TAG_W-1:0]  done_tag,
  output logic              done_mic_ok,

  input  logic              key_we,
  input  logic [7:0]        key_addr,
  input  logic [127:0]      key_wdata
);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_ROUND_KEY,
    MODE_SUBKEY,
    MODE_RUN,
    MODE_DRAIN
  } mode_t;

  // What an operation in a slot produces when it ends
  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_TAG,
    KIND_STREAM,
    KIND_MAC,
    KIND_MAC_LAST
  } kind_t;

  typedef enum logic [1:0] {
    SOURCE_COUNTER,
    SOURCE_AAD1,
    SOURCE_AAD2,
    SOURCE_PAYLOAD
  } source_t;

  typedef enum logic [1:0] {
    FLAG_NONE,
    FLAG_COUNTER,
    FLAG_B0
  } flag_t;

  typedef enum logic [1:0] {
    TEXT_EMPTY,
    TEXT_KEYSTREAM,
    TEXT_PLAIN
  } text_t;

  typedef enum logic [1:0] {
    DEST_DATA0,
    DEST_DATA1,
    DEST_MIC0,
    DEST_MIC1
  } dest_t;

  function automatic logic [63:0] swap_bytes(input logic [63:0] word);
    logic [63:0] swapped;
    for (int k = 0; k < 8; k++) begin
      swapped[63-8*k -: 8] = word[8*k +: 8];
    end
    return swapped;
  endfunction

  function automatic logic [127:0] expand_mask(input logic [15:0] byte_mask);
    logic [127:0] mask;
    for (int b = 0; b < 16; b++) begin
      mask[127-8*b -: 8] = {8{byte_mask[b]}};
    end
    return mask;
  endfunction

  // Clocks and reset
  logic lane_clk;
  logic round_clk;
  logic rst_q;

  // Reset and the done cycle keep the clock running, so that both can clear
  rxsec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | rst_q | busy | done | issue_valid | key_we),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    rst_q <= rst;
  end

  // Job, taken at issue
  logic             job_clk;
  logic [PTR_W-1:0] payload_ptr;
  logic [13:0]      body_bytes;
  logic             gcmp;
  logic [3:0]       ctx;
  logic [4:0]       aad_bytes;
  logic [111:0]     iv_block;
  logic [111:0]     job_iv_block;
  logic [127:0]     job_aad_high;
  logic [127:0]     job_aad_low;

  // Nonce bytes go where the cipher's counter block wants them. Only bytes 0 to 13 are
  // kept, as bytes 14 and 15 hold nothing but the counter. The AAD is parked in the
  // GHASH registers and the block buffer, bytes 0 to 15 and 16 to 29 for both ciphers.
  always_comb begin
    job_iv_block = '0;
    if (issue_job.gcmp) begin
      for (int k = 0; k < 12; k++) begin
        job_iv_block[111-8*k -: 8] = issue_job.nonce[8*k +: 8];
      end
    end else begin
      for (int k = 0; k < 13; k++) begin
        job_iv_block[103-8*k -: 8] = issue_job.nonce[8*k +: 8];
      end
    end
    job_aad_low = '0;
    for (int k = 0; k < 16; k++) begin
      job_aad_high[127-8*k -: 8] = issue_job.aad[8*k +: 8];
    end
    for (int k = 0; k < 14; k++) begin
      job_aad_low[127-8*k -: 8] = issue_job.aad[8*(k+16) +: 8];
    end
  end

  rxsec_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    payload_ptr <= issue_job.payload_ptr;
    body_bytes <= issue_job.body_bytes;
    gcmp <= issue_job.gcmp;
    ctx <= issue_job.ctx;
    aad_bytes <= issue_job.aad_bytes;
    iv_block <= job_iv_block;
  end

  always_ff @(posedge lane_clk) begin
    if (issue_valid) begin
      tag <= issue_job.tag;
    end
    if (rst_q) begin
      tag <= '0;
    end
  end

  assign done_tag = tag;

  // Counts derived from the job in the first cycle after issue
  logic [10:0]      block_count;
  logic [15:0]      last_mask;
  logic [PTR_W-1:0] read_total;
  logic [PTR_W-1:0] available;
  logic             starting;
  logic [10:0]      blocks;

  assign blocks = {1'b0, body_bytes[13:4]} + 11'(|body_bytes[3:0]);

  always_ff @(posedge lane_clk) begin
    if (starting) begin
      block_count <= blocks;
      read_total <= {blocks, 1'b0} + (gcmp ? 12'd2 : 12'd1);
      for (int b = 0; b < 16; b++) begin
        last_mask[b] <= body_bytes[3:0] == 4'd0 || 4'(b) < body_bytes[3:0];
      end
    end
  end

  // Words of the payload region written so far, counted from payload_ptr. The parser's
  // pointer is registered first, which only delays what the lane sees by a cycle.
  logic [PTR_W-1:0] wr_ptr_q;

  always_ff @(posedge lane_clk) begin
    wr_ptr_q <= wr_ptr;
    available <= wr_ptr_q - payload_ptr;
  end

  // Sequencer state
  mode_t       mode;
  logic        slot;
  logic [3:0]  round0;
  logic [3:0]  round1;
  logic [1:0]  period;
  logic [10:0] stream_left;
  logic [10:0] payload_left;
  logic        stream_any;
  logic        tag_pending;
  logic        payload_any;
  logic        payload_one;
  logic [13:0] counter_next;
  kind_t       kind0;
  kind_t       kind1;
  logic        fetch_credit;

  // Execute stage controls, registered from the sequencer
  logic        e_step;
  logic        e_final;
  logic        e_keep;
  logic        e_load;
  source_t     e_source;
  flag_t       e_flag;
  logic [13:0] e_count;
  kind_t       e_finish;
  logic        e_capture_key0;
  logic        e_capture_subkey;
  logic [3:0]  e_row;
  logic        key_we_q;
  logic        execute;

  // Data registers and their states
  logic [127:0] round_key0;
  logic [127:0] subkey;
  logic         subkey_valid;
  logic [63:0]  text_high;
  logic [63:0]  text_low;
  logic [127:0] text;
  text_t        text_state;
  logic [63:0]  tag_high;
  logic [63:0]  tag_low;
  logic [1:0]   mic_left;
  logic [63:0]  block_high;
  logic [63:0]  block_low;
  logic [127:0] block;
  logic         block_filling;
  logic         block_full;
  logic         block_for_ghash;
  logic         block_for_text;
  logic         block_last;

  // Staging port state
  dest_t            request_dest;
  logic [PTR_W-1:0] read_word;
  logic [1:0]       outstanding;
  logic             pending_we [2];
  dest_t            pending_dest [2];
  logic             landing;
  dest_t            landing_dest;
  logic             text_sent_first;
  logic             text_sent_second;

  // GHASH state
  logic [3:0]  ghash_steps_left;
  logic [10:0] ghash_inputs_left;

  logic [127:0] key_rdata;
  logic [127:0] round_result;
  logic [127:0] ghash_operand;
  logic [127:0] ghash_accumulator;

  // Step decode
  logic [3:0] rounds;
  logic [3:0] step_round;
  logic       step_final;
  kind_t      finish_kind;
  kind_t      other_kind;

  assign rounds = gcmp ? 4'd14 : 4'd10;
  assign step_round = slot ? round1 : round0;
  assign step_final = step_round == rounds;
  assign finish_kind = slot ? kind1 : kind0;
  assign other_kind = slot ? kind0 : kind1;

  // Operation loaded by a final step
  kind_t       load_kind;
  source_t     load_source;
  flag_t       load_flag;
  logic [13:0] load_count;
  logic        load_keep;

  // The tag's counter block (A0 or J0) goes last, after the received MIC has landed in
  // the tag register, so that its result is XORed in once.
  always_comb begin
    load_kind = KIND_NONE;
    load_source = SOURCE_COUNTER;
    load_flag = gcmp ? FLAG_NONE : FLAG_COUNTER;
    load_count = counter_next;
    load_keep = 1'b0;
    if (gcmp || (!slot && period[1])) begin
      if (stream_any) begin
        load_kind = KIND_STREAM;
      end else if (tag_pending) begin
        load_kind = KIND_TAG;
        load_count = gcmp ? 14'd1 : 14'd0;
      end
    end else if (slot) begin
      load_keep = period != 2'd0;
      case (period)
        2'd0: begin
          load_kind = KIND_MAC;
          load_flag = FLAG_B0;
          load_count = body_bytes;
        end
        2'd1: begin
          load_kind = KIND_MAC;
          load_source = SOURCE_AAD1;
        end
        2'd2: begin
          load_kind = !payload_any ? KIND_MAC_LAST : KIND_MAC;
          load_source = SOURCE_AAD2;
        end
        default: begin
          load_source = SOURCE_PAYLOAD;
          if (payload_any) begin
            load_kind = payload_one ? KIND_MAC_LAST : KIND_MAC;
          end
        end
      endcase
    end
  end

  // Step issue
  logic block_ready;
  logic mic_landing;
  logic step_ready;
  logic step_issue;
  logic setup_issue;
  logic sram_read;
  logic [3:0] read_row;

  assign block_ready = (block_full && block_for_text) || (landing && landing_dest == DEST_DATA1);
  assign mic_landing = mic_left == 2'd0 || (mic_left == 2'd1 && landing && landing_dest[1]);

  assign step_ready = !step_final ||
                      ((finish_kind != KIND_STREAM || text_state == TEXT_EMPTY) &&
                       (finish_kind != KIND_TAG || mic_landing) &&
                       (finish_kind != KIND_MAC_LAST || text_state == TEXT_EMPTY) &&
                       (load_source != SOURCE_PAYLOAD || load_kind == KIND_NONE || block_ready));

  assign starting = mode == MODE_ROUND_KEY;

  // A key write takes the SRAM port and loses the read of the step issued beside it. The
  // next cycle stalls, reads that row again and holds the execute stage, so the write
  // reaches only the SRAM inputs and the stall comes from a register.
  assign step_issue = !key_we_q && mode == MODE_RUN && step_ready;
  assign setup_issue = !key_we_q && (mode == MODE_ROUND_KEY || mode == MODE_SUBKEY);
  assign sram_read = step_issue || setup_issue;

  always_comb begin
    case (mode)
      MODE_ROUND_KEY: read_row = 4'd0;
      MODE_SUBKEY: read_row = 4'd15;
      default: read_row = step_round;
    endcase
  end

  // Everything but the mode is set up in the first cycle after issue, which keeps
  // issue_valid off the sequencer's next-state logic.
  always_ff @(posedge lane_clk) begin
    if (issue_valid) begin
      mode <= MODE_ROUND_KEY;
    end else begin
      if (starting) begin
        slot <= 1'b0;
        round0 <= rounds;
        // The second GCMP operation starts 15 steps after the first, half a block later
        round1 <= gcmp ? 4'd7 : 4'd10;
        period <= 2'd0;
        counter_next <= gcmp ? 14'd2 : 14'd1;
        kind0 <= KIND_NONE;
        kind1 <= KIND_NONE;
        stream_left <= blocks;
        payload_left <= gcmp ? 11'd0 : blocks;
        stream_any <= blocks != 11'd0;
        tag_pending <= 1'b1;
        payload_any <= !gcmp && blocks != 11'd0;
        payload_one <= !gcmp && blocks == 11'd1;
      end

      case (mode)
        MODE_ROUND_KEY: begin
          if (setup_issue) begin
            mode <= gcmp ? MODE_SUBKEY : MODE_RUN;
          end
        end
        MODE_SUBKEY: begin
          if (setup_issue) begin
            mode <= MODE_RUN;
          end
        end
        default: ;
      endcase

      if (step_issue) begin
        slot <= !slot;
        if (slot) begin
          round1 <= step_final ? 4'd1 : round1 + 4'd1;
        end else begin
          round0 <= step_final ? 4'd1 : round0 + 4'd1;
        end
        if (step_final) begin
          if (slot) begin
            kind1 <= load_kind;
            if (period != 2'd3) begin
              period <= period + 2'd1;
            end
          end else begin
            kind0 <= load_kind;
          end
          if (load_kind == KIND_TAG) begin
            tag_pending <= 1'b0;
          end
          if (load_kind == KIND_STREAM) begin
            stream_left <= stream_left - 11'd1;
            stream_any <= stream_left != 11'd1;
            counter_next <= counter_next + 14'd1;
          end
          if (load_source == SOURCE_PAYLOAD && load_kind != KIND_NONE) begin
            payload_left <= payload_left - 11'd1;
            payload_any <= payload_left != 11'd1;
            payload_one <= payload_left == 11'd2;
          end
          if (load_kind == KIND_NONE && other_kind == KIND_NONE && !tag_pending && !payload_any) begin
            mode <= MODE_DRAIN;
          end
        end
      end

      if (done) begin
        mode <= MODE_IDLE;
      end
    end
    if (rst_q) begin
      mode <= MODE_IDLE;
    end
  end

  // The next payload block is read in the step before slot 0 issues round 8, which puts
  // its second word in the lane input register in the load cycle.
  logic fetch_trigger;

  assign fetch_trigger = step_issue && !gcmp && slot && round0 == 4'd8 && period == 2'd3 &&
                         payload_any;

  // Execute stage
  always_ff @(posedge lane_clk) begin
    key_we_q <= key_we;
    if (!key_we_q) begin
      e_step <= step_issue;
      e_final <= step_final;
      e_keep <= !step_final || load_keep;
      e_load <= step_final && load_kind != KIND_NONE;
      e_source <= load_source;
      e_flag <= load_flag;
      e_count <= load_count;
      e_finish <= step_final ? finish_kind : KIND_NONE;
      e_capture_key0 <= setup_issue && mode == MODE_ROUND_KEY;
      e_capture_subkey <= setup_issue && mode == MODE_SUBKEY;
      e_row <= read_row;
    end
    if (rst_q) begin
      key_we_q <= 1'b0;
      e_step <= 1'b0;
      e_capture_key0 <= 1'b0;
      e_capture_subkey <= 1'b0;
    end
  end

  // Key copy
  rxsec_sram_256x128 u_key_sram (
    .clk   (lane_clk),
    .ce    (key_we || key_we_q || sram_read),
    .we    (key_we),
    .addr  (key_we ? key_addr : {ctx, key_we_q ? e_row : read_row}),
    .wdata (key_wdata),
    .rdata (key_rdata)
  );

  logic round_key0_clk;
  logic subkey_clk;

  rxsec_clock_gate u_round_key0_gate (
    .clk         (clk),
    .enable      (e_capture_key0 && !key_we_q),
    .test_enable (scan_en),
    .gclk        (round_key0_clk)
  );

  rxsec_clock_gate u_subkey_gate (
    .clk         (clk),
    .enable      (e_capture_subkey && !key_we_q),
    .test_enable (scan_en),
    .gclk        (subkey_clk)
  );

  always_ff @(posedge round_key0_clk) begin
    round_key0 <= key_rdata;
  end

  always_ff @(posedge subkey_clk) begin
    subkey <= key_rdata;
  end

  // Load block for a final step, with round key 0 folded in
  logic [7:0]   flag_byte;
  logic [127:0] counter_block;
  logic [127:0] block_mask;
  logic [127:0] plain;
  logic [127:0] load_block;

  always_comb begin
    case (e_flag)
      FLAG_COUNTER: flag_byte = 8'h01;
      FLAG_B0: flag_byte = 8'h59;
      default: flag_byte = 8'h00;
    endcase
  end

  assign counter_block = {iv_block, 16'h0} ^ {flag_byte, 106'h0, e_count};
  assign block_mask = block_last ? expand_mask(last_mask) : '1;
  assign plain = (block ^ text) & block_mask;

  always_comb begin
    case (e_source)
      SOURCE_AAD1: load_block = {8'h00, 3'b000, aad_bytes, ghash_operand[127:16]};
      SOURCE_AAD2: load_block = {ghash_operand[15:0], ghash_accumulator[127:16]};
      SOURCE_PAYLOAD: load_block = plain;
      default: load_block = counter_block;
    endcase
  end

  rxsec_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gclk        (round_clk)
  );

  rxsec_aes_round u_round (
    .clk         (round_clk),
    .final_round (e_final),
    .keep        (e_keep),
    .load        (e_load),
    .load_block  (load_block ^ round_key0),
    .round_key   (key_rdata),
    .result      (round_result)
  );

  // Results of final steps
  logic e_done_ccmp;
  logic payload_load;
  logic text_convert;
  logic done_gcmp;

  assign execute = e_step && !key_we_q;
  assign e_done_ccmp = execute && e_finish == KIND_MAC_LAST;
  assign payload_load = execute && e_load && e_source == SOURCE_PAYLOAD;
  assign text_convert = gcmp && text_state == TEXT_KEYSTREAM && block_full && block_for_text;

  // Staging port. A request is sent for one cycle, and the staging buffer queues it until
  // a bank takes it, so the lane keeps at most two ahead of their grants. st_gnt marks
  // the bank access of the oldest, in the cycle after it, and read data follows one
  // cycle later.
  logic             request_free;
  logic             writing;
  logic             first_out;
  logic             second_out;
  logic             write_next;
  logic             read_payload;
  logic             read_first_word;
  logic             block_free;
  logic             read_next;
  dest_t            read_dest;
  logic [10:0]      block_index;

  assign request_free = outstanding + 2'(st_req) < 2'd2;
  assign writing = st_req && st_we;
  assign first_out = text_sent_first || (writing && !request_dest[0]);
  assign second_out = text_sent_second || (writing && request_dest[0]);
  assign write_next = text_state == TEXT_PLAIN && !second_out;

  assign read_payload = read_word < {block_count, 1'b0};
  assign read_first_word = read_payload && !read_word[0];
  assign block_free = !block_filling && !block_for_ghash && !block_for_text;
  assign read_next = busy && !starting && read_word != read_total && read_word < available &&
                     (!read_first_word || (block_free && (gcmp || fetch_credit)));
  assign block_index = read_word[11:1];

  always_comb begin
    if (read_payload) begin
      read_dest = read_word[0] ? DEST_DATA1 : DEST_DATA0;
    end else if (read_word == {block_count, 1'b0}) begin
      read_dest = DEST_MIC0;
    end else begin
      read_dest = DEST_MIC1;
    end
  end

  // Write data comes straight from the text register. Once the first word is sent, the
  // second moves up into its place.
  assign text = {text_high, text_low};
  assign st_wdata = swap_bytes(text_high);

  // The write-back pointer moves when a write is granted, after the bank has taken it,
  // so that the drain never reads a word ahead of its write.
  logic request_clk;
  logic pointer_clk;
  logic write_granted;

  assign write_granted = st_gnt && pending_we[0];

  rxsec_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rst_q || (busy && (request_free || st_req))),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  rxsec_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (rst_q || issue_valid || write_granted),
    .test_enable (scan_en),
    .gclk        (pointer_clk)
  );

  always_ff @(posedge request_clk) begin
    st_req <= !rst_q && request_free && (write_next || read_next);
    st_we <= !rst_q && write_next;
    if (rst_q) begin
      st_addr <= '0;
    end else if (request_free) begin
      if (write_next) begin
        st_addr <= first_out ? st_addr + 11'd1 : wb_ptr[ADDR_W-1:0];
      end else begin
        st_addr <= payload_ptr[ADDR_W-1:0] + read_word[ADDR_W-1:0];
      end
    end
    if (request_free) begin
      if (write_next) begin
        request_dest <= first_out ? DEST_DATA1 : DEST_DATA0;
      end else begin
        request_dest <= read_dest;
      end
    end
    if (starting) begin
      read_word <= '0;
    end else if (request_free && read_next && !write_next) begin
      read_word <= read_word + 12'd1;
    end
  end

  always_ff @(posedge pointer_clk) begin
    if (rst_q) begin
      wb_ptr <= '0;
    end else if (issue_valid) begin
      wb_ptr <= issue_job.payload_ptr;
    end else begin
      wb_ptr <= wb_ptr + 12'd1;
    end
  end

  // Requests sent and not yet granted, the oldest first
  always_ff @(posedge lane_clk) begin
    if (st_gnt) begin
      pending_we[0] <= pending_we[1];
      pending_dest[0] <= pending_dest[1];
    end
    if (st_req) begin
      if (outstanding == 2'd0 || (outstanding == 2'd1 && st_gnt)) begin
        pending_we[0] <= st_we;
        pending_dest[0] <= request_dest;
      end else begin
        pending_we[1] <= st_we;
        pending_dest[1] <= request_dest;
      end
    end
    outstanding <= outstanding + 2'(st_req) - 2'(st_gnt);
    landing <= st_gnt && !pending_we[0];
    landing_dest <= pending_dest[0];
    if (rst_q) begin
      outstanding <= '0;
      landing <= 1'b0;
    end
  end

  // Staging data returns in the cycle after the grant, in order. The checks wait for
  // the first reset, because a two-state simulation starts with random values and
  // rst_q may read 0 before it.
  bit reset_seen = 1'b0;

  always_ff @(posedge lane_clk) begin
    if (rst_q) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (st_rvalid == landing);
      assert (!st_gnt || outstanding != 2'd0);
    end
  end

  // Block buffer, text register and tag register
  logic         block_high_clk;
  logic         block_low_clk;
  logic         text_high_clk;
  logic         text_low_clk;
  logic         text_shift;
  logic         land_high;
  logic         land_low;
  logic         land_mic;
  logic         land_mic_high;
  logic         land_mic_low;
  logic         text_capture;
  logic         mac_capture;
  logic         text_plain;
  logic         tag_capture;
  logic         tag_high_clk;
  logic         tag_low_clk;
  logic         ghash_start;

  assign land_high = st_rvalid && landing_dest == DEST_DATA0;
  assign land_low = st_rvalid && landing_dest == DEST_DATA1;
  assign land_mic = st_rvalid && landing_dest[1];
  assign land_mic_high = land_mic && !landing_dest[0];
  assign land_mic_low = land_mic && landing_dest[0];
  assign text_capture = execute && e_finish == KIND_STREAM;
  assign mac_capture = e_done_ccmp;
  assign text_plain = payload_load || text_convert;
  assign text_shift = writing && !request_dest[0];
  assign tag_capture = execute && e_finish == KIND_TAG;

  rxsec_clock_gate u_block_high_gate (
    .clk         (clk),
    .enable      (issue_valid || land_high),
    .test_enable (scan_en),
    .gclk        (block_high_clk)
  );

  rxsec_clock_gate u_block_low_gate (
    .clk         (clk),
    .enable      (issue_valid || land_low),
    .test_enable (scan_en),
    .gclk        (block_low_clk)
  );

  rxsec_clock_gate u_text_high_gate (
    .clk         (clk),
    .enable      (text_capture || mac_capture || text_plain || text_shift),
    .test_enable (scan_en),
    .gclk        (text_high_clk)
  );

  rxsec_clock_gate u_text_low_gate (
    .clk         (clk),
    .enable      (text_capture || text_plain),
    .test_enable (scan_en),
    .gclk        (text_low_clk)
  );

  // The received MIC is loaded into the tag register, and the tag's keystream is XORed
  // in afterwards. For CCMP only the upper half is compared.
  rxsec_clock_gate u_tag_high_gate (
    .clk         (clk),
    .enable      (tag_capture || land_mic_high),
    .test_enable (scan_en),
    .gclk        (tag_high_clk)
  );

  rxsec_clock_gate u_tag_low_gate (
    .clk         (clk),
    .enable      ((tag_capture && gcmp) || land_mic_low),
    .test_enable (scan_en),
    .gclk        (tag_low_clk)
  );

  assign block = {block_high, block_low};

  // At issue the block buffer takes AAD bytes 16 to 29, the second GHASH input of GCMP.
  // Loads at issue select on busy, which is low exactly when an issue can come, so that
  // the wide multiplexers hang on a local register rather than on issue_valid.
  always_ff @(posedge block_high_clk) begin
    block_high <= busy ? swap_bytes(st_rdata) : job_aad_low[127:64];
  end

  always_ff @(posedge block_low_clk) begin
    block_low <= busy ? swap_bytes(st_rdata) : job_aad_low[63:0];
  end

  always_ff @(posedge text_high_clk) begin
    if (text_capture || mac_capture) begin
      text_high <= round_result[127:64];
    end else if (text_plain) begin
      text_high <= plain[127:64];
    end else begin
      text_high <= text_low;
    end
  end

  always_ff @(posedge text_low_clk) begin
    text_low <= text_capture ? round_result[63:0] : plain[63:0];
  end

  always_ff @(posedge tag_high_clk) begin
    tag_high <= tag_capture ? tag_high ^ round_result[127:64] : swap_bytes(st_rdata);
  end

  always_ff @(posedge tag_low_clk) begin
    tag_low <= tag_capture ? tag_low ^ round_result[63:0] : swap_bytes(st_rdata);
  end

  always_ff @(posedge lane_clk) begin
    if (starting) begin
      text_state <= TEXT_EMPTY;
      text_sent_first <= 1'b0;
      text_sent_second <= 1'b0;
      mic_left <= gcmp ? 2'd2 : 2'd1;
      block_filling <= 1'b0;
      block_full <= gcmp;
      block_for_ghash <= gcmp;
      block_for_text <= 1'b0;
      block_last <= 1'b0;
      fetch_credit <= 1'b0;
      subkey_valid <= 1'b0;
    end else begin
      if (text_capture) begin
        text_state <= TEXT_KEYSTREAM;
      end
      if (text_plain) begin
        text_state <= TEXT_PLAIN;
        block_for_text <= 1'b0;
      end

      if (e_capture_subkey && !key_we_q) begin
        subkey_valid <= 1'b1;
      end

      if (fetch_trigger) begin
        fetch_credit <= 1'b1;
      end

      if (request_free && !write_next && read_next) begin
        if (read_first_word) begin
          block_filling <= 1'b1;
          block_full <= 1'b0;
          block_for_ghash <= gcmp;
          block_for_text <= 1'b1;
          block_last <= block_index == block_count - 11'd1;
          fetch_credit <= 1'b0;
        end
      end

      if (writing && !request_dest[0]) begin
        text_sent_first <= 1'b1;
      end
      if (writing && request_dest[0]) begin
        text_sent_second <= 1'b1;
      end
      if (write_granted && pending_dest[0][0]) begin
        text_state <= TEXT_EMPTY;
        text_sent_first <= 1'b0;
        text_sent_second <= 1'b0;
      end

      if (land_low) begin
        block_filling <= 1'b0;
        block_full <= 1'b1;
      end
      if (land_mic) begin
        mic_left <= mic_left - 2'd1;
      end

      if (ghash_start && ghash_inputs_left != 11'd1) begin
        block_for_ghash <= 1'b0;
      end
    end
    if (rst_q) begin
      text_state <= TEXT_EMPTY;
      text_sent_first <= 1'b0;
      text_sent_second <= 1'b0;
      block_filling <= 1'b0;
      block_full <= 1'b0;
      block_for_ghash <= 1'b0;
      block_for_text <= 1'b0;
      fetch_credit <= 1'b0;
      subkey_valid <= 1'b0;
    end
  end

  // GHASH over AAD, ciphertext and the length block. A start is decided one cycle
  // ahead of its load, so that the wide load select comes from a register.
  logic         ghash_load;
  logic         ghash_busy;
  logic         ghash_step;
  logic         ghash_last_input;
  logic         ghash_input_ready;
  logic         ghash_done;
  logic [127:0] length_block;
  logic [127:0] ghash_input;

  assign ghash_busy = ghash_load || ghash_steps_left != 4'd0;
  assign ghash_step = ghash_steps_left != 4'd0 && subkey_valid;
  assign ghash_last_input = ghash_inputs_left == 11'd1;
  assign ghash_input_ready = ghash_last_input || (block_full && block_for_ghash);
  assign ghash_start = gcmp && busy && !starting && !ghash_busy && ghash_inputs_left != 11'd0 &&
                       ghash_input_ready;
  assign ghash_done = !ghash_busy && ghash_inputs_left == 11'd0;
  assign length_block = {56'h0, aad_bytes, 3'b000, 47'h0, body_bytes, 3'b000};

  // The parser zero-pads the last ciphertext block in staging, as GHASH needs
  assign ghash_input = ghash_last_input ? length_block : block;

  rxsec_ghash_multiplier u_ghash (
    .clk            (clk),
    .test_enable    (scan_en),
    .enable         (issue_valid || ghash_load || ghash_step),
    .load           (!busy || ghash_load),
    .operand_in     (busy ? ghash_accumulator ^ ghash_input : job_aad_high),
    .accumulator_in (busy || issue_job.gcmp ? '0 : job_aad_low),
    .subkey         (subkey),
    .operand        (ghash_operand),
    .accumulator    (ghash_accumulator)
  );

  always_ff @(posedge lane_clk) begin
    ghash_load <= ghash_start;
    if (starting) begin
      ghash_steps_left <= gcmp ? 4'd8 : 4'd0;
    end else if (ghash_load) begin
      ghash_steps_left <= 4'd8;
    end else if (ghash_step) begin
      ghash_steps_left <= ghash_steps_left - 4'd1;
    end
    if (starting) begin
      ghash_inputs_left <= gcmp ? blocks + 11'd2 : 11'd0;
    end else if (ghash_load) begin
      ghash_inputs_left <= ghash_inputs_left - 11'd1;
    end
    if (rst_q) begin
      ghash_load <= 1'b0;
      ghash_steps_left <= '0;
      ghash_inputs_left <= '0;
    end
  end

  // Verdict. The last CCMP MAC is parked in the text register, which is empty by then,
  // and compared in the next cycle, so that the compare does not follow the round.
  logic mac_parked;

  assign done_gcmp = gcmp && mode == MODE_DRAIN && !e_step && text_state == TEXT_EMPTY &&
                     mic_left == 2'd0 && ghash_done && !done;

  always_ff @(posedge lane_clk) begin
    mac_parked <= e_done_ccmp;
    done <= mac_parked || done_gcmp;
    if (mac_parked) begin
      done_mic_ok <= text_high == tag_high;
    end else if (done_gcmp) begin
      done_mic_ok <= ghash_accumulator == {tag_high, tag_low};
    end
    if (issue_valid) begin
      busy <= 1'b1;
    end else if (mac_parked || done_gcmp) begin
      busy <= 1'b0;
    end
    if (rst_q) begin
      mac_parked <= 1'b0;
      done <= 1'b0;
      done_mic_ok <= 1'b0;
      busy <= 1'b0;
    end
  end

endmodule
