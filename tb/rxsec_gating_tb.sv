// Clock gating testbench of rxsec: lane and staging bank clocks stay still while idle
module rxsec_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam int BANKS = 8;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real STREAM_SKEW_NS = 0.1;
  localparam real REG_SKEW_NS = 1.0;
  localparam int WAIT_LIMIT = 30000;
  localparam int RESET_SETTLE = 20;
  localparam int TAIL_CYCLES = 500;
  localparam int GAP_MIN = 16;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(1.37);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Ports
  logic [63:0]  rx_tdata = '0;
  logic [7:0]   rx_tkeep = '0;
  logic [3:0]   rx_tuser = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [63:0]  pt_tdata;
  logic [7:0]   pt_tkeep;
  logic [15:0]  pt_tuser;
  logic         pt_tlast;
  logic         pt_tvalid;
  logic         pt_tready = 1'b0;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  rxsec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rx_tdata   (rx_tdata),
    .rx_tkeep   (rx_tkeep),
    .rx_tuser   (rx_tuser),
    .rx_tlast   (rx_tlast),
    .rx_tvalid  (rx_tvalid),
    .rx_tready  (rx_tready),
    .pt_tdata   (pt_tdata),
    .pt_tkeep   (pt_tkeep),
    .pt_tuser   (pt_tuser),
    .pt_tlast   (pt_tlast),
    .pt_tvalid  (pt_tvalid),
    .pt_tready  (pt_tready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // Shared state, in a struct for the same reason as in the top-level testbench
  typedef struct {
    longint cycle;
    int     pt_count;
    int     desc_count;
    longint hold_end;
    bit     checking;
    bit     failed;
  } shared_t;

  shared_t shared = '{default: 0};

  task automatic fail(input string message);
    if (shared.failed)
      return;
    shared.failed = 1'b1;
    $display("%0.3f ns, cycle %0d: %s", $realtime, shared.cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk)
    shared.cycle <= shared.cycle + 1;

  // Output side: the outputs are only counted here, the top-level testbench checks them
  always @(posedge clk) begin
    if (pt_tvalid === 1'b1 && pt_tready)
      shared.pt_count++;
    if (desc_valid === 1'b1 && desc_ready)
      shared.desc_count++;
    #(STREAM_SKEW_NS);
    pt_tready = shared.cycle >= shared.hold_end;
    desc_ready = 1'b1;
  end

  // Gated clock edges. A gate passes the edge that ends a cycle when its enable was high
  // in that cycle, so the enable is sampled at the falling edge, where it is settled, and
  // the edge counters are read at the next falling edge.
  longint lane_edges [LANES];
  longint bank_edges [BANKS];
  bit     lane_enabled [LANES];
  bit     bank_enabled [BANKS];
  bit     lane_active [LANES];
  bit     lane_issue [LANES];
  bit     bank_active [BANKS];

  for (genvar i = 0; i < LANES; i++) begin : g_lane_probe
    initial lane_edges[i] = 0;
    always @(posedge dut.g_lane[i].u_lane.lane_clk)
      lane_edges[i]++;
    // A lane may clock while it is issued a job, while busy, in its done cycle and
    // while it takes a key write
    always @(negedge clk) begin
      lane_issue[i] = dut.g_lane[i].u_lane.issue_valid === 1'b1;
      lane_active[i] = lane_issue[i] || dut.g_lane[i].u_lane.busy === 1'b1
                       || dut.g_lane[i].u_lane.done === 1'b1 || dut.g_lane[i].u_lane.key_we === 1'b1;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank_probe
    initial bank_edges[k] = 0;
    always @(posedge dut.u_staging.g_bank[k].gclk)
      bank_edges[k]++;
    // A bank may clock only in a cycle in which its SRAM is accessed
    always @(negedge clk)
      bank_active[k] = dut.u_staging.g_bank[k].u_sram.ce === 1'b1;
  end

  // Per lane: edges in job cycles, idle cycles, idle cycles with an edge, jobs, and the
  // longest idle stretch between two jobs
  longint lane_job_edges [LANES];
  longint lane_idle_cycles [LANES];
  longint lane_idle_edges [LANES];
  int     lane_jobs [LANES];
  int     lane_gap [LANES];
  int     lane_gap_longest [LANES];
  longint bank_access_edges [BANKS];
  longint bank_idle_cycles [BANKS];
  longint bank_idle_edges [BANKS];
  longint lane_seen [LANES];
  longint bank_seen [BANKS];
  bit     in_tail;
  longint tail_edges;

  initial begin
    in_tail = 1'b0;
    tail_edges = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_job_edges[i] = 0;
      lane_idle_cycles[i] = 0;
      lane_idle_edges[i] = 0;
      lane_jobs[i] = 0;
      lane_gap[i] = 0;
      lane_gap_longest[i] = 0;
      lane_seen[i] = 0;
      lane_enabled[i] = 1'b0;
    end
    for (int k = 0; k < BANKS; k++) begin
      bank_access_edges[k] = 0;
      bank_idle_cycles[k] = 0;
      bank_idle_edges[k] = 0;
      bank_seen[k] = 0;
      bank_enabled[k] = 1'b0;
    end
  end

  always @(negedge clk) begin
    longint edges;
    #(0.01);
    for (int i = 0; i < LANES; i++) begin
      edges = lane_edges[i] - lane_seen[i];
      lane_seen[i] = lane_edges[i];
      if (shared.checking) begin
        if (in_tail) begin
          tail_edges += edges;
          if (edges != 0)
            fail($sformatf("lane %0d clock ran after the traffic ended", i));
        end
        if (lane_enabled[i]) begin
          lane_job_edges[i] += edges;
        end else begin
          lane_idle_cycles[i]++;
          lane_idle_edges[i] += edges;
          if (edges != 0)
            fail($sformatf("lane %0d clock ran in an idle cycle (no issue, job, done or key write)", i));
        end
        if (lane_active[i]) begin
          if (lane_jobs[i] > 0 && lane_gap[i] > lane_gap_longest[i])
            lane_gap_longest[i] = lane_gap[i];
          lane_gap[i] = 0;
        end else begin
          lane_gap[i]++;
        end
        if (lane_issue[i])
          lane_jobs[i]++;
      end
      lane_enabled[i] = lane_active[i];
    end
    for (int k = 0; k < BANKS; k++) begin
      edges = bank_edges[k] - bank_seen[k];
      bank_seen[k] = bank_edges[k];
      if (shared.checking) begin
        if (in_tail) begin
          tail_edges += edges;
          if (edges != 0)
            fail($sformatf("staging bank %0d clock ran after the traffic ended", k));
        end
        if (bank_enabled[k]) begin
          bank_access_edges[k] += edges;
        end else begin
          bank_idle_cycles[k]++;
          bank_idle_edges[k] += edges;
          if (edges != 0)
            fail($sformatf("staging bank %0d clock ran in a cycle without an access", k));
        end
      end
      bank_enabled[k] = bank_active[k];
    end
  end

  // Register port, one access at a time
  task automatic reg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #(REG_SKEW_NS);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > WAIT_LIMIT / 5)
        fail($sformatf("watchdog: no reg_ack for address %h", addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #(REG_SKEW_NS);
    reg_req = 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic clock_step();
    @(posedge clk);
    #(STREAM_SKEW_NS);
  endtask

  task automatic drive_beat(input logic [63:0] data, input logic [7:0] keep, input logic [3:0] user,
                            input logic last);
    int waited;
    bit ready;
    rx_tdata = data;
    rx_tkeep = keep;
    rx_tuser = user;
    rx_tlast = last;
    rx_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      ready = rx_tready === 1'b1;
      #(STREAM_SKEW_NS);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("watchdog: receive beat not accepted");
    end while (!ready);
    rx_tvalid = 1'b0;
  endtask

  task automatic wait_outputs(input int beats, input int descs);
    int waited;
    waited = 0;
    while (shared.pt_count < beats || shared.desc_count < descs) begin
      clock_step();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("watchdog: %0d of %0d plaintext beats and %0d of %0d descriptors",
                       shared.pt_count, beats, shared.desc_count, descs));
    end
  endtask

  function automatic int count_lines(input string file);
    int fd;
    int lines;
    string line;
    fd = $fopen(file, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(line, fd) > 0)
      lines++;
    $fclose(fd);
    return lines;
  endfunction

  // Plays NAME.stim of the top-level testbench's cases
  task automatic play_case(input string name);
    int fd;
    int number;
    int fields;
    int total_beats;
    int total_descs;
    string line;
    byte kind;
    logic [63:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [7:0] keep;
    logic [3:0] user;
    logic last;
    logic [31:0] rdata;
    bit ended;

    total_beats = count_lines({"tests/cases/", name, ".pt"});
    total_descs = count_lines({"tests/cases/", name, ".desc"});
    if (total_beats < 0 || total_descs < 0)
      fail({"cannot open the expected outputs of case ", name});
    fd = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (fd == 0)
      fail({"cannot open tests/cases/", name, ".stim"});
    number = 0;
    ended = 1'b0;
    while (!ended && $fgets(line, fd) > 0) begin
      number++;
      kind = line.len() > 0 ? line[0] : 8'h0;
      case (kind)
        "B": begin
          fields = $sscanf(line, "B %h %h %h %h", data, keep, user, last);
          if (fields != 4)
            fail($sformatf("%s.stim line %0d: bad beat record", name, number));
          drive_beat(data, keep, user, last);
        end
        "W", "R": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%h %h", first, second);
          if (fields != 2)
            fail($sformatf("%s.stim line %0d: bad register record", name, number));
          reg_access(kind == "W", first[9:0], second, rdata);
          if (kind == "R" && rdata !== second)
            fail($sformatf("%s.stim line %0d: register %h read %h, expected %h", name, number,
                           first[9:0], rdata, second));
        end
        "Q": begin
          fields = $sscanf(line, "Q %h %h", first, second);
          if (fields != 2)
            fail($sformatf("%s.stim line %0d: bad wait record", name, number));
          wait_outputs(int'(first), int'(second));
        end
        "I", "H": begin
          fields = $sscanf(line.substr(1, line.len() - 1), "%h", first);
          if (fields != 1)
            fail($sformatf("%s.stim line %0d: bad count record", name, number));
          if (kind == "I")
            repeat (int'(first)) clock_step();
          else
            shared.hold_end = shared.cycle + longint'(first);
        end
        "E": begin
          wait_outputs(total_beats, total_descs);
          ended = 1'b1;
        end
        default:
          fail($sformatf("%s.stim line %0d: unknown record", name, number));
      endcase
    end
    $fclose(fd);
    if (!ended)
      fail({name, ".stim does not end in E"});
  endtask

  // Every probe must have seen its clock run, and every lane a gap between two jobs,
  // or the run shows nothing
  task automatic report();
    for (int i = 0; i < LANES; i++) begin
      $display("lane %0d: %0d jobs, %0d edges in job cycles, %0d idle cycles with %0d edges, longest gap between jobs %0d cycles",
               i, lane_jobs[i], lane_job_edges[i], lane_idle_cycles[i], lane_idle_edges[i], lane_gap_longest[i]);
      if (lane_jobs[i] < 2 || lane_job_edges[i] == 0)
        fail($sformatf("lane %0d took fewer than two jobs or its clock never ran", i));
      if (lane_gap_longest[i] < GAP_MIN)
        fail($sformatf("lane %0d had no idle stretch of %0d cycles between jobs", i, GAP_MIN));
    end
    for (int k = 0; k < BANKS; k++) begin
      $display("bank %0d: %0d edges in access cycles, %0d idle cycles with %0d edges",
               k, bank_access_edges[k], bank_idle_cycles[k], bank_idle_edges[k]);
      if (bank_access_edges[k] == 0)
        fail($sformatf("staging bank %0d clock never ran", k));
    end
    $display("%0d cycles after the traffic: %0d gated edges", TAIL_CYCLES, tail_edges);
  endtask

  initial begin
    string test_name;
    int watchdog_us;
    logic [31:0] rdata;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "vectors_r8";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 500;
    fork
      begin
        #(1000.0 * real'(watchdog_us));
        fail("watchdog: run time limit reached");
      end
    join_none
    $display("gating test %s, clk period %0.4f ns", test_name, period_ns);

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(50.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RESET_SETTLE) @(posedge clk);
    shared.checking = 1'b1;

    reg_access(1'b0, 10'h000, 32'h0, rdata);
    if (rdata[3:0] != 4'(LANES))
      fail($sformatf("CAPABILITY reports %0d lanes, the bench probes %0d", rdata[3:0], LANES));

    play_case(test_name);

    // Nothing is in flight any more: every gated clock stays still
    in_tail = 1'b1;
    repeat (TAIL_CYCLES) clock_step();
    report();
    if (!shared.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
