// Lane-level bench: CCMP-128 jobs through one rxsec_lane and the tail to its verdict
module rxsec_lane_tail_tb;
  import rxsec_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAIL_LIMIT = 25;
  localparam int TAIL_CYCLES = 23;
  localparam int JOB_LIMIT = 40000;
  localparam real SKEW_NS = 0.1;

  logic              clk;
  logic              rst;
  logic              issue_valid;
  lane_job_t         issue_job;
  logic [PTR_W-1:0]  wr_ptr;
  logic              st_req;
  logic              st_we;
  logic [ADDR_W-1:0] st_addr;
  logic [63:0]       st_wdata;
  logic              st_gnt;
  logic              st_rvalid;
  logic [63:0]       st_rdata;
  logic              busy;
  logic [TAG_W-1:0]  tag;
  logic [PTR_W-1:0]  wb_ptr;
  logic              done;
  logic [TAG_W-1:0]  done_tag;
  logic              done_mic_ok;
  logic              key_we;
  logic [7:0]        key_addr;
  logic [127:0]      key_wdata;

  rxsec_lane dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .issue_valid (issue_valid),
    .issue_job   (issue_job),
    .wr_ptr      (wr_ptr),
    .st_req      (st_req),
    .st_we       (st_we),
    .st_addr     (st_addr),
    .st_wdata    (st_wdata),
    .st_gnt      (st_gnt),
    .st_rvalid   (st_rvalid),
    .st_rdata    (st_rdata),
    .busy        (busy),
    .tag         (tag),
    .wb_ptr      (wb_ptr),
    .done        (done),
    .done_tag    (done_tag),
    .done_mic_ok (done_mic_ok),
    .key_we      (key_we),
    .key_addr    (key_addr),
    .key_wdata   (key_wdata)
  );

  // Staging stand-in: every request lands in the lane's queue register and is granted
  // there at once, the grant returns from a register in the next cycle, and reads return
  // in the cycle after that from the bank output register, as the staging buffer does
  // without contention.
  logic [63:0]       staging [2048];
  logic              queue_req;
  logic              queue_we;
  logic [ADDR_W-1:0] queue_addr;
  logic [63:0]       queue_wdata;
  logic              read_stage_valid;
  logic [ADDR_W-1:0] read_stage_addr;
  logic [63:0]       read_stage_data;
  logic [ADDR_W-1:0] output_addr;
  longint            cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    queue_req <= st_req;
    queue_we <= st_we;
    queue_addr <= st_addr;
    queue_wdata <= st_wdata;
    st_gnt <= queue_req;
    read_stage_valid <= queue_req && !queue_we;
    read_stage_addr <= queue_addr;
    read_stage_data <= staging[queue_addr];
    st_rvalid <= read_stage_valid;
    st_rdata <= read_stage_data;
    output_addr <= read_stage_addr;
    if (queue_req && queue_we)
      staging[queue_addr] <= queue_wdata;
  end

  initial begin
    clk = 1'b0;
    forever #(0.7407 / 2.0) clk = ~clk;
  end

  // The simulation ends at the end of the time step, so only the first failure is reported
  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [239:0] hex_field(input string line, input int start, input int length);
    logic [239:0] value;
    byte c;
    value = '0;
    for (int i = start; i < start + length; i++) begin
      c = line[i];
      value = value << 4;
      if (c >= "0" && c <= "9")
        value[3:0] = 4'(c - "0");
      else if (c >= "a" && c <= "f")
        value[3:0] = 4'(c - "a" + 10);
      else
        fail($sformatf("bad hex digit in '%s'", line));
    end
    return value;
  endfunction

  // Inputs change a little after the clock edge, never on it
  task automatic step();
    @(posedge clk);
    #(SKEW_NS);
  endtask

  // One job: issue, follow the reads, wait for the verdict, check the write-back. A W
  // record arms one key copy write for the next job, at an offset from the cycle in which
  // the last job without a write sent the read of its last block's first word. A B record
  // arms a burst of consecutive writes, the last at an offset from the start of that job.
  int worst_tail;
  int write_count = 0;
  bit write_burst;
  int write_offset;
  longint reference_request = -1;
  longint reference_start;
  int reference_tail;
  int window_first = 99;
  int window_last = -99;
  int burst_jobs = 0;
  int burst_tail_min = 99;
  int burst_tail_max = -1;
  int burst_window_max = -1;

  // Key copy writes count against the tail from write_lead cycles before the request of
  // the last block's first word to window_end cycles before done. Both can be moved for
  // the script's negative runs.
  int write_lead;
  int window_end;

  initial begin
    if (!$value$plusargs("key_write_lead=%d", write_lead))
      write_lead = 2;
    if (!$value$plusargs("key_window_end=%d", window_end))
      window_end = 3;
  end

  task automatic run_job(input string line, ref logic [ADDR_W-1:0] check_addr[$], ref logic [63:0] check_data[$]);
    lane_job_t job;
    logic mic_expected;
    logic [ADDR_W-1:0] last_word;
    int blocks;
    longint last_read_cycle;
    longint issue_cycle;
    longint request_cycle;
    longint done_cycle;
    longint write_first;
    longint write_last;
    longint driven[$];
    int writes;
    int in_window;
    int waited;
    int tail;
    string verdict;

    job = '0;
    job.tag = TAG_W'(hex_field(line, 2, 1));
    job.payload_ptr = PTR_W'(hex_field(line, 4, 3));
    job.body_bytes = 14'(hex_field(line, 8, 4));
    job.ctx = 4'(hex_field(line, 13, 1));
    job.nonce = 104'(hex_field(line, 15, 26));
    job.aad = 240'(hex_field(line, 42, 60));
    job.aad_bytes = 5'(hex_field(line, 103, 2));
    job.gcmp = 1'b0;
    mic_expected = hex_field(line, 106, 1) != 0;
    blocks = (int'(job.body_bytes) + 15) / 16;
    last_word = ADDR_W'(job.payload_ptr + PTR_W'(2 * blocks - 1));
    wr_ptr = job.payload_ptr + PTR_W'(2 * blocks + 2);

    step();
    issue_job = job;
    issue_valid = 1'b1;
    @(posedge clk);
    issue_cycle = cycle;
    #(SKEW_NS);
    issue_valid = 1'b0;
    last_read_cycle = -1;
    request_cycle = -1;
    writes = write_count;
    write_count = 0;
    if (writes > 0 && reference_request < 0)
      fail("key write record before any job without a key write");
    if (write_burst)
      write_last = issue_cycle + reference_start + longint'(write_offset);
    else
      write_last = issue_cycle + reference_request + longint'(write_offset);
    write_first = write_last - longint'(writes) + 1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (cycle == issue_cycle + 1 && busy !== 1'b1)
        fail("busy not raised in the cycle after issue_valid");
      if (st_req && !st_we && st_addr == last_word - ADDR_W'(1) && request_cycle < 0)
        request_cycle = cycle;
      if (st_rvalid && output_addr == last_word)
        last_read_cycle = cycle;
      // Kept here because a write still driven at done is released after a skew, by
      // which time the cycle count has moved on
      if (done === 1'b1) begin
        done_cycle = cycle;
        break;
      end
      waited++;
      if (waited > JOB_LIMIT)
        fail($sformatf("watchdog: no done for tag %0d", job.tag));
      // Row 0 belongs to context 0, which no job uses
      if (writes > 0 && cycle + 1 >= write_first && cycle + 1 <= write_last) begin
        driven.push_back(cycle + 1);
        #(SKEW_NS);
        key_we = 1'b1;
        key_addr = 8'h00;
        key_wdata = '0;
      end else if (key_we) begin
        #(SKEW_NS);
        key_we = 1'b0;
      end
    end
    if (key_we) begin
      #(SKEW_NS);
      key_we = 1'b0;
    end
    if (busy !== 1'b0)
      fail("busy still high with done");
    if (done_tag !== job.tag)
      fail($sformatf("done_tag %0d, expected %0d", done_tag, job.tag));
    if (done_mic_ok !== mic_expected)
      fail($sformatf("tag %0d: done_mic_ok %b, expected %b", job.tag, done_mic_ok, mic_expected));
    if (last_read_cycle < 0)
      fail($sformatf("tag %0d: the last payload block was never read", job.tag));
    if (request_cycle < 0)
      fail($sformatf("tag %0d: the last payload block's first word was never requested", job.tag));
    tail = int'(done_cycle - last_read_cycle);
    verdict = mic_expected ? "good" : "bad";
    in_window = 0;
    foreach (driven[i])
      if (driven[i] >= request_cycle - longint'(write_lead) && driven[i] <= done_cycle - longint'(window_end))
        in_window++;
    if (writes == 0) begin
      $display("tag %0d: %0d payload bytes, %0d cycles from issue, tail %0d cycles, MIC %s",
               job.tag, job.body_bytes, done_cycle - issue_cycle, tail, verdict);
      reference_request = request_cycle - issue_cycle;
      reference_start = last_read_cycle - issue_cycle;
      reference_tail = tail;
      if (tail > worst_tail)
        worst_tail = tail;
    end else begin
      if (!write_burst) begin
        $display("tag %0d: %0d payload bytes, key copy write at %0d cycles from the request, tail %0d cycles, MIC %s",
                 job.tag, job.body_bytes, write_offset, tail, verdict);
        if (tail == reference_tail + 1) begin
          if (write_offset < window_first)
            window_first = write_offset;
          if (write_offset > window_last)
            window_last = write_offset;
        end
      end else begin
        $display("tag %0d: burst of %0d key copy writes ending at %0d from the reference start, %0d..%0d from the start, request at %0d, %0d in the window, tail %0d cycles, MIC %s",
                 job.tag, writes, write_offset, write_first - last_read_cycle, write_last - last_read_cycle,
                 request_cycle - last_read_cycle, in_window, tail, verdict);
        burst_jobs++;
        if (tail < burst_tail_min)
          burst_tail_min = tail;
        if (tail > burst_tail_max)
          burst_tail_max = tail;
        if (in_window > burst_window_max)
          burst_window_max = in_window;
      end
      // Exactly one cycle for each write in the window, none for the others
      if (tail > TAIL_CYCLES + in_window)
        fail($sformatf("tag %0d: tail of %0d cycles with %0d key copy writes in the window, above %0d",
                       job.tag, tail, in_window, TAIL_CYCLES + in_window));
      if (tail < TAIL_CYCLES + in_window)
        fail($sformatf("tag %0d: tail of %0d cycles with %0d key copy writes in the window, one of them added nothing",
                       job.tag, tail, in_window));
    end

    // Plaintext in place, padding bytes of a partial last block as zero
    repeat (4) step();
    foreach (check_addr[i])
      if (staging[check_addr[i]] !== check_data[i])
        fail($sformatf("tag %0d: staging word %h holds %h, expected plaintext %h",
                       job.tag, check_addr[i], staging[check_addr[i]], check_data[i]));
    if (wb_ptr !== job.payload_ptr + PTR_W'(2 * blocks))
      fail($sformatf("tag %0d: wb_ptr %h at the end, expected %h", job.tag, wb_ptr,
                     job.payload_ptr + PTR_W'(2 * blocks)));
    check_addr.delete();
    check_data.delete();
  endtask

  initial begin
    int fd;
    int jobs;
    string line;
    logic [ADDR_W-1:0] check_addr[$];
    logic [63:0] check_data[$];

    rst = 1'b1;
    issue_valid = 1'b0;
    issue_job = '0;
    wr_ptr = '0;
    key_we = 1'b0;
    key_addr = '0;
    key_wdata = '0;
    worst_tail = 0;
    jobs = 0;
    foreach (staging[i])
      staging[i] = '0;
    repeat (8) step();
    rst = 1'b0;
    repeat (4) step();

    fd = $fopen("tests/cases/lane_tail.lane", "r");
    if (fd == 0)
      fail("cannot open tests/cases/lane_tail.lane");
    while ($fgets(line, fd) > 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      case (line.len() > 0 ? line[0] : 8'h0)
        "K": begin
          if (line.len() != 37)
            fail($sformatf("bad key record '%s'", line));
          step();
          key_we = 1'b1;
          key_addr = 8'(hex_field(line, 2, 2));
          key_wdata = 128'(hex_field(line, 5, 32));
          step();
          key_we = 1'b0;
        end
        "S": begin
          if (line.len() != 22)
            fail($sformatf("bad staging record '%s'", line));
          staging[ADDR_W'(hex_field(line, 2, 3))] = 64'(hex_field(line, 6, 16));
        end
        "X": begin
          if (line.len() != 22)
            fail($sformatf("bad check record '%s'", line));
          check_addr.push_back(ADDR_W'(hex_field(line, 2, 3)));
          check_data.push_back(64'(hex_field(line, 6, 16)));
        end
        "W": begin
          if (line.len() != 4)
            fail($sformatf("bad key write record '%s'", line));
          write_offset = int'($signed(8'(hex_field(line, 2, 2))));
          write_count = 1;
          write_burst = 1'b0;
        end
        "B": begin
          if (line.len() != 6)
            fail($sformatf("bad key write burst record '%s'", line));
          write_offset = int'($signed(8'(hex_field(line, 2, 2))));
          write_count = int'(hex_field(line, 5, 1));
          write_burst = 1'b1;
          if (write_count == 0)
            fail($sformatf("empty key write burst '%s'", line));
        end
        "J": begin
          if (line.len() != 107)
            fail($sformatf("bad job record '%s'", line));
          run_job(line, check_addr, check_data);
          jobs++;
        end
        "E": begin
          if (jobs == 0)
            fail("no job in the case");
          $display("FIGURE ccmp_tail_cycles %0d", worst_tail);
          if (window_last >= window_first)
            $display("FIGURE ccmp_tail_key_write_cycles %0d..%0d", window_first, window_last);
          if (burst_jobs > 0)
            $display("FIGURE ccmp_tail_key_write_bursts %0d jobs, tail %0d..%0d, at most %0d writes in the window",
                     burst_jobs, burst_tail_min, burst_tail_max, burst_window_max);
          if (worst_tail > TAIL_LIMIT)
            fail($sformatf("tail of %0d cycles is above %0d", worst_tail, TAIL_LIMIT));
          if (!failed)
            $display("BENCH PASS");
          $finish;
          break;
        end
        default:
          fail($sformatf("unknown record '%s'", line));
      endcase
    end
    if (line.len() == 0 || line[0] != "E")
      fail("case ends without E");
  end

endmodule
