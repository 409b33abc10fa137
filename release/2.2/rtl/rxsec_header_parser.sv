// Header parser and staging writer. Beats from the scanner enter a four-entry
// queue; the first six beats of each MPDU are also captured, and a short
// pipeline decodes the MAC and CCMP/GCMP header from the capture, looks up the
// key context and sizes the MPDU while its beats wait in the queue. The writer
// starts an MPDU once the smaller of its worst-case size and the configuration's
// start window fits, each later word then waits for room, copies the first four
// words as they are (they are header in every layout), and needs the allocation
// only before word 4. It then lays out header, payload and MIC regions through a
// byte shifter, one staging word a cycle, and fills in the MPDU table.
module rxsec_header_parser
  import rxsec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  mpdu_valid,
  output logic                  mpdu_ready,
  input  logic [63:0]           mpdu_data,
  input  logic [7:0]            mpdu_keep,
  input  logic                  mpdu_first,
  input  logic                  mpdu_last,
  input  logic [13:0]           mpdu_length,
  input  logic [1:0]            mpdu_link,
  input  logic                  mpdu_fcs_valid,
  input  logic                  mpdu_fcs_ok,
  input  logic                  mpdu_rx_error,
  input  logic                  mpdu_aborted,
  input  logic                  mpdu_length_error,

  input  logic [KEYMAP_W-1:0]   keymap,
  input  logic [CONTEXTS-1:0]   ctx_valid,
  input  logic [CONTEXTS-1:0]   ctx_gcmp,
  input  logic [CONTEXTS-1:0]   ctx_mld,
  input  logic [47:0]           mld_own,
  input  logic [47:0]           mld_ap,
  input  logic [CONTEXTS-1:0]   hold_ctx,
  output logic                  ctx_inc_valid,
  output logic [3:0]            ctx_inc_id,

  output logic                  ing_we,
  output logic [ADDR_W-1:0]     ing_addr,
  output logic [63:0]           ing_wdata,
  output logic [PTR_W-1:0]      wr_ptr,
  input  logic [PTR_W-1:0]      free_ptr,

  output logic [LANES-1:0]      issue_valid,
  output lane_job_t             issue_job,
  input  logic [LANES-1:0]      lane_busy,

  output logic [TAGS-1:0]       info_valid,
  output logic [TAGS-1:0]       info_end,
  output logic [TAGS-1:0]       info_fcs_error,
  output logic [TAGS-1:0]       info_aborted,
  output mpdu_info_t [TAGS-1:0] info,
  input  logic                  tag_free,
  output logic [15:0]           arrival_next
);

  localparam int QUEUE = 4;
  localparam int CAPTURE = 6;
  localparam int CAPTURE_BITS = 352;
  localparam int STATUS = 8;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic        aborted;
    logic        rx_error;
    logic        length_error;
  } queue_beat_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Beat queue
  queue_beat_t       queue [QUEUE];
  logic [2:0]        queue_count;
  logic              queue_ready;
  logic              accept;
  logic              pop;
  logic              capture_busy;
  logic [2:0]        queue_slot;

  assign mpdu_ready = queue_ready && !(capture_busy && mpdu_first);
  assign accept = mpdu_valid && mpdu_ready;
  assign queue_slot = queue_count - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int i = 0; i < QUEUE - 1; i++) begin
        queue[i] <= queue[i + 1];
      end
    end
    if (accept) begin
      queue[queue_slot[1:0]] <= '{data: mpdu_data, first: mpdu_first, last: mpdu_last,
                                  aborted: mpdu_aborted, rx_error: mpdu_rx_error,
                                  length_error: mpdu_length_error};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_count <= '0;
      queue_ready <= 1'b0;
    end else begin
      queue_count <= queue_slot + {2'b0, accept};
      queue_ready <= (queue_slot + {2'b0, accept}) <= 3'(QUEUE - 1);
    end
  end

  // FCS results, in MPDU order
  logic [STATUS-1:0] status_bits;
  logic [3:0]        status_count;
  logic              status_pop;
  logic              status_available;
  logic              status_fcs_ok;
  logic [3:0]        status_slot;

  assign status_available = (status_count != 4'd0) || mpdu_fcs_valid;
  assign status_fcs_ok = (status_count != 4'd0) ? status_bits[0] : mpdu_fcs_ok;
  assign status_slot = status_count - {3'b0, status_pop};

  always_ff @(posedge clk) begin
    if (status_pop) begin
      status_bits <= {1'b0, status_bits[STATUS-1:1]};
    end
    if (mpdu_fcs_valid) begin
      status_bits[status_slot[2:0]] <= mpdu_fcs_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      status_count <= '0;
    end else begin
      status_count <= status_slot + {3'b0, mpdu_fcs_valid};
    end
  end

  // Header capture
  // Duration/ID is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CAPTURE_BITS-1:0]  capture;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]               capture_beats;
  logic [5:0]               capture_bytes;
  logic [3:0]               beat_bytes;
  logic                     capture_last;
  logic                     capture_aborted;
  logic [13:0]              capture_length;
  logic [11:0]              worst_words;
  logic [1:0]               capture_link;
  logic                     allocate;
  logic                     allocate_error;

  always_comb begin
    beat_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (mpdu_keep[i]) begin
        beat_bytes = 4'(i + 1);
      end
    end
  end

  // Bytes are counted over the six captured beats only. Every beat but the last is
  // full, so an MPDU with more beats has at least 48, more than any header and its 8
  // bytes of CCMP or GCMP header need.
  always_ff @(posedge clk) begin
    if (accept && mpdu_first) begin
      capture <= {{(CAPTURE_BITS-64){1'b0}}, mpdu_data};
      capture_beats <= 3'd1;
      capture_bytes <= 6'(beat_bytes);
      capture_last <= mpdu_last;
      capture_aborted <= mpdu_last && mpdu_aborted;
      capture_length <= mpdu_length;
      worst_words <= {11'(mpdu_length[13:4]) + (mpdu_length[3:0] > 4'd4 ? 11'd3 : 11'd2), 1'b0};
      capture_link <= mpdu_link;
    end else if (accept && capture_busy) begin
      if (capture_beats < 3'(CAPTURE)) begin
        if (capture_beats == 3'(CAPTURE - 1)) begin
          capture[CAPTURE_BITS-1:64*(CAPTURE-1)] <= mpdu_data[CAPTURE_BITS-64*(CAPTURE-1)-1:0];
        end else begin
          // Constant selects only. The mutant check reads a variable part-select write as
          // a select at a negative offset, which Verilator then evaluates wrongly.
          for (int beat = 0; beat < CAPTURE - 1; beat++) begin
            if (capture_beats == 3'(beat)) begin
              capture[64*beat +: 64] <= mpdu_data;
            end
          end
        end
        capture_beats <= capture_beats + 3'd1;
        capture_bytes <= capture_bytes + 6'(beat_bytes);
      end
      if (mpdu_last) begin
        capture_last <= 1'b1;
        capture_aborted <= mpdu_aborted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      capture_busy <= 1'b0;
    end else if (accept && mpdu_first) begin
      capture_busy <= 1'b1;
    end else if (allocate || allocate_error) begin
      capture_busy <= 1'b0;
    end
  end

  // Frame Control decode
  logic       frame_valid;
  logic [1:0] frame_type;
  logic       frame_data;
  logic       frame_qos;
  logic       frame_address4;
  logic       frame_protected;
  logic       frame_retry;
  logic       frame_more_frag;
  logic       frame_group;
  logic [5:0] header_bytes;
  logic [2:0] header_need_beat;
  logic       capture_new;

  assign capture_new = accept && mpdu_first;

  always_ff @(posedge clk) begin
    logic       data_type;
    logic       qos;
    logic       address4;
    logic       ht_control;
    logic [5:0] length;
    data_type = capture[3:2] == 2'd2;
    qos = data_type && capture[7];
    address4 = data_type && capture[8] && capture[9];
    ht_control = qos && capture[15];
    length = 6'd24 + (qos ? 6'd2 : 6'd0) + (address4 ? 6'd6 : 6'd0) + (ht_control ? 6'd4 : 6'd0);
    frame_type <= capture[3:2];
    frame_data <= data_type;
    frame_qos <= qos;
    frame_address4 <= address4;
    frame_protected <= capture[14];
    frame_retry <= capture[11];
    frame_more_frag <= capture[10];
    frame_group <= capture[32];
    header_bytes <= length;
    header_need_beat <= 3'((length + 6'd7) >> 3);
  end

  // Sizes for each layout
  logic        sizes_valid;
  logic [5:0]  header_words;
  logic [13:0] ccmp_payload;
  logic [13:0] gcmp_payload;
  logic [11:0] ccmp_words;
  logic [11:0] gcmp_words;
  logic [11:0] plain_words;
  logic        short_header;
  logic        short_ccmp;
  logic        short_gcmp;
  logic        short_received;

  always_ff @(posedge clk) begin
    logic [13:0] ccmp_body;
    logic [13:0] gcmp_body;
    logic [5:0]  region_words;
    ccmp_body = capture_length - 14'(header_bytes) - 14'd20;
    gcmp_body = capture_length - 14'(header_bytes) - 14'd28;
    region_words = (header_bytes > 6'd24) ? 6'd6 : 6'd4;
    header_words <= region_words;
    ccmp_payload <= ccmp_body;
    gcmp_payload <= gcmp_body;
    ccmp_words <= 12'(region_words) + 12'(((ccmp_body + 14'd15) >> 4) << 1) + 12'd2;
    gcmp_words <= 12'(region_words) + 12'(((gcmp_body + 14'd15) >> 4) << 1) + 12'd2;
    plain_words <= 12'(((capture_length + 14'd11) >> 4) << 1);
    short_header <= capture_length < 14'(header_bytes) + 14'd12;
    short_ccmp <= capture_length < 14'(header_bytes) + 14'd20;
    short_gcmp <= capture_length < 14'(header_bytes) + 14'd28;
    short_received <= capture_bytes < header_bytes + 6'd8;
  end

  // Security header and key map
  logic [47:0] security_pn;
  logic [1:0]  security_key_id;
  logic        security_extended_iv;
  logic        key_valid;
  logic [3:0]  key_ctx;
  logic        zero_key_valid;
  logic [3:0]  zero_key_ctx;
  logic        lookup_valid;
  logic        header_complete;

  assign header_complete = (capture_beats > header_need_beat) || capture_last;

  always_ff @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]           header;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]            index;
    logic [4:0]            zero_index;
    case (header_bytes)
      6'd26:   header = capture[8*26 +: 64];
      6'd30:   header = capture[8*30 +: 64];
      6'd32:   header = capture[8*32 +: 64];
      6'd36:   header = capture[8*36 +: 64];
      default: header = capture[8*24 +: 64];
    endcase
    index = {capture_link, frame_group, header[31:30]};
    zero_index = {capture_link, frame_group, 2'b00};
    security_pn <= {header[63:32], header[15:0]};
    security_key_id <= header[31:30];
    security_extended_iv <= header[29];
    key_valid <= keymap[5*index + 4];
    key_ctx <= keymap[5*index +: 4];
    zero_key_valid <= keymap[5*zero_index + 4];
    zero_key_ctx <= keymap[5*zero_index +: 4];
  end

  // Decision, from the context state sampled in the same cycle. The
  // allocation then checks hold_ctx again, so an install that starts or ends
  // in between never meets a stale installed flag.
  logic        decide_valid;
  logic        decide_decrypt;
  logic        decide_gcmp;
  logic        decide_length_error;
  logic        decide_no_key;
  logic        decide_unsupported;
  logic        decide_holdable;
  logic        decide_hold;
  logic [3:0]  decide_ctx;
  logic        decide_zero_valid;
  logic [1:0]  decide_key_id;
  logic [13:0] decide_body;
  logic [13:0] decide_region;
  logic [13:0] decide_payload;
  logic [4:0]  decide_mic;
  logic [11:0] decide_words;
  logic [5:0]  decide_header_words;

  always_ff @(posedge clk) begin
    logic cut_early;
    logic candidate;
    logic header_present;
    logic extended_iv;
    logic decrypt;
    logic length_error;
    logic no_key;
    logic unsupported;
    logic gcmp;
    logic context_installed;
    logic context_gcmp;
    context_installed = ctx_valid[key_ctx];
    context_gcmp = ctx_gcmp[key_ctx];
    cut_early = capture_aborted && short_received;
    candidate = frame_data && frame_protected && !cut_early;
    header_present = candidate && !short_header;
    extended_iv = security_extended_iv;
    length_error = 1'b0;
    no_key = 1'b0;
    unsupported = 1'b0;
    decrypt = 1'b0;
    if (frame_protected && !frame_data) begin
      unsupported = 1'b1;
    end else if (candidate) begin
      if (short_header) begin
        length_error = 1'b1;
      end else if (!extended_iv) begin
        unsupported = 1'b1;
      end else if (!key_valid || !context_installed) begin
        no_key = 1'b1;
      end else if (context_gcmp ? short_gcmp : short_ccmp) begin
        length_error = 1'b1;
      end else begin
        decrypt = 1'b1;
      end
    end
    gcmp = decrypt && context_gcmp;
    decide_decrypt <= decrypt;
    decide_gcmp <= gcmp;
    decide_length_error <= length_error;
    decide_no_key <= no_key;
    decide_unsupported <= unsupported;
    decide_holdable <= header_present && extended_iv && key_valid;
    decide_hold <= hold_ctx[key_ctx];
    decide_zero_valid <= zero_key_valid;
    if (!frame_protected) begin
      decide_ctx <= zero_key_valid ? zero_key_ctx : 4'd0;
    end else if (header_present && extended_iv && key_valid) begin
      decide_ctx <= key_ctx;
    end else begin
      decide_ctx <= 4'd0;
    end
    decide_key_id <= header_present ? security_key_id : 2'd0;
    decide_body <= decrypt ? (gcmp ? gcmp_payload : ccmp_payload) : capture_length - 14'd4;
    decide_region <= decrypt ? 14'(header_bytes) + 14'd8 : capture_length - 14'd4;
    decide_payload <= gcmp ? gcmp_payload : ccmp_payload;
    decide_mic <= gcmp ? 5'd16 : 5'd8;
    decide_words <= decrypt ? (gcmp ? gcmp_words : ccmp_words) : plain_words;
    decide_header_words <= decrypt ? header_words : 6'd0;
  end

  // MLD addresses in the AAD and nonce: a copy of the registers beside the parser, and
  // the selects, registered with the decision from the looked-up context's mark. Address
  // 3 holds the BSSID with neither DS bit, and in every A-MSDU.
  logic [47:0] mld_own_copy;
  logic [47:0] mld_ap_copy;
  logic        mld_sel;
  logic        mld_sel_a3;

  always_ff @(posedge clk) begin
    mld_own_copy <= mld_own;
    mld_ap_copy <= mld_ap;
    mld_sel <= ctx_mld[key_ctx] && !frame_group;
    mld_sel_a3 <= ctx_mld[key_ctx] && !frame_group
                  && ((!capture[8] && !capture[9])
                      || (capture[7] && (capture[8] && capture[9] ? capture[8*30 + 7] : capture[8*24 + 7])));
  end

  // Pipeline validity, restarted by each new MPDU
  always_ff @(posedge clk) begin
    if (rst_q || capture_new || allocate || allocate_error || !capture_busy) begin
      frame_valid <= 1'b0;
      sizes_valid <= 1'b0;
      lookup_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      frame_valid <= 1'b1;
      sizes_valid <= frame_valid;
      lookup_valid <= frame_valid && header_complete;
      decide_valid <= lookup_valid && sizes_valid;
    end
  end

  // Space checked before the first word. With the early start an MPDU starts once the
  // smaller of its worst case and the start window is free, and each later word waits
  // for room, which needs staging to hold the largest MPDU alone. Without it the whole
  // worst case must be free.
  localparam int WORST_WORDS = 1436;
  localparam int START_WORDS = rxsec_config::START_WORDS;
  localparam bit EARLY_START = rxsec_config::EARLY_START;

  if (EARLY_START && STAGING_WORDS < WORST_WORDS) begin : g_too_small
    $error("early start needs staging of at least %0d words", WORST_WORDS);
  end

  logic [PTR_W-1:0] next_base;
  logic             fits;
  logic             fits_valid;
  logic             room;

  // MPDU table bookkeeping
  logic [4:0]       tags_used;
  logic [TAG_W-1:0] oldest_tag;
  logic [TAG_W-1:0] new_tag;
  logic             tag_available;
  logic [15:0]      arrival;

  assign new_tag = arrival[TAG_W-1:0];
  assign tag_available = tags_used != 5'(TAGS);
  assign arrival_next = arrival;

  // Lane job
  logic             job_pending;
  logic             job_armed;
  lane_job_t        job;

  // Writer state
  logic              run;
  logic              allocated;
  logic [1:0]        region;
  logic [13:0]       remaining;
  logic [13:0]       cursor;
  // Copy of cursor[2:0] for the byte shifter, which loads it heavily
  logic [2:0]        shift_offset;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  base_ptr;
  logic [PTR_W-1:0]  end_ptr;
  logic              ended;
  logic              bytes_done;
  logic              decrypt;
  logic [13:0]       payload_bytes;
  logic [4:0]        mic_bytes;
  logic [TAG_W-1:0]  tag;
  logic              tail_aborted;
  logic              tail_rx_error;

  logic              complete;
  logic              idle;
  logic              start;
  logic              data_word;
  logic              pad_word;
  logic              hold_now;
  logic [3:0]        byte_count;
  logic              need_next;
  logic              head_valid;
  logic              next_valid;
  queue_beat_t       head;
  logic [63:0]       word;
  logic              write;

  assign head = queue[0];
  assign head_valid = queue_count != 3'd0;
  assign next_valid = queue_count > 3'd1;

  assign next_base = (run && allocated) ? end_ptr : write_ptr;

  // The worst case comes from the delimiter length alone, so the check is ready one
  // cycle after the first beat arrives. From the writer's pointer at most STAGING_WORDS
  // words are in use, and from the end of the MPDU being written at most that and
  // 1,436 more (the worst case of a valid delimiter), so used + worst - 1 never wraps
  // PTR_W bits, and its top bit is clear exactly when the MPDU fits. It is summed from
  // both bases, and the writer's state only picks one. Room for the next word is
  // judged a cycle early, before that cycle's own write, so it asks for one word
  // more.
  always_ff @(posedge clk) begin
    logic [11:0]      start_words;
    logic [PTR_W-1:0] from_end;
    logic [PTR_W-1:0] from_write;
    start_words = worst_words;
    if (EARLY_START && worst_words > 12'(START_WORDS)) begin
      start_words = 12'(START_WORDS);
    end
    from_end = end_ptr + ~free_ptr + PTR_W'(start_words);
    from_write = write_ptr + ~free_ptr + PTR_W'(start_words);
    fits <= (run && allocated) ? !from_end[PTR_W-1] : !from_write[PTR_W-1];
    fits_valid <= capture_busy && !rst_q && !capture_new && !allocate && !allocate_error;
  end

  if (EARLY_START) begin : g_room
    always_ff @(posedge clk) begin
      room <= write_ptr - free_ptr < PTR_W'(STAGING_WORDS - 1);
    end
  end else begin : g_whole
    assign room = 1'b1;
  end

  // Staging never holds more than its size, so every write lands on a free word
  a_staging_used: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
                                   PTR_W'(write_ptr - free_ptr) <= PTR_W'(STAGING_WORDS));
  a_staging_write: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
                                    write |-> PTR_W'(write_ptr - free_ptr) < PTR_W'(STAGING_WORDS));
  assign complete = run && allocated && bytes_done && ended && !write_ptr[0] && status_available;
  assign idle = !run || complete;
  assign status_pop = complete;

  // Starting an MPDU also writes its first word
  assign start = idle && head_valid && head.first && !head.length_error && fits && fits_valid;
  assign allocate_error = idle && head_valid && head.first && head.length_error && tag_available;

  assign hold_now = hold_ctx[key_ctx];
  assign allocate = run && !complete && !allocated && decide_valid && tag_available
                    && !(decide_holdable && (hold_now || decide_hold))
                    && !(decide_decrypt && job_pending);

  assign byte_count = (remaining > 14'd7) ? 4'd8 : remaining[3:0];
  assign need_next = ({1'b0, cursor[2:0]} + byte_count) > 4'd8;

  assign data_word = run && !complete && room && (remaining != 14'd0) && (allocated || cursor < 14'd32)
                     && (ended || (head_valid && (!need_next || head.last || next_valid)));
  assign pad_word = run && !complete && room && (remaining == 14'd0) && allocated && write_ptr[0];
  assign write = start || data_word || pad_word;

  always_comb begin
    logic [127:0] window;
    logic [63:0]  shifted;
    window[63:0] = ended ? 64'h0 : head.data;
    window[127:64] = (ended || head.last) ? 64'h0 : queue[1].data;
    shifted = 64'(window >> {shift_offset, 3'b000});
    for (int i = 0; i < 8; i++) begin
      if (4'(i) >= byte_count) begin
        shifted[8*i +: 8] = 8'h00;
      end
    end
    if (start) begin
      word = head.data;
    end else if (data_word) begin
      word = shifted;
    end else begin
      word = 64'h0;
    end
  end

  // a + b == sum, checked without a carry chain: the carry into each bit follows from
  // the bits themselves and must match the carry out of the bit below
  function automatic logic sum_equals(input logic [13:0] a, input logic [13:0] b, input logic [13:0] sum);
    logic [13:0] carry_in;
    logic [13:0] carry_out;
    carry_in = a ^ b ^ sum;
    carry_out = (a & b) | ((a ^ b) & ~sum);
    return carry_in == {carry_out[12:0], 1'b0};
  endfunction

  // Writer steps, worked out from the registers so that the late enables only pick
  // among them. A data word leaves remaining - byte_count, which is zero exactly when
  // at most 8 bytes remained.
  logic [13:0] cursor_step;
  logic [13:0] remaining_step;
  logic        remaining_step_zero;
  logic [13:0] region_left;
  logic [13:0] region_left_step;
  logic        region_left_zero;
  logic        region_left_step_zero;

  assign cursor_step = cursor + 14'(byte_count);
  assign remaining_step = remaining - 14'(byte_count);
  assign remaining_step_zero = remaining <= 14'd8;
  assign region_left = decide_region - cursor;
  assign region_left_step = decide_region - cursor - 14'(byte_count);
  assign region_left_zero = decide_region == cursor;
  assign region_left_step_zero = sum_equals(cursor, 14'(byte_count), decide_region);

  assign pop = start || allocate_error
               || (data_word && !ended && (({1'b0, cursor[2:0]} + byte_count) >= 4'd8))
               || (run && !complete && bytes_done && !ended && head_valid);

  // Writer update
  always_ff @(posedge clk) begin
    logic [13:0]      cursor_next;
    logic [13:0]      remaining_next;
    logic             remaining_zero;
    logic [PTR_W-1:0] write_ptr_next;
    logic             ended_next;
    logic             allocated_next;
    logic             decrypt_next;
    logic [1:0]       region_next;
    logic             bytes_done_next;
    logic [13:0]      payload_next;
    logic [4:0]       mic_next;
    logic             arm;

    cursor_next = cursor;
    remaining_next = remaining;
    remaining_zero = remaining == 14'd0;
    write_ptr_next = write ? write_ptr + PTR_W'(1) : write_ptr;
    ended_next = ended || (pop && head.last);
    allocated_next = allocated;
    decrypt_next = decrypt;
    region_next = region;
    bytes_done_next = bytes_done;
    payload_next = payload_bytes;
    mic_next = mic_bytes;
    arm = 1'b0;

    if (start) begin
      cursor_next = 14'd8;
      remaining_next = capture_length - 14'd12;
      ended_next = head.last;
      allocated_next = 1'b0;
      decrypt_next = 1'b0;
      region_next = 2'd0;
      bytes_done_next = 1'b0;
    end else if (data_word) begin
      cursor_next = cursor_step;
      remaining_next = remaining_step;
      remaining_zero = remaining_step_zero;
    end

    if (allocate) begin
      allocated_next = 1'b1;
      decrypt_next = decide_decrypt;
      payload_next = decide_payload;
      mic_next = decide_mic;
      remaining_next = data_word ? region_left_step : region_left;
      remaining_zero = data_word ? region_left_step_zero : region_left_zero;
    end

    // Region ends: the last one finishes the bytes, the others hand over
    // once the block is padded
    if (!start && allocated_next && remaining_zero && !bytes_done_next) begin
      if (!decrypt_next || region_next == 2'd2) begin
        bytes_done_next = 1'b1;
      end else if (!write_ptr_next[0]) begin
        if (region_next == 2'd0) begin
          arm = 1'b1;
          if (payload_next != 14'd0) begin
            region_next = 2'd1;
            remaining_next = payload_next;
          end else begin
            region_next = 2'd2;
            remaining_next = 14'(mic_next);
          end
        end else begin
          region_next = 2'd2;
          remaining_next = 14'(mic_next);
        end
      end
    end

    if (rst_q) begin
      run <= 1'b0;
      allocated <= 1'b0;
      write_ptr <= '0;
      ended <= 1'b0;
      bytes_done <= 1'b0;
      region <= 2'd0;
      remaining <= '0;
      cursor <= '0;
      shift_offset <= '0;
      decrypt <= 1'b0;
    end else begin
      if (start) begin
        run <= 1'b1;
        base_ptr <= write_ptr;
      end else if (complete) begin
        run <= 1'b0;
      end
      allocated <= allocated_next;
      write_ptr <= write_ptr_next;
      ended <= ended_next;
      bytes_done <= bytes_done_next;
      region <= region_next;
      remaining <= remaining_next;
      cursor <= cursor_next;
      shift_offset <= cursor_next[2:0];
      decrypt <= decrypt_next;
    end

    payload_bytes <= payload_next;
    mic_bytes <= mic_next;
    if (allocate) begin
      tag <= new_tag;
      end_ptr <= base_ptr + decide_words;
    end
    if (pop && head.last) begin
      tail_aborted <= head.aborted;
      tail_rx_error <= head.rx_error;
    end

    // Arm the job once its header region is written
    if (rst_q) begin
      job_armed <= 1'b0;
    end else if (allocate && decide_decrypt) begin
      job_armed <= arm;
    end else if (arm && decrypt_next) begin
      job_armed <= 1'b1;
    end
  end

  // Ingress port and published write pointer
  logic [PTR_W-1:0] ingress_ptr;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ing_we <= 1'b0;
      wr_ptr <= '0;
    end else begin
      ing_we <= write;
      if (ing_we) begin
        wr_ptr <= ingress_ptr + PTR_W'(1);
      end
    end
    ingress_ptr <= write_ptr;
    ing_wdata <= word;
  end

  assign ing_addr = ingress_ptr[ADDR_W-1:0];

  // Nonce and AAD
  logic [103:0] nonce;
  logic [239:0] aad;
  logic [4:0]   aad_bytes;
  logic [3:0]   tid;
  logic [47:0]  pn;
  logic [11:0]  sn;
  logic [3:0]   fragment;

  always_comb begin
    logic [7:0]            qos_low;
    logic [47:0]           a2;
    qos_low = frame_address4 ? capture[8*30 +: 8] : capture[8*24 +: 8];
    tid = frame_qos ? qos_low[3:0] : 4'd0;
    pn = security_pn;
    sn = capture[8*22 + 4 +: 12];
    fragment = capture[8*22 +: 4];

    aad = '0;
    aad[7:0] = capture[7:0] & 8'h8F;
    aad[15:8] = (capture[15:8] & (frame_qos ? 8'h07 : 8'h87)) | 8'h40;
    aad[8*2 +: 8*18] = capture[8*4 +: 8*18];
    if (mld_sel) begin
      aad[8*2 +: 48] = mld_own_copy;
      aad[8*8 +: 48] = mld_ap_copy;
    end
    if (mld_sel_a3) begin
      aad[8*14 +: 48] = mld_ap_copy;
    end
    aad[8*20 +: 8] = capture[8*22 +: 8] & 8'h0F;
    if (frame_address4) begin
      aad[8*22 +: 8*6] = capture[8*24 +: 8*6];
      if (frame_qos) begin
        aad[8*28 +: 8] = qos_low & 8'h8F;
      end
    end else if (frame_qos) begin
      aad[8*22 +: 8] = qos_low & 8'h8F;
    end
    aad_bytes = 5'd22 + (frame_address4 ? 5'd6 : 5'd0) + (frame_qos ? 5'd2 : 5'd0);

    a2 = mld_sel ? mld_ap_copy : capture[8*10 +: 48];
    nonce = '0;
    if (decide_gcmp) begin
      nonce[8*0 +: 48] = a2;
      nonce[8*6 +: 48] = {pn[7:0], pn[15:8], pn[23:16], pn[31:24], pn[39:32], pn[47:40]};
    end else begin
      nonce[7:0] = {4'd0, tid};
      nonce[8*1 +: 48] = a2;
      nonce[8*7 +: 48] = {pn[7:0], pn[15:8], pn[23:16], pn[31:24], pn[39:32], pn[47:40]};
    end
  end

  // Job issue to the lowest idle lane
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_pick;

  assign lane_free = ~lane_busy & ~issue_valid;

  always_comb begin
    lane_pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      job_pending <= 1'b0;
      issue_valid <= '0;
    end else begin
      issue_valid <= '0;
      if (job_pending && job_armed && (lane_free != '0)) begin
        issue_valid <= lane_pick;
        job_pending <= 1'b0;
      end else if (allocate && decide_decrypt) begin
        job_pending <= 1'b1;
      end
    end
    if (allocate && decide_decrypt) begin
      job.tag <= new_tag;
      job.payload_ptr <= base_ptr + PTR_W'(decide_header_words);
      job.body_bytes <= decide_body;
      job.gcmp <= decide_gcmp;
      job.ctx <= decide_ctx;
      job.nonce <= nonce;
      job.aad <= aad;
      job.aad_bytes <= aad_bytes;
    end
  end

  assign issue_job = job;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctx_inc_valid <= 1'b0;
    end else begin
      ctx_inc_valid <= allocate && decide_decrypt;
    end
    ctx_inc_id <= decide_ctx;
  end

  // MPDU table
  mpdu_info_t entry;

  always_comb begin
    entry = '0;
    entry.base_ptr = base_ptr;
    entry.payload_ptr = base_ptr + PTR_W'(decide_header_words);
    entry.end_ptr = base_ptr + decide_words;
    entry.hdr_bytes = decide_decrypt ? header_bytes : 6'd0;
    entry.body_bytes = decide_body;
    entry.decrypt = decide_decrypt;
    entry.gcmp = decide_gcmp;
    // An unprotected frame's key state is taken here, at its place among the requests:
    // an INSTALL holds its context from the cycle in which it takes its place.
    entry.session_candidate = frame_qos && !frame_group && (fragment == 4'd0) && !frame_more_frag
                              && (frame_protected || (decide_zero_valid && !ctx_valid[decide_ctx]
                                                      && !hold_ctx[decide_ctx]));
    entry.replay_class = frame_qos ? tid : 4'd15;
    entry.length_error = decide_length_error;
    entry.no_key = decide_no_key;
    entry.unsupported = decide_unsupported;
    entry.pn = decide_decrypt ? pn : 48'd0;
    // No Sequence Control in control (1) or extension (3) frames
    entry.sn = frame_type[0] ? 12'd0 : sn;
    entry.fragment = frame_type[0] ? 4'd0 : fragment;
    entry.tid = tid;
    entry.ctx = decide_ctx;
    entry.link = capture_link;
    entry.group = frame_group;
    entry.retry = frame_retry;
    entry.key_id = decide_key_id;
    entry.more_frag = frame_more_frag;
    entry.protected_frame = frame_protected;
    entry.frame_type = frame_type;
    entry.arrival = arrival;
    if (allocate_error) begin
      entry = '0;
      entry.base_ptr = next_base;
      entry.payload_ptr = next_base;
      entry.end_ptr = next_base;
      entry.replay_class = 4'd15;
      entry.length_error = 1'b1;
      entry.link = capture_link;
      entry.arrival = arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tags_used <= '0;
      oldest_tag <= '0;
      arrival <= '0;
      info_valid <= '0;
      info_end <= '0;
      info_fcs_error <= '0;
      info_aborted <= '0;
    end else begin
      tags_used <= tags_used + {4'd0, allocate || allocate_error} - {4'd0, tag_free};
      if (allocate || allocate_error) begin
        arrival <= arrival + 16'd1;
        info_valid[new_tag] <= 1'b1;
        info_end[new_tag] <= allocate_error;
        info_fcs_error[new_tag] <= 1'b0;
        info_aborted[new_tag] <= 1'b0;
      end
      if (complete) begin
        info_end[tag] <= 1'b1;
        info_fcs_error[tag] <= tail_rx_error || (!tail_aborted && !status_fcs_ok);
        info_aborted[tag] <= tail_aborted;
      end
      if (tag_free) begin
        oldest_tag <= oldest_tag + TAG_W'(1);
        info_valid[oldest_tag] <= 1'b0;
        info_end[oldest_tag] <= 1'b0;
        info_fcs_error[oldest_tag] <= 1'b0;
        info_aborted[oldest_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate || allocate_error) begin
      info[new_tag] <= entry;
    end
  end

endmodule
