// Register block. Accesses arrive from the register port through the crossing
// and are decoded in one core cycle and carried out in the next, unless they
// are key, starting PN or install writes during an install, which wait until
// it has finished. The block holds the key map, sessions, key staging and
// counters, and the install controller runs the key install sequence.
module rxsec_regs
  import rxsec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   core_rst_early,
  input  logic                   rst,
  input  logic                   reg_clk,
  input  logic                   reg_rst,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  output logic [KEYMAP_W-1:0]    keymap,
  output logic [CONTEXTS-1:0]    ctx_valid,
  output logic [CONTEXTS-1:0]    ctx_gcmp,
  output logic [CONTEXTS-1:0]    ctx_mld,
  output logic [47:0]            mld_own,
  output logic [47:0]            mld_ap,
  output logic [CONTEXTS-1:0]    hold_ctx,
  input  logic                   ctx_inc_valid,
  input  logic [3:0]             ctx_inc_id,
  input  logic                   ctx_dec_valid,
  input  logic [3:0]             ctx_dec_id,

  output logic [SESSIONS-1:0]    sess_valid,
  output logic [SESSIONS*4-1:0]  sess_tid,
  output logic [SESSIONS*4-1:0]  sess_ctx,
  output logic [SESSIONS-1:0]    sess_start,
  output logic [SESSIONS-1:0]    sess_stop,
  output logic [11:0]            sess_start_sn,
  output logic [SESSIONS-1:0]    bar_valid,
  output logic [11:0]            bar_ssn,
  output logic [15:0]            hole_timeout,
  input  logic [SESSIONS*12-1:0] sess_winstart,
  input  logic                   request_full,
  output logic                   flush_req,
  output logic [3:0]             flush_ctx,

  output logic                   ks_start,
  output logic [255:0]           ks_key,
  output logic                   ks_gcmp,
  output logic [3:0]             ks_ctx,
  input  logic                   ks_done,

  output logic                   pn_init_valid,
  output logic [3:0]             pn_init_ctx,
  output logic [47:0]            pn_init_value,
  input  logic                   pn_init_done,

  input  logic [7:0]             stat_event
);

  localparam logic [31:0] CAPABILITY = {16'h5258, 3'd0, 5'd16, 4'd4, 4'(LANES)};

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Register port crossing
  logic        acc_start;
  logic        acc_abort;
  logic        acc_we;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic [31:0] acc_rdata_mld;

  rxsec_regs_crossing u_crossing (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst            (rst_q),
    .core_rst_early (core_rst_early),
    .acc_start      (acc_start),
    .acc_abort      (acc_abort),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_rdata_mld  (acc_rdata_mld)
  );

  // Decode, registered in the cycle after acc_start
  logic exec_pending;
  logic sel_capability;
  logic sel_status;
  logic sel_hole;
  logic sel_key;
  logic sel_pn_lo;
  logic sel_pn_hi;
  logic sel_install;
  logic sel_keymap;
  logic sel_session;
  logic sel_bar;
  logic sel_counter;
  logic sel_context;

  always_ff @(posedge clk) begin
    if (rst_q || acc_abort) begin
      exec_pending <= 1'b0;
    end else if (acc_start) begin
      exec_pending <= 1'b1;
    end else if (acc_done) begin
      exec_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_start) begin
      sel_capability <= (acc_addr == 10'h000);
      sel_status <= (acc_addr == 10'h001);
      sel_hole <= (acc_addr == 10'h002);
      sel_key <= (acc_addr[9:3] == 7'h01);
      sel_pn_lo <= (acc_addr == 10'h010);
      sel_pn_hi <= (acc_addr == 10'h011);
      sel_install <= (acc_addr == 10'h012);
      sel_keymap <= (acc_addr[9:5] == 5'h01);
      sel_session <= (acc_addr[9:2] == 8'h10);
      sel_bar <= (acc_addr[9:2] == 8'h11);
      sel_counter <= (acc_addr[9:3] == 7'h0a);
      sel_context <= (acc_addr[9:4] == 6'h06);
    end
  end

  // Execute. Key, starting PN and install writes wait for a running install,
  // and writes that make a window move request wait for room in the reorder
  // stage's request queue.
  logic install_busy;
  logic gated;
  logic queued;
  logic write;

  assign gated = acc_we && (sel_key || sel_pn_lo || sel_pn_hi || sel_install);
  assign queued = acc_we && (sel_session || sel_bar || sel_install);
  assign acc_done = exec_pending && !acc_abort && !(gated && install_busy) && !(queued && request_full);
  assign write = acc_done && acc_we;

  // Register file
  logic [7:0][31:0]            key_regs;
  logic [31:0]                 start_pn_lo;
  logic [15:0]                 start_pn_hi;
  logic [31:0][4:0]            keymap_regs;
  logic [SESSIONS-1:0][3:0]    tid_regs;
  logic [SESSIONS-1:0][3:0]    ctx_regs;
  logic [SESSIONS-1:0][11:0]   winstart;
  logic [SESSIONS-1:0][11:0]   written_sn;
  logic [7:0][31:0]            counters;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      hole_timeout <= 16'h0;
      start_pn_lo <= 32'h0;
      start_pn_hi <= 16'h0;
      keymap_regs <= '0;
      sess_valid <= '0;
      tid_regs <= '0;
      ctx_regs <= '0;
      written_sn <= '0;
      sess_start <= '0;
      sess_stop <= '0;
      sess_start_sn <= 12'h0;
      bar_valid <= '0;
      bar_ssn <= 12'h0;
    end else begin
      sess_start <= '0;
      sess_stop <= '0;
      bar_valid <= '0;
      if (write && sel_hole) begin
        hole_timeout <= acc_wdata[15:0];
      end
      if (write && sel_pn_lo) begin
        start_pn_lo <= acc_wdata;
      end
      if (write && sel_pn_hi) begin
        start_pn_hi <= acc_wdata[15:0];
      end
      if (write && sel_keymap) begin
        keymap_regs[acc_addr[4:0]] <= acc_wdata[4:0];
      end
      if (write && sel_session) begin
        sess_valid[acc_addr[1:0]] <= acc_wdata[0];
        tid_regs[acc_addr[1:0]] <= acc_wdata[4:1];
        ctx_regs[acc_addr[1:0]] <= acc_wdata[8:5];
        sess_start[acc_addr[1:0]] <= acc_wdata[0];
        sess_stop[acc_addr[1:0]] <= !acc_wdata[0];
        sess_start_sn <= acc_wdata[20:9];
        written_sn[acc_addr[1:0]] <= acc_wdata[20:9];
      end
      if (write && sel_bar) begin
        bar_valid[acc_addr[1:0]] <= 1'b1;
        bar_ssn <= acc_wdata[11:0];
      end
    end
  end

  // MLD addresses, and the contexts of the association with the AP MLD, marked by
  // their install. Their writes take effect in the cycle after the access is carried
  // out, from the registered strobe: the crossing holds the access's address and data
  // through that cycle, since it takes the next access one cycle after this one's done
  // at the earliest.
  logic mld_write;
  logic sel_own_lo;
  logic sel_own_hi;
  logic sel_ap_lo;
  logic sel_ap_hi;

  assign sel_own_lo = acc_addr == 10'h014;
  assign sel_own_hi = acc_addr == 10'h015;
  assign sel_ap_lo = acc_addr == 10'h016;
  assign sel_ap_hi = acc_addr == 10'h017;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mld_write <= 1'b0;
      mld_own <= '0;
      mld_ap <= '0;
      ctx_mld <= '0;
    end else begin
      mld_write <= write;
      if (mld_write && sel_own_lo) begin
        mld_own[31:0] <= acc_wdata;
      end
      if (mld_write && sel_own_hi) begin
        mld_own[47:32] <= acc_wdata[15:0];
      end
      if (mld_write && sel_ap_lo) begin
        mld_ap[31:0] <= acc_wdata;
      end
      if (mld_write && sel_ap_hi) begin
        mld_ap[47:32] <= acc_wdata[15:0];
      end
      if (mld_write && sel_install) begin
        ctx_mld[acc_wdata[3:0]] <= acc_wdata[5];
      end
    end
  end

  // Key staging is not cleared by reset
  always_ff @(posedge clk) begin
    if (write && sel_key) begin
      key_regs[acc_addr[2:0]] <= acc_wdata;
    end
  end

  // Descriptor counters
  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst_q) begin
        counters[i] <= 32'h0;
      end else if (stat_event[i]) begin
        counters[i] <= counters[i] + 32'h1;
      end
    end
  end

  // Install controller
  rxsec_regs_install u_install (
    .clk           (clk),
    .rst           (rst_q),
    .start         (write && sel_install),
    .start_ctx     (acc_wdata[3:0]),
    .start_gcmp    (acc_wdata[4]),
    .busy          (install_busy),
    .ctx_valid     (ctx_valid),
    .ctx_gcmp      (ctx_gcmp),
    .hold_ctx      (hold_ctx),
    .ctx_inc_valid (ctx_inc_valid),
    .ctx_inc_id    (ctx_inc_id),
    .ctx_dec_valid (ctx_dec_valid),
    .ctx_dec_id    (ctx_dec_id),
    .flush_req     (flush_req),
    .flush_ctx     (flush_ctx),
    .ks_start      (ks_start),
    .ks_gcmp       (ks_gcmp),
    .ks_ctx        (ks_ctx),
    .ks_done       (ks_done),
    .pn_init_valid (pn_init_valid),
    .pn_init_ctx   (pn_init_ctx),
    .pn_init_done  (pn_init_done)
  );

  // Read data, 0 for a write
  logic [31:0] read_value;

  // An ended session reads back the WinStart that was written, not the window's
  for (genvar session = 0; session < SESSIONS; session++) begin : g_winstart
    assign winstart[session] = sess_valid[session] ? sess_winstart[session*12 +: 12] : written_sn[session];
  end

  assign read_value = ({32{sel_capability}} & CAPABILITY)
                    | ({32{sel_status}} & {31'h0, install_busy})
                    | ({32{sel_hole}} & {16'h0, hole_timeout})
                    | ({32{sel_pn_lo}} & start_pn_lo)
                    | ({32{sel_pn_hi}} & {16'h0, start_pn_hi})
                    | ({32{sel_keymap}} & {27'h0, keymap_regs[acc_addr[4:0]]})
                    | ({32{sel_session}} & {11'h0, winstart[acc_addr[1:0]], ctx_regs[acc_addr[1:0]], tid_regs[acc_addr[1:0]], sess_valid[acc_addr[1:0]]})
                    | ({32{sel_counter}} & counters[acc_addr[2:0]])
                    | ({32{sel_context}} & {30'h0, ctx_gcmp[acc_addr[3:0]], ctx_valid[acc_addr[3:0]]});

  // The MLD registers and marks are read through a register of their own beside the
  // crossing's read data, which the crossing ORs in
  logic [31:0] read_mld;

  assign read_mld = ({32{sel_context}} & {29'h0, ctx_mld[acc_addr[3:0]], 2'b00})
                  | ({32{sel_own_lo}} & mld_own[31:0])
                  | ({32{sel_own_hi}} & {16'h0, mld_own[47:32]})
                  | ({32{sel_ap_lo}} & mld_ap[31:0])
                  | ({32{sel_ap_hi}} & {16'h0, mld_ap[47:32]});

  assign acc_rdata = acc_we ? 32'h0 : read_value;
  assign acc_rdata_mld = acc_we ? 32'h0 : read_mld;

  // Outputs
  assign keymap = keymap_regs;
  assign sess_tid = tid_regs;
  assign sess_ctx = ctx_regs;
  assign ks_key = key_regs;
  assign pn_init_value = {start_pn_hi, start_pn_lo};

endmodule
