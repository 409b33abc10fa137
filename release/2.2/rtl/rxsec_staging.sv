// Staging buffer: STAGING_BANKS single-port banks (eight in rxsec, sixteen in
// rxsec_s32), the low word address bits pick the bank. Each bank grants one request a cycle, the ingress first, then the
// drain, then the lanes in round-robin order. The drain's grant returns in
// the request cycle. Each lane's requests cross the die, so they land in a
// two-entry queue here and the banks arbitrate between the queue heads; the
// lane learns of its grant from a register one cycle later. A read lands in
// the bank's output register one cycle after the grant and is steered to its
// requester from there, so rvalid comes two cycles after the grant.
module rxsec_staging
  import rxsec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    ing_we,
  input  logic [ADDR_W-1:0]       ing_addr,
  input  logic [63:0]             ing_wdata,

  input  logic [LANES-1:0]        ln_req,
  input  logic [LANES-1:0]        ln_we,
  input  logic [LANES*ADDR_W-1:0] ln_addr,
  input  logic [LANES*64-1:0]     ln_wdata,
  output logic [LANES-1:0]        ln_gnt,
  output logic [LANES-1:0]        ln_rvalid,
  output logic [LANES*64-1:0]     ln_rdata,

  input  logic                    dr_req,
  input  logic [ADDR_W-1:0]       dr_addr,
  output logic                    dr_gnt,
  output logic                    dr_rvalid,
  output logic [63:0]             dr_rdata
);

  localparam int BANKS = STAGING_BANKS;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  logic [BANKS-1:0][LANES-1:0] lane_grant;
  logic [BANKS-1:0]            drain_grant;
  logic [BANKS-1:0][63:0]      bank_out;

  // Lane request queues, two entries per lane, written in turn and read in turn. A lane
  // sends at most two requests ahead of its grants, so a queue never overflows. A grant
  // only moves the read side, so that it stays off the wide entry enables.
  logic [LANES-1:0][1:0]             entry_we;
  logic [LANES-1:0][1:0][ADDR_W-1:0] entry_addr;
  logic [LANES-1:0][1:0][63:0]       entry_wdata;
  logic [LANES-1:0]                  entry_write;
  logic [LANES-1:0]                  entry_read;
  logic [LANES-1:0][1:0]             queued;
  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0]                  head_we;
  logic [LANES-1:0][ADDR_W-1:0]      head_addr;
  logic [LANES-1:0][63:0]            head_wdata;
  logic [LANES-1:0]                  lane_granted;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ln_req[lane]) begin
        entry_we[lane][entry_write[lane]] <= ln_we[lane];
        entry_addr[lane][entry_write[lane]] <= ln_addr[lane*ADDR_W +: ADDR_W];
        entry_wdata[lane][entry_write[lane]] <= ln_wdata[lane*64 +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ln_req[lane]) begin
        entry_write[lane] <= !entry_write[lane];
      end
      if (lane_granted[lane]) begin
        entry_read[lane] <= !entry_read[lane];
      end
      queued[lane] <= queued[lane] + 2'(ln_req[lane]) - 2'(lane_granted[lane]);
    end
    if (rst_q) begin
      entry_write <= '0;
      entry_read <= '0;
      queued <= '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_valid[lane] = queued[lane] != 2'd0;
      head_we[lane] = entry_we[lane][entry_read[lane]];
      head_addr[lane] = entry_addr[lane][entry_read[lane]];
      head_wdata[lane] = entry_wdata[lane][entry_read[lane]];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic              ingress_hit;
    logic              drain_hit;
    logic [LANES-1:0]  lane_hit;
    logic [LANE_W-1:0] pointer;
    logic [LANE_W-1:0] pick;
    logic              lane_any;
    logic              access;
    logic              write;
    logic [ADDR_W-BANK_W-1:0] row;
    logic [63:0]       wdata;
    logic [63:0]       rdata;
    logic              gclk;

    assign ingress_hit = ing_we && (ing_addr[BANK_W-1:0] == BANK_W'(bank));
    assign drain_hit = dr_req && (dr_addr[BANK_W-1:0] == BANK_W'(bank));

    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      assign lane_hit[lane] = head_valid[lane] && (head_addr[lane][BANK_W-1:0] == BANK_W'(bank));
    end

    // Round robin from the lane after the last one served
    always_comb begin
      logic              found;
      logic [LANE_W:0]   index;
      found = 1'b0;
      pick = pointer;
      for (int step = 0; step < LANES; step++) begin
        index = {1'b0, pointer} + (LANE_W + 1)'(step);
        if (index >= (LANE_W + 1)'(LANES)) begin
          index = index - (LANE_W + 1)'(LANES);
        end
        if (!found && lane_hit[index[LANE_W-1:0]]) begin
          found = 1'b1;
          pick = index[LANE_W-1:0];
        end
      end
      lane_any = found;
    end

    always_comb begin
      lane_grant[bank] = '0;
      if (!ingress_hit && !drain_hit && lane_any) begin
        lane_grant[bank][pick] = 1'b1;
      end
    end

    assign drain_grant[bank] = drain_hit && !ingress_hit;
    assign access = ingress_hit || drain_hit || lane_any;

    always_comb begin
      write = 1'b0;
      row = head_addr[pick][ADDR_W-1:BANK_W];
      wdata = head_wdata[pick];
      if (ingress_hit) begin
        write = 1'b1;
        row = ing_addr[ADDR_W-1:BANK_W];
        wdata = ing_wdata;
      end else if (drain_hit) begin
        row = dr_addr[ADDR_W-1:BANK_W];
      end else begin
        write = head_we[pick];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        pointer <= '0;
      end else if (!ingress_hit && !drain_hit && lane_any) begin
        if (pick == LANE_W'(LANES - 1)) begin
          pointer <= '0;
        end else begin
          pointer <= pick + LANE_W'(1);
        end
      end
    end

    rxsec_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    rxsec_sram_256x64 u_sram (
      .clk   (gclk),
      .ce    (access),
      .we    (write),
      .addr  (row),
      .wdata (wdata),
      .rdata (rdata)
    );

    // Bank output register
    always_ff @(posedge clk) begin
      bank_out[bank] <= rdata;
    end
  end

  // Grants back to the requesters, the lanes' from a register
  always_comb begin
    lane_granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_granted = lane_granted | lane_grant[bank];
    end
  end

  always_ff @(posedge clk) begin
    ln_gnt <= lane_granted;
    if (rst_q) begin
      ln_gnt <= '0;
    end
  end

  assign dr_gnt = |drain_grant;

  // Read return, two cycles after the grant
  logic             drain_read [2];
  logic [BANK_W-1:0] drain_bank [2];
  logic [LANES-1:0]  lane_read [2];
  logic [BANK_W-1:0] lane_bank [2][LANES];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drain_read[0] <= 1'b0;
      drain_read[1] <= 1'b0;
      lane_read[0] <= '0;
      lane_read[1] <= '0;
    end else begin
      drain_read[0] <= dr_gnt;
      drain_read[1] <= drain_read[0];
      lane_read[0] <= lane_granted & ~head_we;
      lane_read[1] <= lane_read[0];
    end
  end

  always_ff @(posedge clk) begin
    drain_bank[0] <= dr_addr[BANK_W-1:0];
    drain_bank[1] <= drain_bank[0];
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[0][lane] <= head_addr[lane][BANK_W-1:0];
      lane_bank[1][lane] <= lane_bank[0][lane];
    end
  end

  assign dr_rvalid = drain_read[1];
  assign dr_rdata = bank_out[drain_bank[1]];
  assign ln_rvalid = lane_read[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    assign ln_rdata[lane*64 +: 64] = bank_out[lane_bank[1][lane]];
  end

endmodule
