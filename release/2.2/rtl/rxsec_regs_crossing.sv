// Register port crossing. The register side takes an access from the port,
// holds its fields and toggles req_toggle; the core side sees the toggle
// through a synchronizer, hands the access to the register map and toggles
// ack_toggle when it is done. Either reset, seen in either domain, makes the
// core side track the request toggle instead of acting on it, and makes the
// register side wait and then send a pending access again, so a reset of one
// domain alone never gives a false acknowledge and never replays an access.
// An access whose reg_req falls before its acknowledge (a host reset) is
// finished without reg_ack, because the port's own reset reaches this logic
// only after the host may have started its next access.
//
// Minimum reset lengths, with R = 5 ns (reg_clk) and C = 0.74 ns (clk):
// reg_rst must be high for 2 reg_clk cycles, so that the core still tracks
// when the cleared request toggle arrives (R + 4C < 2R), which reg_rst_n low
// for 3R = 15 ns gives. core_rst_early must be sampled high by at least one
// reg_clk edge, which rst_n low for 2R + C = 11 ns gives. With 20 ns, reg_rst
// is also high at the first edge after reg_rst_n rises, even when the first
// sample is lost to metastability, so an access begun there waits for the
// reset to end instead of being taken and then dropped by it.
module rxsec_regs_crossing (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_early,
  output logic        acc_start,
  output logic        acc_abort,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [31:0] acc_rdata_mld
);

  // After either reset the register side waits this many reg_clk cycles
  // before it sends an access, so that the acknowledge pipeline holds the
  // core's final tracked toggle (2 synchronizer stages plus 2 delay stages).
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic        core_rst_seen;
  logic        ack_synced;
  logic [1:0]  ack_delayed;
  logic        req_toggle;
  logic        ack_toggle;
  logic        busy;
  logic        launched;
  logic        armed;
  logic        abandoned;
  logic [2:0]  settle;
  logic        ready;
  logic        start;
  logic        launch;
  logic        finish;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic [31:0] core_rdata_mld;

  // Register side. reg_rst is used as it comes from its distribution register
  // at the top, without a register of our own, so that it arrives one edge
  // sooner (see the reset lengths above).
  rxsec_sync u_core_rst_sync (
    .clk (reg_clk),
    .d   (core_rst_early),
    .q   (core_rst_seen)
  );

  rxsec_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  // The two extra stages let a core reset, which reaches core_rst_seen in
  // at most 3 edges, always block reg_ack before the toggle that the reset
  // cleared can reach the compare (at least 5 edges).
  always_ff @(posedge reg_clk) begin
    ack_delayed <= {ack_delayed[0], ack_synced};
  end

  assign ready = (settle == SETTLE_CYCLES) && !core_rst_seen;
  assign start = reg_req && armed && !busy;
  assign launch = ready && !launched && (busy || start);
  assign finish = ready && launched && (ack_delayed[1] == req_toggle);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      busy <= 1'b0;
      launched <= 1'b0;
      req_toggle <= 1'b0;
      armed <= 1'b1;
      abandoned <= 1'b0;
      settle <= 3'd0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      reg_ack <= finish && reg_req && !abandoned;
      reg_rdata <= (finish && reg_req && !abandoned) ? core_rdata | core_rdata_mld : 32'h0;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (start) begin
        abandoned <= 1'b0;
      end else if (busy && !reg_req) begin
        abandoned <= 1'b1;
      end
      if (start) begin
        armed <= 1'b0;
      end else if (!reg_req) begin
        armed <= 1'b1;
      end
      if (core_rst_seen) begin
        settle <= 3'd0;
      end else if (settle != SETTLE_CYCLES) begin
        settle <= settle + 3'd1;
      end
      if (core_rst_seen || finish) begin
        launched <= 1'b0;
      end else if (launch) begin
        launched <= 1'b1;
      end
      if (launch) begin
        req_toggle <= ~req_toggle;
      end
    end
  end

  // Access fields, stable from the toggle until the next access starts
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Core side
  logic req_synced;
  logic req_delayed;
  logic reg_rst_seen;
  logic core_rst_returned;
  logic pending;

  rxsec_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_synced)
  );

  rxsec_sync u_reg_rst_sync (
    .clk (clk),
    .d   (reg_rst),
    .q   (reg_rst_seen)
  );

  // The core keeps tracking until the register side has seen its reset
  // end, so the last toggle sent before the register side froze is always
  // absorbed and never acted on after the reset.
  rxsec_sync u_core_rst_return (
    .clk (clk),
    .d   (core_rst_seen),
    .q   (core_rst_returned)
  );

  // One more stage so that a toggle sent in the same reg_clk edge as
  // core_rst_seen rises never arrives before core_rst_returned.
  always_ff @(posedge clk) begin
    req_delayed <= req_synced;
  end

  assign acc_abort = rst || reg_rst_seen || core_rst_returned;

  always_ff @(posedge clk) begin
    acc_start <= 1'b0;
    if (acc_abort) begin
      ack_toggle <= req_delayed;
      pending <= 1'b0;
    end else if (!pending && (req_delayed != ack_toggle)) begin
      pending <= 1'b1;
      acc_start <= 1'b1;
      acc_we <= hold_we;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end else if (pending && acc_done) begin
      pending <= 1'b0;
      ack_toggle <= ~ack_toggle;
      core_rdata <= acc_rdata;
      core_rdata_mld <= acc_rdata_mld;
    end
  end

endmodule
