// Front-end unit bench: scanner, parser and staging against the cases that
// gen_frontend_cases.py writes. The bench plays lanes that read back their
// payload behind wr_ptr and a drain that checks every MPDU's table entry and
// staging words in arrival order. The bench drives on the falling edge and
// samples a quarter cycle later, so both simulators see the same order.
`timescale 1ns/1ps
module tb_frontend;
  import rxsec_pkg::*;

  localparam int LANES = 4;
  localparam int MAX_MPDUS = 256;
  localparam int MAX_WORDS = 16384;
  localparam int FIELDS = 25;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic [63:0] rx_tdata;
  logic [7:0]  rx_tkeep;
  logic [3:0]  rx_tuser;
  logic        rx_tlast;
  logic        rx_tvalid;
  logic        rx_tready;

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

  logic [KEYMAP_W-1:0]   keymap;
  logic [CONTEXTS-1:0]   ctx_valid;
  logic [CONTEXTS-1:0]   ctx_gcmp;
  // No context is marked, so the parser builds the AAD and nonce from the received
  // addresses, as the cases expect
  logic [CONTEXTS-1:0]   ctx_mld = '0;
  logic [47:0]           mld_own = '0;
  logic [47:0]           mld_ap = '0;
  logic [CONTEXTS-1:0]   hold_ctx;
  logic                  ctx_inc_valid;
  logic [3:0]            ctx_inc_id;
  logic                  ing_we;
  logic [ADDR_W-1:0]     ing_addr;
  logic [63:0]           ing_wdata;
  logic [PTR_W-1:0]      wr_ptr;
  logic [PTR_W-1:0]      free_ptr;
  logic [LANES-1:0]      issue_valid;
  lane_job_t             issue_job;
  logic [LANES-1:0]      lane_busy;
  logic [TAGS-1:0]       info_valid;
  logic [TAGS-1:0]       info_end;
  logic [TAGS-1:0]       info_fcs_error;
  logic [TAGS-1:0]       info_aborted;
  mpdu_info_t [TAGS-1:0] info;
  logic                  tag_free;
  logic [15:0]           arrival_next;

  logic [LANES-1:0]        ln_req;
  logic [LANES-1:0]        ln_we;
  logic [LANES*ADDR_W-1:0] ln_addr;
  logic [LANES*64-1:0]     ln_wdata;
  logic [LANES-1:0]        ln_gnt;
  logic [LANES-1:0]        ln_rvalid;
  logic [LANES*64-1:0]     ln_rdata;
  logic                    dr_req;
  logic [ADDR_W-1:0]       dr_addr;
  logic                    dr_gnt;
  logic                    dr_rvalid;
  logic [63:0]             dr_rdata;

  rxsec_delimiter_scanner u_scanner (.*);

  rxsec_header_parser #(.LANES(LANES)) u_parser (.*);

  rxsec_staging #(.LANES(LANES)) u_staging (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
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

  // Expected results
  logic [63:0]  exp_field [MAX_MPDUS][FIELDS];
  logic         exp_has_job [MAX_MPDUS];
  logic [103:0] exp_nonce [MAX_MPDUS];
  logic [239:0] exp_aad [MAX_MPDUS];
  logic [7:0]   exp_aad_bytes [MAX_MPDUS];
  logic [15:0]  exp_body [MAX_MPDUS];
  logic [3:0]   exp_job_gcmp [MAX_MPDUS];
  logic [3:0]   exp_job_ctx [MAX_MPDUS];
  int           exp_first_word [MAX_MPDUS];
  logic [63:0]  exp_word [MAX_WORDS];
  int           mpdu_count;
  logic [15:0]  hold_mask;
  int           hold_cycles;
  int           min_rate;
  int           errors = 0;
  string        case_name;
  string        case_dir;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
    if (errors >= 50) $fatal(1, "FAIL %s: stopped after %0d errors", case_name, errors);
  endtask

  initial begin
    int    file;
    int    count;
    string kind;
    int    mpdu;
    int    words;
    string line;
    logic [63:0] value;
    if (!$value$plusargs("case=%s", case_name)) case_name = "mixed";
    if (!$value$plusargs("dir=%s", case_dir)) case_dir = "tests/cases/frontend";
    file = $fopen({case_dir, "/", case_name, ".exp"}, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s/%s.exp", case_dir, case_name);
      $fatal(1);
    end
    void'($fgets(line, file));
    if (line.substr(0, 0) != "#") begin
      $display("FAIL %s.exp does not start with its generator line", case_name);
      $fatal(1);
    end
    count = $fscanf(file, "C %h %h %h %h %h %h %d\n", keymap, ctx_valid, ctx_gcmp, hold_mask, hold_cycles,
                    mpdu_count, min_rate);
    if (count != 7) begin
      $display("FAIL bad settings line");
      $fatal(1);
    end
    mpdu = -1;
    words = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1) break;
      if (kind == "M") begin
        mpdu++;
        exp_first_word[mpdu] = words;
        for (int f = 0; f < FIELDS; f++) begin
          count = $fscanf(file, "%h", value);
          exp_field[mpdu][f] = value;
        end
        count = $fscanf(file, "%h\n", value);
        exp_has_job[mpdu] = value[0];
      end else if (kind == "J") begin
        count = $fscanf(file, "%h %h %h %h %h %h\n", exp_nonce[mpdu], exp_aad[mpdu], exp_aad_bytes[mpdu],
                        exp_body[mpdu], exp_job_gcmp[mpdu], exp_job_ctx[mpdu]);
        if (count != 6) fail("bad job line");
      end else if (kind == "W") begin
        count = $fscanf(file, "%h\n", exp_word[words]);
        words++;
      end else begin
        fail({"unknown record ", kind});
        $fatal(1);
      end
    end
    $fclose(file);
    if (mpdu + 1 != mpdu_count) fail("MPDU count in settings does not match the records");
  end

  // Reset and hold. A timed hold (H record) covers the cycles from timed_start to
  // timed_end, counted from a receive beat's handshake.
  int          cycle = 0;
  logic [15:0] timed_mask = '0;
  int          timed_start = 0;
  int          timed_end = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) rst <= 1'b0;
    hold_ctx <= ((cycle < hold_cycles) ? hold_mask : 16'h0)
                | ((cycle + 1 >= timed_start && cycle + 1 < timed_end) ? timed_mask : 16'h0);
    if (ctx_inc_valid && hold_ctx[ctx_inc_id] && (cycle < hold_cycles)) begin
      fail($sformatf("context %0d allocated while held", ctx_inc_id));
    end
    if (rst && rx_tready) fail("rx_tready high in reset");
  end

  // Key state at each allocation. An entry is written in its allocation cycle and seen
  // valid from the next, so the hold of the cycle before a tag turns valid is the one
  // the parser met. The holds one cycle earlier and later tell which edge of a timed
  // hold lay next to the allocation.
  logic [TAGS-1:0] valid_before = '0;
  logic [15:0]     hold_at = '0;
  logic [15:0]     hold_before = '0;
  logic [15:0]     allocation_hold [MAX_MPDUS];
  logic [15:0]     allocation_hold_before [MAX_MPDUS];
  logic [15:0]     allocation_hold_after [MAX_MPDUS];

  always @(posedge clk) begin
    valid_before <= info_valid;
    hold_at <= hold_ctx;
    hold_before <= hold_at;
    for (int t = 0; t < TAGS; t++) begin
      if (info_valid[t] && !valid_before[t] && int'(info[t].arrival) < MAX_MPDUS) begin
        allocation_hold[info[t].arrival] <= hold_at;
        allocation_hold_before[info[t].arrival] <= hold_before;
        allocation_hold_after[info[t].arrival] <= hold_ctx;
      end
    end
  end

  // Receive stream
  logic stimulus_done = 1'b0;
  int   beats_sent = 0;
  int   timed_holds = 0;
  int   busy_cycles = 0;
  logic in_packet = 1'b0;
  int   random_gaps = 0;

  initial begin
    int          file;
    int          count;
    string       kind;
    logic [63:0] data;
    logic [7:0]  keep;
    logic [3:0]  user;
    logic        last;
    int          idle;
    string       header;
    logic [15:0] pending_mask;
    int          pending_offset;
    int          pending_cycles;
    logic        pending = 1'b0;
    if (!$value$plusargs("gaps=%d", random_gaps)) random_gaps = 0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tuser = '0;
    rx_tlast = 1'b0;
    wait (rst == 1'b0);
    repeat (2) @(negedge clk);
    file = $fopen({case_dir, "/", case_name, ".stim"}, "r");
    if (file == 0) begin
      $display("FAIL cannot open stimulus");
      $fatal(1);
    end
    void'($fgets(header, file));
    if (header.substr(0, 0) != "#") begin
      fail("stimulus does not start with its generator line");
    end
    forever begin
      count = $fscanf(file, "%s", kind);
      if (count != 1) begin
        fail("stimulus ends without E");
        break;
      end
      if (kind == "E") break;
      if (kind == "I") begin
        count = $fscanf(file, "%h\n", idle);
        repeat (idle) @(negedge clk);
      end else if (kind == "H") begin
        count = $fscanf(file, "%h %h %h\n", pending_mask, pending_offset, pending_cycles);
        if (count != 3) fail("bad hold record");
        pending = 1'b1;
      end else if (kind == "B") begin
        count = $fscanf(file, "%h %h %h %h\n", data, keep, user, last);
        if (count != 4) fail("bad beat record");
        if (random_gaps != 0 && ($urandom % 100) < random_gaps) begin
          rx_tvalid = 1'b0;
          @(negedge clk);
        end
        rx_tvalid = 1'b1;
        rx_tdata = data;
        rx_tkeep = keep;
        rx_tuser = user;
        rx_tlast = last;
        #0.25;
        while (!rx_tready) begin
          @(negedge clk);
          #0.25;
        end
        // The beat is taken at the next edge, which starts cycle + 1
        if (pending) begin
          timed_mask = pending_mask;
          timed_start = cycle + 1 + pending_offset;
          timed_end = timed_start + pending_cycles;
          timed_holds++;
          pending = 1'b0;
        end
        beats_sent++;
        @(negedge clk);
        rx_tvalid = 1'b0;
      end else begin
        fail({"unknown stimulus record ", kind});
        break;
      end
    end
    rx_tvalid = 1'b0;
    stimulus_done = 1'b1;
  end

  // Throughput: cycles with a beat offered inside a packet, against beats taken
  int offered = 0;
  int taken = 0;

  always @(posedge clk) begin
    if (rx_tvalid) begin
      offered <= offered + 1;
      if (rx_tready) taken <= taken + 1;
    end
  end

  // Lanes: take a job, read the payload back once it lies before wr_ptr. A lane keeps
  // up to two requests in flight, as the crypto lane does.
  logic [TAGS-1:0] lane_finished;
  int              jobs_seen = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    int   waiting_index [$];
    int   waiting_mpdu [$];
    logic read_due = 1'b0;
    int   due_index;
    int   due_mpdu;

    // Grants answer requests in order, and read data follows each grant by one cycle
    always @(negedge clk) begin
      #0.25;
      if (!rst) begin
        if (ln_rvalid[lane] !== read_due) begin
          fail($sformatf("lane %0d rvalid %b, expected %b", lane, ln_rvalid[lane], read_due));
        end else if (read_due && ln_rdata[lane*64 +: 64] !== exp_word[due_index]) begin
          fail($sformatf("lane %0d MPDU %0d word %0d read %h expected %h", lane, due_mpdu,
                         due_index - exp_first_word[due_mpdu], ln_rdata[lane*64 +: 64], exp_word[due_index]));
        end
        read_due = 1'b0;
        if (ln_gnt[lane] === 1'b1) begin
          if (waiting_index.size() == 0) begin
            fail($sformatf("lane %0d grant with nothing requested", lane));
          end else begin
            read_due = 1'b1;
            due_index = waiting_index.pop_front();
            due_mpdu = waiting_mpdu.pop_front();
          end
        end else if (ln_gnt[lane] !== 1'b0) begin
          fail($sformatf("lane %0d grant unknown", lane));
        end
      end
    end

    initial begin
      int               mpdu;
      int               first;
      int               count;
      logic [PTR_W-1:0] base;
      logic [PTR_W-1:0] address;
      logic [TAG_W-1:0] tag;
      lane_busy[lane] = 1'b0;
      ln_req[lane] = 1'b0;
      ln_we[lane] = 1'b0;
      ln_addr[lane*ADDR_W +: ADDR_W] = '0;
      ln_wdata[lane*64 +: 64] = '0;
      forever begin
        @(negedge clk);
        #0.25;
        if (issue_valid[lane]) begin
          tag = issue_job.tag;
          mpdu = int'(info[tag].arrival);
          jobs_seen++;
          if (!info_valid[tag]) fail("job for a tag without an entry");
          if (!exp_has_job[mpdu]) fail($sformatf("MPDU %0d issued but not expected to decrypt", mpdu));
          if (issue_job.nonce !== exp_nonce[mpdu]) fail($sformatf("MPDU %0d nonce %h expected %h", mpdu, issue_job.nonce, exp_nonce[mpdu]));
          if (issue_job.aad !== exp_aad[mpdu]) fail($sformatf("MPDU %0d aad %h expected %h", mpdu, issue_job.aad, exp_aad[mpdu]));
          if (issue_job.aad_bytes !== exp_aad_bytes[mpdu][4:0]) fail($sformatf("MPDU %0d aad_bytes", mpdu));
          if (issue_job.body_bytes !== exp_body[mpdu][13:0]) fail($sformatf("MPDU %0d job body", mpdu));
          if (issue_job.gcmp !== exp_job_gcmp[mpdu][0]) fail($sformatf("MPDU %0d job cipher", mpdu));
          if (issue_job.ctx !== exp_job_ctx[mpdu]) fail($sformatf("MPDU %0d job context", mpdu));
          if (issue_job.payload_ptr !== info[tag].payload_ptr) fail($sformatf("MPDU %0d job payload_ptr", mpdu));
          base = issue_job.payload_ptr;
          first = exp_first_word[mpdu] + int'(exp_field[mpdu][10]);
          count = int'(exp_field[mpdu][9]) - int'(exp_field[mpdu][10]);
          @(negedge clk);
          lane_busy[lane] = 1'b1;

          // One request a cycle at most, sent for one cycle, and never more than two
          // without their grants, counting the grant of this cycle
          for (int k = 0; k < count; k++) begin
            address = base + PTR_W'(k);
            ln_req[lane] = 1'b0;
            while (PTR_W'(address - base) >= PTR_W'(wr_ptr - base) ||
                   waiting_index.size() - int'(ln_gnt[lane] === 1'b1) >= 2) begin
              @(negedge clk);
            end
            ln_req[lane] = 1'b1;
            ln_addr[lane*ADDR_W +: ADDR_W] = address[ADDR_W-1:0];
            waiting_index.push_back(first + k);
            waiting_mpdu.push_back(mpdu);
            @(negedge clk);
          end
          ln_req[lane] = 1'b0;
          while (waiting_index.size() != 0 || read_due) @(negedge clk);
          repeat ($urandom % 20) @(negedge clk);
          lane_finished[tag] = 1'b1;
          lane_busy[lane] = 1'b0;
        end
      end
    end
  end

  // An unprotected frame keeps the candidate flag only if its context was not held in
  // its allocation cycle. Each edge of a timed hold next to an allocation is counted.
  int hold_starts_at = 0;
  int hold_starts_after = 0;
  int hold_ends_at = 0;
  int hold_ends_before = 0;

  function automatic logic [63:0] expected_candidate(int mpdu);
    logic [3:0] ctx;
    logic       held_before;
    logic       held_at;
    logic       held_after;
    if (exp_field[mpdu][23] != 0 || exp_field[mpdu][20] == 0) return exp_field[mpdu][20];
    ctx = exp_field[mpdu][15][3:0];
    held_before = allocation_hold_before[mpdu][ctx];
    held_at = allocation_hold[mpdu][ctx];
    held_after = allocation_hold_after[mpdu][ctx];
    hold_starts_at += int'(!held_before && held_at);
    hold_starts_after += int'(!held_at && held_after);
    hold_ends_at += int'(held_at && !held_after);
    hold_ends_before += int'(held_before && !held_at);
    return held_at ? 64'd0 : 64'd1;
  endfunction

  // Drain: check each MPDU in arrival order, then free it
  int drained = 0;

  initial begin
    logic [TAG_W-1:0] tag;
    mpdu_info_t       entry;
    logic [63:0]      got [FIELDS];
    int               first;
    int               words;
    int               requested;
    int               received;
    dr_req = 1'b0;
    dr_addr = '0;
    tag_free = 1'b0;
    free_ptr = '0;
    lane_finished = '0;
    tag = '0;
    wait (rst == 1'b0);
    forever begin
      @(negedge clk);
      tag_free = 1'b0;
      #0.25;
      if (info_valid[tag] && info_end[tag] && (!info[tag].decrypt || lane_finished[tag])) begin
        entry = info[tag];
        if (drained >= mpdu_count) begin
          fail("more MPDUs than expected");
          $finish;
        end
        got[0] = entry.length_error;
        got[1] = entry.no_key;
        got[2] = entry.unsupported;
        got[3] = entry.decrypt;
        got[4] = entry.gcmp;
        got[5] = info_fcs_error[tag];
        got[6] = info_aborted[tag];
        got[7] = entry.hdr_bytes;
        got[8] = entry.body_bytes;
        got[9] = 64'(PTR_W'(entry.end_ptr - entry.base_ptr));
        got[10] = 64'(PTR_W'(entry.payload_ptr - entry.base_ptr));
        got[11] = entry.pn;
        got[12] = entry.sn;
        got[13] = entry.fragment;
        got[14] = entry.tid;
        got[15] = entry.ctx;
        got[16] = entry.link;
        got[17] = entry.group;
        got[18] = entry.key_id;
        got[19] = entry.replay_class;
        got[20] = entry.session_candidate;
        got[21] = entry.retry;
        got[22] = entry.more_frag;
        got[23] = entry.protected_frame;
        got[24] = entry.frame_type;
        for (int f = 0; f < FIELDS; f++) begin
          logic [63:0] want;
          want = exp_field[drained][f];
          if (f == 20) want = expected_candidate(drained);
          if (got[f] !== want) begin
            fail($sformatf("MPDU %0d field %0d is %h expected %h", drained, f, got[f], want));
          end
        end
        if (entry.arrival !== 16'(drained)) fail($sformatf("MPDU %0d arrival %0d", drained, entry.arrival));
        if (entry.base_ptr !== free_ptr) fail($sformatf("MPDU %0d base %h after free %h", drained, entry.base_ptr, free_ptr));
        if (entry.base_ptr[0] !== 1'b0) fail("base not on a 16-byte boundary");
        first = exp_first_word[drained];
        words = int'(PTR_W'(entry.end_ptr - entry.base_ptr));
        requested = 0;
        received = 0;
        while (received < words) begin
          @(negedge clk);
          if (requested < words) begin
            dr_req = 1'b1;
            dr_addr = ADDR_W'(entry.base_ptr + PTR_W'(requested));
          end else begin
            dr_req = 1'b0;
          end
          #0.25;
          if (dr_req && dr_gnt) requested++;
          if (dr_rvalid) begin
            if (dr_rdata !== exp_word[first + received]) begin
              fail($sformatf("MPDU %0d staging word %0d is %h expected %h", drained, received, dr_rdata,
                             exp_word[first + received]));
            end
            received++;
          end
        end
        @(negedge clk);
        dr_req = 1'b0;
        free_ptr = entry.end_ptr;
        tag_free = 1'b1;
        lane_finished[tag] = 1'b0;
        tag = tag + TAG_W'(1);
        drained++;
      end
    end
  end

  // Finish
  initial begin
    int watchdog;
    wait (stimulus_done);
    watchdog = 0;
    while (drained < mpdu_count && watchdog < 200000) begin
      @(posedge clk);
      watchdog++;
    end
    repeat (50) @(posedge clk);
    if (drained != mpdu_count) fail($sformatf("drained %0d of %0d MPDUs", drained, mpdu_count));
    if (info_valid != '0) fail("table entries left after the last MPDU");
    if (timed_holds != 0) begin
      $display("HOLDS %0d timed: next to an allocation, %0d started in its cycle, %0d in the next, %0d ended in it, %0d in the one before",
               timed_holds, hold_starts_at, hold_starts_after, hold_ends_at, hold_ends_before);
      if (hold_starts_at == 0 || hold_starts_after == 0 || hold_ends_at == 0 || hold_ends_before == 0) begin
        fail("the timed holds missed an edge next to an allocation");
      end
    end
    if (min_rate != 0) begin
      $display("RATE %0d beats in %0d offered cycles (%0d per mille)", taken, offered, taken * 1000 / offered);
      if (taken * 1000 < min_rate * offered) fail("receive stream below the expected rate");
    end
    if (errors == 0) begin
      $display("PASS %s: %0d MPDUs, %0d jobs", case_name, drained, jobs_seen);
    end else begin
      $fatal(1, "FAIL %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
