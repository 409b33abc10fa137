// Cycle trace of one lane job and its staging port, bound into rxsec by tests/lane_tail/sweep.sh
module rxsec_tail_trace
  import rxsec_pkg::*;
#(
  parameter int LANES = 2
) (
  input logic clk
);

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_trace
    int  wanted = 0;
    int  wanted_lane = 0;
    int  jobs = 0;
    bit  tracing = 1'b0;
    longint first_cycle;

    // The Nth job (from 1) of one lane, from issue to done
    initial begin
      if (!$value$plusargs("tail_trace=%d", wanted))
        wanted = 0;
      if (!$value$plusargs("tail_trace_lane=%d", wanted_lane))
        wanted_lane = 0;
    end

    // Staging side of this lane: queue, bank access, and who held the head's bank
    logic             queued_any;
    logic [ADDR_W-1:0] head_addr;
    logic             granted;
    logic             head_we;
    logic             rvalid;
    logic             macro_out;
    logic             gnt;
    logic             ingress_we;
    logic [ADDR_W-1:0] ingress_addr;
    logic             drain_req;
    logic [ADDR_W-1:0] drain_addr;

    assign queued_any = rxsec.u_staging.head_valid[lane];
    assign head_addr = rxsec.u_staging.head_addr[lane];
    assign head_we = rxsec.u_staging.head_we[lane];
    assign granted = rxsec.u_staging.lane_granted[lane];
    assign gnt = rxsec.u_staging.ln_gnt[lane];
    assign rvalid = rxsec.u_staging.ln_rvalid[lane];
    assign macro_out = rxsec.u_staging.lane_read[0][lane];
    assign ingress_we = rxsec.u_staging.ing_we;
    assign ingress_addr = rxsec.u_staging.ing_addr;
    assign drain_req = rxsec.u_staging.dr_req;
    assign drain_addr = rxsec.u_staging.dr_addr;

    function automatic string blocker();
      if (!queued_any || granted)
        return "-";
      if (ingress_we && ingress_addr[BANK_W-1:0] == head_addr[BANK_W-1:0])
        return "ingress";
      if (drain_req && drain_addr[BANK_W-1:0] == head_addr[BANK_W-1:0])
        return "drain";
      return "lane";
    endfunction

    always @(posedge clk) begin
      if (wanted_lane == lane && wanted > 0) begin
        if (rxsec.g_lane[lane].u_lane.issue_valid === 1'b1) begin
          jobs++;
          if (jobs == wanted) begin
            tracing = 1'b1;
            first_cycle = cycle;
            $display("TRACE lane %0d job %0d: %s, %0d payload bytes, payload_ptr %h, issue at cycle %0d",
                     lane, jobs, rxsec.g_lane[lane].u_lane.issue_job.gcmp ? "GCMP-256" : "CCMP-128",
                     rxsec.g_lane[lane].u_lane.issue_job.body_bytes,
                     rxsec.g_lane[lane].u_lane.issue_job.payload_ptr, cycle);
            $display("TRACE %6s %3s %4s %5s %4s %7s %3s %5s %6s %4s %4s %4s %5s %3s %4s %6s %4s %4s %4s %6s %4s %3s %4s %3s",
                     "cycle", "req", "addr", "queue", "bank", "by", "gnt", "macro", "rvalid", "dest",
                     "step", "slot", "round", "fin", "load", "finish", "exec", "eld", "emac",
                     "parked", "done", "kwe", "text", "mic");
          end
        end
        if (tracing) begin
          $display("TRACE %6d %3d %4h %5d %4d %7s %3d %5d %6d %4d %4d %4d %5d %3s %4d %6d %4d %4d %4d %6d %4d %3d %4d %3d",
                   cycle - first_cycle,
                   rxsec.g_lane[lane].u_lane.st_req,
                   rxsec.g_lane[lane].u_lane.st_addr - ADDR_W'(rxsec.g_lane[lane].u_lane.payload_ptr),
                   queued_any, granted, blocker(), gnt, macro_out, rvalid,
                   rxsec.g_lane[lane].u_lane.landing_dest,
                   rxsec.g_lane[lane].u_lane.step_issue,
                   rxsec.g_lane[lane].u_lane.slot,
                   rxsec.g_lane[lane].u_lane.step_round,
                   rxsec.g_lane[lane].u_lane.step_final ? "f" : "-",
                   rxsec.g_lane[lane].u_lane.load_kind,
                   rxsec.g_lane[lane].u_lane.finish_kind,
                   rxsec.g_lane[lane].u_lane.execute,
                   rxsec.g_lane[lane].u_lane.e_load,
                   rxsec.g_lane[lane].u_lane.e_done_ccmp,
                   rxsec.g_lane[lane].u_lane.mac_parked,
                   rxsec.g_lane[lane].u_lane.done,
                   rxsec.g_lane[lane].u_lane.key_we,
                   rxsec.g_lane[lane].u_lane.text_state,
                   rxsec.g_lane[lane].u_lane.mic_left);
          if (rxsec.g_lane[lane].u_lane.done === 1'b1)
            tracing = 1'b0;
        end
      end
    end
  end

endmodule

bind rxsec rxsec_tail_trace #(.LANES(LANES)) u_tail_trace (.clk(clk));
