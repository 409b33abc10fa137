// The drain reads MPDUs out of staging in arrival order and sends them on
// the plaintext stream. A read side walks the head tag's header and payload
// regions under the pointer fences, keeping up to four reads in flight, and a
// packer shifts the words into dense 64-bit beats. The last beat of an MPDU
// waits for its verdict. Once it is accepted the completion goes to the
// reorder stage, and then the MPDU's staging space and tag are freed.
module rxsec_drain
  import rxsec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [TAGS-1:0]        info_valid,
  input  logic [TAGS-1:0]        info_end,
  input  logic [TAGS-1:0]        info_fcs_error,
  input  logic [TAGS-1:0]        info_aborted,
  input  mpdu_info_t [TAGS-1:0]  info,
  input  logic [PTR_W-1:0]       wr_ptr,
  output logic                   tag_free,
  output logic [PTR_W-1:0]       free_ptr,

  input  logic [LANES-1:0]       lane_busy,
  input  logic [LANES*TAG_W-1:0] lane_tag,
  input  logic [LANES*PTR_W-1:0] lane_wb_ptr,
  input  logic [LANES-1:0]       lane_done,
  input  logic [LANES*TAG_W-1:0] lane_done_tag,
  input  logic [LANES-1:0]       lane_done_mic_ok,

  output logic                   dr_req,
  output logic [ADDR_W-1:0]      dr_addr,
  input  logic                   dr_gnt,
  input  logic                   dr_rvalid,
  input  logic [63:0]            dr_rdata,

  output logic [63:0]            pt_tdata,
  output logic [7:0]             pt_tkeep,
  output logic [15:0]            pt_tuser,
  output logic                   pt_tlast,
  output logic                   pt_tvalid,
  input  logic                   pt_tready,

  output logic                   cmpl_valid,
  input  logic                   cmpl_ready,
  output logic [127:0]           cmpl_desc,
  output logic                   cmpl_session_candidate,
  output logic [3:0]             cmpl_replay_class
);

  localparam int CREDITS = 4;

  typedef enum logic [2:0] {
    READ_WAIT,
    READ_SETUP,
    READ_HEADER,
    READ_PAYLOAD,
    READ_EMPTY,
    READ_NEXT
  } read_state_t;

  typedef struct packed {
    logic [3:0] bytes;
    logic       last;
  } word_meta_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Fence inputs, registered where they arrive
  logic [LANES-1:0]       lane_busy_q;
  logic [LANES*TAG_W-1:0] lane_tag_q;
  logic [LANES*PTR_W-1:0] lane_wb_ptr_q;
  logic [PTR_W-1:0]       wr_ptr_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      lane_busy_q <= '0;
    end else begin
      lane_busy_q <= lane_busy;
    end
    lane_tag_q    <= lane_tag;
    lane_wb_ptr_q <= lane_wb_ptr;
    wr_ptr_q      <= wr_ptr;
  end

  // Lane verdicts by tag
  logic [TAGS-1:0]  done_seen;
  logic [TAGS-1:0]  done_mic_ok;
  logic [TAG_W-1:0] cmpl_tag;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      done_seen <= '0;
    end else begin
      if (tag_free) begin
        done_seen[cmpl_tag] <= 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_done[lane]) begin
          done_seen[lane_done_tag[lane*TAG_W +: TAG_W]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_done[lane]) begin
        done_mic_ok[lane_done_tag[lane*TAG_W +: TAG_W]] <= lane_done_mic_ok[lane];
      end
    end
  end

  // Verdict of one MPDU, valid once its end and lane verdict are in
  function automatic logic [7:0] verdict_of(logic decrypt, logic gcmp, logic length_error,
                                            logic no_key, logic unsupported, logic fcs_error,
                                            logic aborted, logic mic_ok);
    logic [7:0] verdict;
    verdict[1] = fcs_error;
    verdict[2] = decrypt & ~mic_ok & ~aborted;
    verdict[3] = aborted;
    verdict[4] = length_error;
    verdict[5] = no_key;
    verdict[6] = unsupported;
    verdict[7] = decrypt & gcmp;
    verdict[0] = ~|verdict[6:1];
    return verdict;
  endfunction

  // Read side state
  read_state_t       read_state;
  logic [TAG_W-1:0]  read_tag;
  logic [PTR_W-1:0]  read_base;
  logic [PTR_W-1:0]  read_payload;
  logic [5:0]        read_hdr_bytes;
  logic [13:0]       read_body_bytes;
  logic              read_decrypt;
  logic [10:0]       read_body_words;
  logic [PTR_W-1:0]  read_ptr;
  logic [10:0]       read_left;
  logic [3:0]        read_last_bytes;
  logic              read_settle;
  logic              read_ok;
  logic              credit_ok;
  logic [2:0]        credit_used;
  logic              grant;
  logic              read_is_last;
  logic              read_switch;
  logic              empty_fire;
  logic              output_idle;

  assign grant        = dr_req & dr_gnt;
  assign read_is_last = (read_left == 11'd1);
  assign read_switch  = grant & read_is_last;
  assign dr_req       = read_ok & credit_ok;
  assign dr_addr      = read_ptr[ADDR_W-1:0];

  always_ff @(posedge clk) begin
    if (read_state == READ_WAIT) begin
      read_base       <= info[read_tag].base_ptr;
      read_payload    <= info[read_tag].payload_ptr;
      read_hdr_bytes  <= info[read_tag].hdr_bytes;
      read_body_bytes <= info[read_tag].body_bytes;
      read_decrypt    <= info[read_tag].decrypt;
    end
  end

  // Read sequencer
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_state <= READ_WAIT;
      read_tag   <= '0;
    end else begin
      case (read_state)
        READ_WAIT: begin
          if (info_valid[read_tag]) begin
            read_state <= READ_SETUP;
          end
        end
        READ_SETUP: begin
          if (read_hdr_bytes != 6'd0) begin
            read_state <= READ_HEADER;
          end else if (read_body_bytes != 14'd0) begin
            read_state <= READ_PAYLOAD;
          end else begin
            read_state <= READ_EMPTY;
          end
        end
        READ_HEADER: begin
          if (read_switch) begin
            read_state <= (read_body_words != 11'd0) ? READ_PAYLOAD : READ_NEXT;
          end
        end
        READ_PAYLOAD: begin
          if (read_switch) begin
            read_state <= READ_NEXT;
          end
        end
        READ_EMPTY: begin
          if (empty_fire) begin
            read_state <= READ_NEXT;
          end
        end
        default: begin
          read_state <= READ_WAIT;
          read_tag   <= read_tag + 1'b1;
        end
      endcase
    end
  end

  assign read_body_words = 11'(({1'b0, read_body_bytes} + 15'd7) >> 3);

  // Region pointers and word counts
  always_ff @(posedge clk) begin
    if (read_state == READ_SETUP) begin
      if (read_hdr_bytes != 6'd0) begin
        read_ptr        <= read_base;
        read_left       <= ({5'd0, read_hdr_bytes} + 11'd7) >> 3;
        read_last_bytes <= (read_hdr_bytes[2:0] == 3'd0) ? 4'd8 : {1'b0, read_hdr_bytes[2:0]};
      end else begin
        read_ptr        <= read_payload;
        read_left       <= read_body_words;
        read_last_bytes <= (read_body_bytes[2:0] == 3'd0) ? 4'd8 : {1'b0, read_body_bytes[2:0]};
      end
    end else if (read_state == READ_HEADER && read_switch) begin
      read_ptr        <= read_payload;
      read_left       <= read_body_words;
      read_last_bytes <= (read_body_bytes[2:0] == 3'd0) ? 4'd8 : {1'b0, read_body_bytes[2:0]};
    end else if (grant) begin
      read_ptr  <= read_ptr + 1'b1;
      read_left <= read_left - 1'b1;
    end
  end

  // Fence selection, one stage, then the distance to the read pointer in the
  // next. A region or MPDU change holds requests for two cycles so that no
  // decision uses a fence chosen for the previous region.
  logic             fence_open;
  logic             fence_none;
  logic [PTR_W-1:0] fence_ptr;
  logic             fence_open_q;
  logic             fence_none_q;
  logic [PTR_W-1:0] fence_ptr_q;
  logic [PTR_W-1:0] fence_distance;
  logic             region_active;

  always_comb begin
    fence_open = 1'b0;
    fence_none = 1'b1;
    fence_ptr  = wr_ptr_q;
    if (read_state == READ_HEADER || !read_decrypt) begin
      fence_none = 1'b0;
    end else if (done_seen[read_tag]) begin
      fence_none = 1'b0;
      fence_open = 1'b1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_busy_q[lane] && lane_tag_q[lane*TAG_W +: TAG_W] == read_tag) begin
          fence_none = 1'b0;
          fence_ptr  = lane_wb_ptr_q[lane*PTR_W +: PTR_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fence_open_q <= fence_open;
    fence_none_q <= fence_none;
    fence_ptr_q  <= fence_ptr;
  end

  assign fence_distance = fence_ptr_q - read_ptr;
  assign region_active  = (read_state == READ_HEADER) || (read_state == READ_PAYLOAD);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_ok     <= 1'b0;
      read_settle <= 1'b1;
    end else begin
      read_settle <= read_switch || !region_active;
      if (!region_active || read_settle || read_switch || fence_none_q) begin
        read_ok <= 1'b0;
      end else if (fence_open_q) begin
        read_ok <= 1'b1;
      end else if (grant) begin
        read_ok <= (fence_distance > 12'd1);
      end else begin
        read_ok <= (fence_distance != 12'd0);
      end
    end
  end

  // Read credits: words granted and not yet taken by the packer
  logic fifo_pop;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credit_used <= '0;
      credit_ok   <= 1'b1;
    end else begin
      case ({grant, fifo_pop})
        2'b10: begin
          credit_used <= credit_used + 1'b1;
          credit_ok   <= (credit_used < 3'(CREDITS - 1));
        end
        2'b01: begin
          credit_used <= credit_used - 1'b1;
          credit_ok   <= 1'b1;
        end
        default: begin
          credit_ok <= (credit_used < 3'(CREDITS));
        end
      endcase
    end
  end

  // Word metadata, delayed to meet the read data
  word_meta_t issue_meta;
  word_meta_t meta_1;
  word_meta_t meta_2;
  logic       meta_valid_1;
  logic       meta_valid_2;

  assign issue_meta.bytes = read_is_last ? read_last_bytes : 4'd8;
  assign issue_meta.last  = read_is_last && (read_state == READ_PAYLOAD || read_body_words == 11'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      meta_valid_1 <= 1'b0;
      meta_valid_2 <= 1'b0;
    end else begin
      meta_valid_1 <= grant;
      meta_valid_2 <= meta_valid_1;
    end
    meta_1 <= issue_meta;
    meta_2 <= meta_1;
  end

  // Return buffer
  logic [63:0]      fifo_data [CREDITS];
  word_meta_t       fifo_meta [CREDITS];
  logic [1:0]       fifo_wr;
  logic [1:0]       fifo_rd;
  logic [2:0]       fifo_count;
  logic             fifo_nonempty;
  logic [63:0]      head_data;
  word_meta_t       head_meta;

  always_ff @(posedge clk) begin
    if (dr_rvalid) begin
      fifo_data[fifo_wr] <= dr_rdata;
      fifo_meta[fifo_wr] <= meta_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else begin
      if (dr_rvalid) begin
        fifo_wr <= fifo_wr + 1'b1;
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 1'b1;
      end
      fifo_count <= fifo_count + 3'(dr_rvalid) - 3'(fifo_pop);
    end
  end

  assign fifo_nonempty = (fifo_count != 3'd0);
  assign head_data     = fifo_data[fifo_rd];
  assign head_meta     = fifo_meta[fifo_rd];

  // Packer. Its tag steps at every MPDU end, and its per-tag lookups are
  // registered, so no beat leaves in the first cycle after a step.
  logic [2:0]       carry_bytes;
  logic [63:0]      carry_data;
  logic             flush_pending;
  logic             beat_first;
  logic [63:0]      rotated;
  logic [63:0]      merged;
  logic [4:0]       total_bytes;
  logic [TAG_W-1:0] pack_tag;
  logic             pack_step;
  logic             pack_fresh;
  logic             pack_emit;
  logic             pack_last;
  logic [7:0]       pack_keep;
  logic [63:0]      pack_data;
  logic             pack_take;
  logic             pack_want;
  logic             pack_known;
  logic [7:0]       pack_verdict;
  logic [6:0]       pack_base;
  logic [15:0]      pack_user;
  logic             slice_ready;
  logic             cmpl_busy;

  assign pack_step = (pack_emit && pack_last) || empty_fire;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pack_tag   <= '0;
      pack_fresh <= 1'b0;
      pack_known <= 1'b0;
    end else begin
      if (pack_step) begin
        pack_tag <= pack_tag + 1'b1;
      end
      pack_fresh <= !pack_step;
      pack_known <= !pack_step && info_end[pack_tag] && (!info[pack_tag].decrypt || done_seen[pack_tag]);
    end
    pack_verdict   <= verdict_of(info[pack_tag].decrypt, info[pack_tag].gcmp, info[pack_tag].length_error,
                                 info[pack_tag].no_key, info[pack_tag].unsupported, info_fcs_error[pack_tag],
                                 info_aborted[pack_tag], done_mic_ok[pack_tag]);
    pack_base[1:0] <= info[pack_tag].link;
    pack_base[5:2] <= info[pack_tag].decrypt ? info[pack_tag].ctx : 4'd0;
    pack_base[6]   <= info[pack_tag].decrypt;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      rotated[lane*8 +: 8] = head_data[((lane - int'(carry_bytes)) & 7) * 8 +: 8];
      merged[lane*8 +: 8]  = (lane < int'(carry_bytes)) ? carry_data[lane*8 +: 8] : rotated[lane*8 +: 8];
    end
  end

  assign total_bytes = {2'b0, carry_bytes} + {1'b0, head_meta.bytes};

  always_comb begin
    pack_want = 1'b0;
    pack_last = 1'b0;
    pack_keep = 8'hff;
    pack_data = merged;
    if (flush_pending) begin
      pack_want = 1'b1;
      pack_last = 1'b1;
      pack_keep = 8'((9'd1 << carry_bytes) - 9'd1);
      pack_data = carry_data;
    end else if (fifo_nonempty) begin
      if (total_bytes[4:3] != 2'd0) begin
        pack_want = 1'b1;
        pack_last = head_meta.last && (total_bytes == 5'd8);
      end else if (head_meta.last) begin
        pack_want = 1'b1;
        pack_last = 1'b1;
        pack_keep = 8'((9'd1 << total_bytes[2:0]) - 9'd1);
      end
    end
  end

  // A beat that ends the MPDU leaves only with its verdict, and only while no
  // other completion is in progress.
  assign pack_emit = pack_want && slice_ready && pack_fresh &&
                     (!pack_last || (pack_known && !cmpl_busy));
  assign pack_take = fifo_nonempty && !flush_pending && (pack_emit || !pack_want);
  assign fifo_pop  = pack_take;

  assign pack_user[6:0]  = pack_base;
  assign pack_user[7]    = beat_first;
  assign pack_user[15:8] = pack_last ? pack_verdict : 8'd0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      carry_bytes   <= '0;
      flush_pending <= 1'b0;
      beat_first    <= 1'b1;
    end else begin
      if (pack_emit) begin
        beat_first <= pack_last;
      end
      if (flush_pending) begin
        if (pack_emit) begin
          flush_pending <= 1'b0;
          carry_bytes   <= '0;
        end
      end else if (pack_take) begin
        if (total_bytes[4:3] != 2'd0) begin
          carry_bytes   <= total_bytes[2:0];
          flush_pending <= head_meta.last && (total_bytes[2:0] != 3'd0);
        end else if (head_meta.last) begin
          carry_bytes <= '0;
        end else begin
          carry_bytes <= total_bytes[2:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_take) begin
      carry_data <= (total_bytes[4:3] != 2'd0) ? rotated : merged;
    end
  end

  // Output slice: the stream register and one skid entry
  logic [63:0]      skid_data;
  logic [7:0]       skid_keep;
  logic [15:0]      skid_user;
  logic             skid_last;
  logic [TAG_W-1:0] skid_tag;
  logic             skid_valid;
  logic [TAG_W-1:0] out_tag;
  logic             out_load;

  assign slice_ready = !skid_valid;
  assign out_load    = !pt_tvalid || pt_tready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pt_tvalid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        pt_tvalid  <= skid_valid || pack_emit;
        skid_valid <= 1'b0;
      end else if (pack_emit) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        pt_tdata <= skid_data;
        pt_tkeep <= skid_keep;
        pt_tuser <= skid_user;
        pt_tlast <= skid_last;
        out_tag  <= skid_tag;
      end else begin
        pt_tdata <= pack_data;
        pt_tkeep <= pack_keep;
        pt_tuser <= pack_user;
        pt_tlast <= pack_last;
        out_tag  <= pack_tag;
      end
    end else if (pack_emit) begin
      skid_data <= pack_data;
      skid_keep <= pack_keep;
      skid_user <= pack_user;
      skid_last <= pack_last;
      skid_tag  <= pack_tag;
    end
  end

  // An MPDU with no bytes to deliver completes once everything before it has
  // left, so completions stay in arrival order.
  assign output_idle = (credit_used == 3'd0) && (carry_bytes == 3'd0) && !flush_pending &&
                       !pt_tvalid && !skid_valid && !cmpl_busy;
  assign empty_fire  = (read_state == READ_EMPTY) && output_idle && info_end[read_tag];

  // Completion. The descriptor is read from the MPDU table through the tag,
  // since the entry holds still until the tag is freed. Only the length,
  // which needs an adder, is registered, a cycle before the offer.
  logic        cmpl_load;
  logic [13:0] cmpl_length;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cmpl_valid <= 1'b0;
      cmpl_load  <= 1'b0;
      cmpl_busy  <= 1'b0;
      tag_free   <= 1'b0;
      free_ptr   <= '0;
    end else begin
      tag_free  <= cmpl_valid && cmpl_ready;
      cmpl_load <= (pt_tvalid && pt_tready && pt_tlast) || empty_fire;
      if (cmpl_load) begin
        cmpl_valid <= 1'b1;
      end else if (cmpl_ready) begin
        cmpl_valid <= 1'b0;
      end
      if ((pack_emit && pack_last) || empty_fire) begin
        cmpl_busy <= 1'b1;
      end else if (tag_free) begin
        cmpl_busy <= 1'b0;
      end
      if (cmpl_valid && cmpl_ready) begin
        free_ptr <= info[cmpl_tag].end_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((pt_tvalid && pt_tready && pt_tlast) || empty_fire) begin
      cmpl_tag <= empty_fire ? read_tag : out_tag;
    end
    if (cmpl_load) begin
      cmpl_length <= {8'd0, info[cmpl_tag].hdr_bytes} + info[cmpl_tag].body_bytes;
    end
  end

  assign cmpl_session_candidate = info[cmpl_tag].session_candidate;
  assign cmpl_replay_class      = info[cmpl_tag].replay_class;

  always_comb begin
    cmpl_desc[47:0]    = info[cmpl_tag].decrypt ? info[cmpl_tag].pn : 48'd0;
    cmpl_desc[59:48]   = info[cmpl_tag].sn;
    cmpl_desc[63:60]   = info[cmpl_tag].fragment;
    cmpl_desc[67:64]   = info[cmpl_tag].tid;
    cmpl_desc[71:68]   = info[cmpl_tag].ctx;
    cmpl_desc[73:72]   = info[cmpl_tag].link;
    cmpl_desc[74]      = info[cmpl_tag].group;
    cmpl_desc[75]      = info[cmpl_tag].decrypt;
    cmpl_desc[76]      = info[cmpl_tag].retry;
    cmpl_desc[79:77]   = 3'd0;
    cmpl_desc[93:80]   = cmpl_length;
    cmpl_desc[95:94]   = info[cmpl_tag].decrypt ? info[cmpl_tag].key_id : 2'd0;
    cmpl_desc[111:96]  = info[cmpl_tag].arrival;
    cmpl_desc[119:112] = verdict_of(info[cmpl_tag].decrypt, info[cmpl_tag].gcmp,
                                    info[cmpl_tag].length_error, info[cmpl_tag].no_key,
                                    info[cmpl_tag].unsupported, info_fcs_error[cmpl_tag],
                                    info_aborted[cmpl_tag], done_mic_ok[cmpl_tag]);
    cmpl_desc[123:120] = 4'd0;
    cmpl_desc[124]     = info[cmpl_tag].more_frag;
    cmpl_desc[125]     = info[cmpl_tag].protected_frame;
    cmpl_desc[127:126] = info[cmpl_tag].frame_type;
  end

  // Staging returns every granted read exactly two cycles later
  a_read_return: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) dr_rvalid == meta_valid_2);

endmodule
