module rxsec
  import rxsec_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [63:0]  rx_tdata,
  input  logic [7:0]   rx_tkeep,
  input  logic [3:0]   rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  output logic [63:0]  pt_tdata,
  output logic [7:0]   pt_tkeep,
  output logic [15:0]  pt_tuser,
  output logic         pt_tlast,
  output logic         pt_tvalid,
  input  logic         pt_tready,

  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset synchronizers
  logic core_rst_n_sync;
  logic core_rst_early;
  logic core_rst;
  logic reg_rst_n_sync;
  logic reg_rst;

  rxsec_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_rst_early = ~core_rst_n_sync;

  always_ff @(posedge clk) begin
    core_rst <= core_rst_early;
  end

  rxsec_sync u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  always_ff @(posedge reg_clk) begin
    reg_rst <= ~reg_rst_n_sync;
  end

  // Scanner to parser
  logic        mpdu_valid;
  logic        mpdu_ready;
  logic [63:0] mpdu_data;
  logic [7:0]  mpdu_keep;
  logic        mpdu_first;
  logic        mpdu_last;
  logic [13:0] mpdu_length;
  logic [1:0]  mpdu_link;
  logic        mpdu_fcs_valid;
  logic        mpdu_fcs_ok;
  logic        mpdu_rx_error;
  logic        mpdu_aborted;
  logic        mpdu_length_error;

  // Registers to core
  logic [KEYMAP_W-1:0]     keymap;
  logic [CONTEXTS-1:0]     ctx_valid;
  logic [CONTEXTS-1:0]     ctx_gcmp;
  logic [CONTEXTS-1:0]     ctx_mld;
  logic [47:0]             mld_own;
  logic [47:0]             mld_ap;
  logic [CONTEXTS-1:0]     hold_ctx;
  logic                    ctx_inc_valid;
  logic [3:0]              ctx_inc_id;
  logic                    ctx_dec_valid;
  logic [3:0]              ctx_dec_id;
  logic [SESSIONS-1:0]     sess_valid;
  logic [SESSIONS*4-1:0]   sess_tid;
  logic [SESSIONS*4-1:0]   sess_ctx;
  logic [SESSIONS-1:0]     sess_start;
  logic [SESSIONS-1:0]     sess_stop;
  logic [11:0]             sess_start_sn;
  logic [SESSIONS-1:0]     bar_valid;
  logic [11:0]             bar_ssn;
  logic [15:0]             hole_timeout;
  logic [SESSIONS*12-1:0]  sess_winstart;
  logic                    request_full;
  logic                    flush_req;
  logic [3:0]              flush_ctx;
  logic                    ks_start;
  logic [255:0]            ks_key;
  logic                    ks_gcmp;
  logic [3:0]              ks_ctx;
  logic                    ks_done;
  logic                    pn_init_valid;
  logic [3:0]              pn_init_ctx;
  logic [47:0]             pn_init_value;
  logic                    pn_init_done;
  logic [7:0]              stat_event;

  // Staging ingress and fences
  logic                    ing_we;
  logic [ADDR_W-1:0]       ing_addr;
  logic [63:0]             ing_wdata;
  logic [PTR_W-1:0]        wr_ptr;
  logic [PTR_W-1:0]        free_ptr;

  // MPDU table
  logic [TAGS-1:0]         info_valid;
  logic [TAGS-1:0]         info_end;
  logic [TAGS-1:0]         info_fcs_error;
  logic [TAGS-1:0]         info_aborted;
  mpdu_info_t [TAGS-1:0]   info;
  logic                    tag_free;
  logic [15:0]             arrival_next;

  // Lanes
  logic [LANES-1:0]        issue_valid;
  lane_job_t               issue_job;
  logic [LANES-1:0]        lane_busy;
  logic [LANES*TAG_W-1:0]  lane_tag;
  logic [LANES*PTR_W-1:0]  lane_wb_ptr;
  logic [LANES-1:0]        lane_done;
  logic [LANES*TAG_W-1:0]  lane_done_tag;
  logic [LANES-1:0]        lane_done_mic_ok;
  logic [LANES-1:0]        ln_req;
  logic [LANES-1:0]        ln_we;
  logic [LANES*ADDR_W-1:0] ln_addr;
  logic [LANES*64-1:0]     ln_wdata;
  logic [LANES-1:0]        ln_gnt;
  logic [LANES-1:0]        ln_rvalid;
  logic [LANES*64-1:0]     ln_rdata;
  logic                    key_we;
  logic [7:0]              key_addr;
  logic [127:0]            key_wdata;

  // Drain
  logic                    dr_req;
  logic [ADDR_W-1:0]       dr_addr;
  logic                    dr_gnt;
  logic                    dr_rvalid;
  logic [63:0]             dr_rdata;
  logic                    cmpl_valid;
  logic                    cmpl_ready;
  logic [127:0]            cmpl_desc;
  logic                    cmpl_session_candidate;
  logic [3:0]              cmpl_replay_class;

  // Reorder to replay
  logic                    rel_valid;
  logic                    rel_ready;
  logic [127:0]            rel_desc;
  logic [3:0]              rel_class;
  logic                    probe_port_free;
  logic                    probe_read;
  logic [7:0]              probe_row;
  logic [47:0]             probe_counter;

  rxsec_delimiter_scanner u_scanner (
    .clk               (clk),
    .rst               (core_rst),
    .rx_tdata          (rx_tdata),
    .rx_tkeep          (rx_tkeep),
    .rx_tuser          (rx_tuser),
    .rx_tlast          (rx_tlast),
    .rx_tvalid         (rx_tvalid),
    .rx_tready         (rx_tready),
    .mpdu_valid        (mpdu_valid),
    .mpdu_ready        (mpdu_ready),
    .mpdu_data         (mpdu_data),
    .mpdu_keep         (mpdu_keep),
    .mpdu_first        (mpdu_first),
    .mpdu_last         (mpdu_last),
    .mpdu_length       (mpdu_length),
    .mpdu_link         (mpdu_link),
    .mpdu_fcs_valid    (mpdu_fcs_valid),
    .mpdu_fcs_ok       (mpdu_fcs_ok),
    .mpdu_rx_error     (mpdu_rx_error),
    .mpdu_aborted      (mpdu_aborted),
    .mpdu_length_error (mpdu_length_error)
  );

  rxsec_header_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk               (clk),
    .rst               (core_rst),
    .mpdu_valid        (mpdu_valid),
    .mpdu_ready        (mpdu_ready),
    .mpdu_data         (mpdu_data),
    .mpdu_keep         (mpdu_keep),
    .mpdu_first        (mpdu_first),
    .mpdu_last         (mpdu_last),
    .mpdu_length       (mpdu_length),
    .mpdu_link         (mpdu_link),
    .mpdu_fcs_valid    (mpdu_fcs_valid),
    .mpdu_fcs_ok       (mpdu_fcs_ok),
    .mpdu_rx_error     (mpdu_rx_error),
    .mpdu_aborted      (mpdu_aborted),
    .mpdu_length_error (mpdu_length_error),
    .keymap            (keymap),
    .ctx_valid         (ctx_valid),
    .ctx_gcmp          (ctx_gcmp),
    .ctx_mld           (ctx_mld),
    .mld_own           (mld_own),
    .mld_ap            (mld_ap),
    .hold_ctx          (hold_ctx),
    .ctx_inc_valid     (ctx_inc_valid),
    .ctx_inc_id        (ctx_inc_id),
    .ing_we            (ing_we),
    .ing_addr          (ing_addr),
    .ing_wdata         (ing_wdata),
    .wr_ptr            (wr_ptr),
    .free_ptr          (free_ptr),
    .issue_valid       (issue_valid),
    .issue_job         (issue_job),
    .lane_busy         (lane_busy),
    .info_valid        (info_valid),
    .info_end          (info_end),
    .info_fcs_error    (info_fcs_error),
    .info_aborted      (info_aborted),
    .info              (info),
    .tag_free          (tag_free),
    .arrival_next      (arrival_next)
  );

  rxsec_staging #(
    .LANES (LANES)
  ) u_staging (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .ing_we    (ing_we),
    .ing_addr  (ing_addr),
    .ing_wdata (ing_wdata),
    .ln_req    (ln_req),
    .ln_we     (ln_we),
    .ln_addr   (ln_addr),
    .ln_wdata  (ln_wdata),
    .ln_gnt    (ln_gnt),
    .ln_rvalid (ln_rvalid),
    .ln_rdata  (ln_rdata),
    .dr_req    (dr_req),
    .dr_addr   (dr_addr),
    .dr_gnt    (dr_gnt),
    .dr_rvalid (dr_rvalid),
    .dr_rdata  (dr_rdata)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rxsec_lane u_lane (
      .clk         (clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .issue_valid (issue_valid[lane]),
      .issue_job   (issue_job),
      .wr_ptr      (wr_ptr),
      .st_req      (ln_req[lane]),
      .st_we       (ln_we[lane]),
      .st_addr     (ln_addr[lane*ADDR_W +: ADDR_W]),
      .st_wdata    (ln_wdata[lane*64 +: 64]),
      .st_gnt      (ln_gnt[lane]),
      .st_rvalid   (ln_rvalid[lane]),
      .st_rdata    (ln_rdata[lane*64 +: 64]),
      .busy        (lane_busy[lane]),
      .tag         (lane_tag[lane*TAG_W +: TAG_W]),
      .wb_ptr      (lane_wb_ptr[lane*PTR_W +: PTR_W]),
      .done        (lane_done[lane]),
      .done_tag    (lane_done_tag[lane*TAG_W +: TAG_W]),
      .done_mic_ok (lane_done_mic_ok[lane]),
      .key_we      (key_we),
      .key_addr    (key_addr),
      .key_wdata   (key_wdata)
    );
  end

  rxsec_key_schedule u_key_schedule (
    .clk       (clk),
    .rst       (core_rst),
    .start     (ks_start),
    .key       (ks_key),
    .gcmp      (ks_gcmp),
    .ctx       (ks_ctx),
    .done      (ks_done),
    .key_we    (key_we),
    .key_addr  (key_addr),
    .key_wdata (key_wdata)
  );

  rxsec_drain #(
    .LANES (LANES)
  ) u_drain (
    .clk                    (clk),
    .rst                    (core_rst),
    .info_valid             (info_valid),
    .info_end               (info_end),
    .info_fcs_error         (info_fcs_error),
    .info_aborted           (info_aborted),
    .info                   (info),
    .wr_ptr                 (wr_ptr),
    .tag_free               (tag_free),
    .free_ptr               (free_ptr),
    .lane_busy              (lane_busy),
    .lane_tag               (lane_tag),
    .lane_wb_ptr            (lane_wb_ptr),
    .lane_done              (lane_done),
    .lane_done_tag          (lane_done_tag),
    .lane_done_mic_ok       (lane_done_mic_ok),
    .dr_req                 (dr_req),
    .dr_addr                (dr_addr),
    .dr_gnt                 (dr_gnt),
    .dr_rvalid              (dr_rvalid),
    .dr_rdata               (dr_rdata),
    .pt_tdata               (pt_tdata),
    .pt_tkeep               (pt_tkeep),
    .pt_tuser               (pt_tuser),
    .pt_tlast               (pt_tlast),
    .pt_tvalid              (pt_tvalid),
    .pt_tready              (pt_tready),
    .cmpl_valid             (cmpl_valid),
    .cmpl_ready             (cmpl_ready),
    .cmpl_desc              (cmpl_desc),
    .cmpl_session_candidate (cmpl_session_candidate),
    .cmpl_replay_class      (cmpl_replay_class)
  );

  rxsec_reorder u_reorder (
    .clk                    (clk),
    .rst                    (core_rst),
    .cmpl_valid             (cmpl_valid),
    .cmpl_ready             (cmpl_ready),
    .cmpl_desc              (cmpl_desc),
    .cmpl_session_candidate (cmpl_session_candidate),
    .cmpl_replay_class      (cmpl_replay_class),
    .sess_valid             (sess_valid),
    .sess_tid               (sess_tid),
    .sess_ctx               (sess_ctx),
    .sess_start             (sess_start),
    .sess_stop              (sess_stop),
    .sess_start_sn          (sess_start_sn),
    .bar_valid              (bar_valid),
    .bar_ssn                (bar_ssn),
    .hole_timeout           (hole_timeout),
    .flush_req              (flush_req),
    .flush_ctx              (flush_ctx),
    .arrival_next           (arrival_next),
    .sess_winstart          (sess_winstart),
    .request_full           (request_full),
    .rel_valid              (rel_valid),
    .rel_ready              (rel_ready),
    .rel_desc               (rel_desc),
    .rel_class              (rel_class),
    .probe_port_free        (probe_port_free),
    .probe_read             (probe_read),
    .probe_row              (probe_row),
    .probe_counter          (probe_counter)
  );

  rxsec_replay u_replay (
    .clk             (clk),
    .rst             (core_rst),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_desc        (rel_desc),
    .rel_class       (rel_class),
    .pn_init_valid   (pn_init_valid),
    .pn_init_ctx     (pn_init_ctx),
    .pn_init_value   (pn_init_value),
    .pn_init_done    (pn_init_done),
    .desc_data       (desc_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .ctx_dec_valid   (ctx_dec_valid),
    .ctx_dec_id      (ctx_dec_id),
    .stat_event      (stat_event),
    .probe_port_free (probe_port_free),
    .probe_read      (probe_read),
    .probe_row       (probe_row),
    .probe_counter   (probe_counter)
  );

  rxsec_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk),
    .core_rst_early (core_rst_early),
    .rst            (core_rst),
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .keymap         (keymap),
    .ctx_valid      (ctx_valid),
    .ctx_gcmp       (ctx_gcmp),
    .ctx_mld        (ctx_mld),
    .mld_own        (mld_own),
    .mld_ap         (mld_ap),
    .hold_ctx       (hold_ctx),
    .ctx_inc_valid  (ctx_inc_valid),
    .ctx_inc_id     (ctx_inc_id),
    .ctx_dec_valid  (ctx_dec_valid),
    .ctx_dec_id     (ctx_dec_id),
    .sess_valid     (sess_valid),
    .sess_tid       (sess_tid),
    .sess_ctx       (sess_ctx),
    .sess_start     (sess_start),
    .sess_stop      (sess_stop),
    .sess_start_sn  (sess_start_sn),
    .bar_valid      (bar_valid),
    .bar_ssn        (bar_ssn),
    .hole_timeout   (hole_timeout),
    .sess_winstart  (sess_winstart),
    .request_full   (request_full),
    .flush_req      (flush_req),
    .flush_ctx      (flush_ctx),
    .ks_start       (ks_start),
    .ks_key         (ks_key),
    .ks_gcmp        (ks_gcmp),
    .ks_ctx         (ks_ctx),
    .ks_done        (ks_done),
    .pn_init_valid  (pn_init_valid),
    .pn_init_ctx    (pn_init_ctx),
    .pn_init_value  (pn_init_value),
    .pn_init_done   (pn_init_done),
    .stat_event     (stat_event)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
