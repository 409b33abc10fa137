// Lane tails of every job, bound into each rxsec_lane by tests/run_bench.sh and tests/lane_tail/sweep.sh

// Job counts of all lanes in the run
package rxsec_lane_tail_totals;
  int monitors = 0;
  int finished = 0;
  int issued = 0;
  int clean = 0;
  int key_writes = 0;
  int late_mic = 0;
  int reset_cut = 0;
  int no_start = 0;
  int gcmp = 0;
endpackage

module rxsec_lane_tail_monitor
  import rxsec_pkg::*;
#(
  parameter int TAIL_LIMIT = 23
) (
  input logic              clk,
  input logic              rst,
  input logic              issue_valid,
  input lane_job_t         issue_job,
  input logic [PTR_W-1:0]  wr_ptr,
  input logic              st_req,
  input logic              st_we,
  input logic [ADDR_W-1:0] st_addr,
  input logic              st_rvalid,
  input logic              done,
  input logic              key_we
);

  int limit = TAIL_LIMIT;
  bit job_lines = 1'b0;
  int expected = -1;

  // Without +tail_expect a run that issues CCMP-128 jobs must time at least one
  initial begin
    if ($value$plusargs("tail_limit=%d", limit))
      $display("%m: tail limit %0d cycles", limit);
    job_lines = $test$plusargs("tail_jobs");
    void'($value$plusargs("tail_expect=%d", expected));
    rxsec_lane_tail_totals::monitors++;
  end

  longint            cycle = 0;
  bit                active = 1'b0;
  bit                gcmp;
  int                body_bytes;
  logic [PTR_W-1:0]  payload_ptr;
  int                payload_words;
  logic [ADDR_W-1:0] last_block_addr;
  int                landed;
  longint            start_cycle;
  bit                requested;
  int                key_writes;
  bit                mic_staged;
  bit [1:0]          key_before = '0;

  int ccmp_jobs = 0;
  int ccmp_max = -1;
  int ccmp_min = -1;
  int key_jobs = 0;
  int key_max = -1;
  int late_jobs = 0;
  int late_max = -1;
  int gcmp_jobs = 0;
  int gcmp_max = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    key_before <= {key_before[0], key_we === 1'b1};
    if (rst !== 1'b0) begin
      if (active && !gcmp && payload_words > 0)
        rxsec_lane_tail_totals::reset_cut++;
      active <= 1'b0;
    end else if (issue_valid === 1'b1) begin
      if (!issue_job.gcmp && issue_job.body_bytes != 0)
        rxsec_lane_tail_totals::issued++;
      active <= 1'b1;
      gcmp <= issue_job.gcmp;
      body_bytes <= int'(issue_job.body_bytes);
      payload_ptr <= issue_job.payload_ptr;
      payload_words <= 2 * ((int'(issue_job.body_bytes) + 15) / 16);
      last_block_addr <= ADDR_W'(issue_job.payload_ptr) + ADDR_W'(2 * ((int'(issue_job.body_bytes) + 15) / 16) - 2);
      landed <= 0;
      start_cycle <= -1;
      requested <= 1'b0;
      key_writes <= 0;
      mic_staged <= 1'b0;
    end else if (active) begin
      // The lane times the read of the last block, so a key copy write from two cycles
      // before its first word's request on stalls the lane after the read is on its way.
      if (!requested && payload_words > 0 && st_req === 1'b1 && st_we === 1'b0 &&
          st_addr === last_block_addr) begin
        requested <= 1'b1;
        key_writes <= key_writes + int'(key_before[0]) + int'(key_before[1]) + int'(key_we === 1'b1);
      end else if (requested && key_we === 1'b1) begin
        key_writes <= key_writes + 1;
      end

      // Start: the bank's output register holds the last block's second word
      if (st_rvalid === 1'b1) begin
        landed <= landed + 1;
        if (landed + 1 == payload_words) begin
          start_cycle <= cycle;
          mic_staged <= PTR_W'(wr_ptr - payload_ptr) > PTR_W'(payload_words);
        end
      end

      // A write in the two cycles before done stalls the lane after its last round and
      // adds nothing, so the window ends three cycles before done
      if (done === 1'b1) begin
        active <= 1'b0;
        if (payload_words > 0 && start_cycle >= 0)
          judge(int'(cycle - start_cycle), key_writes - int'(key_before[0]) - int'(key_before[1]));
        else if (payload_words > 0 && !gcmp)
          rxsec_lane_tail_totals::no_start++;
      end
    end
  end

  // Jobs with key copy writes in the window are held to one cycle more per write. A MIC
  // that was not yet in staging at the start has no bound, since the stream decides it.
  function automatic void judge(input int tail, input int writes);
    string kind;
    string mic;
    kind = !mic_staged ? "late_mic" : writes > 0 ? "key_writes" : "clean";
    // Through a string, since a choice between literals is padded to the longer one
    mic = mic_staged ? "staged" : "late";
    if (job_lines)
      $display("TAIL %m %s bytes %0d tail %0d key_writes %0d mic %s class %s",
               gcmp ? "gcmp" : "ccmp", body_bytes, tail, writes, mic, kind);
    if (gcmp) begin
      gcmp_jobs++;
      rxsec_lane_tail_totals::gcmp++;
      if (tail > gcmp_max)
        gcmp_max = tail;
    end else if (kind == "late_mic") begin
      late_jobs++;
      rxsec_lane_tail_totals::late_mic++;
      if (tail > late_max)
        late_max = tail;
    end else if (kind == "key_writes") begin
      key_jobs++;
      rxsec_lane_tail_totals::key_writes++;
      if (tail > key_max)
        key_max = tail;
      if (tail > limit + writes) begin
        $display("%m: CCMP-128 tail of %0d cycles with %0d key copy writes, limit %0d", tail,
                 writes, limit + writes);
        $display("BENCH FAIL");
        $finish;
      end
    end else begin
      ccmp_jobs++;
      rxsec_lane_tail_totals::clean++;
      if (tail > ccmp_max)
        ccmp_max = tail;
      if (ccmp_min < 0 || tail < ccmp_min)
        ccmp_min = tail;
      if (tail > limit) begin
        $display("%m: CCMP-128 tail of %0d cycles without contention, limit %0d", tail, limit);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endfunction

  // The last monitor to finish reports the run's totals and fails a run that timed too few
  int timed;

  final begin
    $display("FIGURE lane_tail %m ccmp %0d..%0d (%0d jobs) key_writes %0d (%0d) late_mic %0d (%0d) gcmp %0d (%0d)",
             ccmp_min, ccmp_max, ccmp_jobs, key_max, key_jobs, late_max, late_jobs, gcmp_max, gcmp_jobs);
    rxsec_lane_tail_totals::finished++;
    if (rxsec_lane_tail_totals::finished == rxsec_lane_tail_totals::monitors) begin
      timed = rxsec_lane_tail_totals::clean + rxsec_lane_tail_totals::key_writes;
      $display("FIGURE lane_tail run ccmp issued %0d timed %0d clean %0d key_writes %0d late_mic %0d reset %0d no_start %0d open %0d gcmp %0d",
               rxsec_lane_tail_totals::issued, timed, rxsec_lane_tail_totals::clean,
               rxsec_lane_tail_totals::key_writes, rxsec_lane_tail_totals::late_mic,
               rxsec_lane_tail_totals::reset_cut, rxsec_lane_tail_totals::no_start,
               rxsec_lane_tail_totals::issued - timed - rxsec_lane_tail_totals::late_mic -
                 rxsec_lane_tail_totals::reset_cut - rxsec_lane_tail_totals::no_start,
               rxsec_lane_tail_totals::gcmp);
      if (expected >= 0 && timed < expected) begin
        $display("lane tail monitor: %0d CCMP-128 jobs timed, %0d expected", timed, expected);
        $display("BENCH FAIL");
      end else if (expected < 0 && timed == 0 && rxsec_lane_tail_totals::issued > 0) begin
        $display("lane tail monitor: none of %0d CCMP-128 jobs timed", rxsec_lane_tail_totals::issued);
        $display("BENCH FAIL");
      end
    end
  end

endmodule

// Sign-off's bench may not name modules inside the block, so its runs go without this
bind rxsec_lane rxsec_lane_tail_monitor u_tail_monitor (
  .clk         (clk),
  .rst         (rst),
  .issue_valid (issue_valid),
  .issue_job   (issue_job),
  .wr_ptr      (wr_ptr),
  .st_req      (st_req),
  .st_we       (st_we),
  .st_addr     (st_addr),
  .st_rvalid   (st_rvalid),
  .done        (done),
  .key_we      (key_we)
);
