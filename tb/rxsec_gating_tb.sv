// Clock gating testbench of rxsec: lane and staging bank clocks stay still while idle

// The block under test and its staging bank count
`ifndef RXSEC_DUT
`define RXSEC_DUT rxsec
`endif
`ifndef RXSEC_STAGING_BANKS
`define RXSEC_STAGING_BANKS 8
`endif

// State shared by the bench and the gate probes, which sit inside the design
package rxsec_gating_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;
  localparam int BANKS = `RXSEC_STAGING_BANKS;

  typedef struct {
    longint enabled_cycles;
    longint enabled_edges;
    longint idle_cycles;
    longint idle_edges;
    longint tail_edges;
    int     stretches;
    longint gap;
    longint gap_longest;
  } unit_t;

  // In a struct for the same reason as the shared state of the top-level testbench
  typedef struct {
    longint cycle;
    bit     checking;
    bit     tail;
    bit     failed;
    int     lane_probes [LANES];
    int     bank_probes [BANKS];
    unit_t  lane [LANES];
    unit_t  bank [BANKS];
  } gating_t;

  gating_t gating = '{default: 0};

  task automatic fail(input string message);
    if (gating.failed)
      return;
    gating.failed = 1'b1;
    $display("%0.3f ns, cycle %0d: %s", $realtime, gating.cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

endpackage

// Bound into every clock gate cell. Only a lane's u_clock_gate and a staging bank's
// u_clock_gate are watched, and the probe tells them apart by its own instance path,
// which holds the same names in the RTL and in a flattened netlist.
module rxsec_gate_probe (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);
  import rxsec_gating_pkg::*;

  typedef enum int {OTHER, LANE, BANK} place_t;

  place_t place = OTHER;
  int     index = -1;
  string  name = "";
  unit_t  unit = '{default: 0};
  bit     enabled = 1'b0;
  longint edges = 0;
  longint counted = 0;

  function automatic int find(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return at;
    return -1;
  endfunction

  // Decimal number that follows PART in TEXT, or -1
  function automatic int number_after(input string text, input string part);
    int at;
    int value;
    at = find(text, part);
    if (at < 0)
      return -1;
    at += part.len();
    if (at >= text.len() || text[at] < "0" || text[at] > "9")
      return -1;
    value = 0;
    while (at < text.len() && text[at] >= "0" && text[at] <= "9") begin
      value = value * 10 + int'(text[at] - "0");
      at++;
    end
    return value;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (find(path, "u_lane.u_clock_gate") >= 0) begin
      place = LANE;
      index = number_after(path, "g_lane[");
      name = $sformatf("lane %0d", index);
      if (index < 0 || index >= LANES)
        fail({"lane clock gate with no lane number in range: ", path});
      gating.lane_probes[index]++;
    end else if (find(path, "u_staging.g_bank[") >= 0 && find(path, "u_clock_gate") >= 0) begin
      place = BANK;
      index = number_after(path, "u_staging.g_bank[");
      name = $sformatf("staging bank %0d", index);
      if (index < 0 || index >= BANKS)
        fail({"staging bank clock gate with no bank number in range: ", path});
      gating.bank_probes[index]++;
    end
  end

  // The latch holds ENA from before the rising edge, and the gate passes that edge
  // when it was high
  always @(posedge CLK)
    enabled <= ENA === 1'b1;

  always @(posedge GCLK)
    edges++;

  // Gated edges of the cycle, counted at the falling edge after them
  always @(negedge CLK) begin
    longint ran;
    if (place != OTHER) begin
      ran = edges - counted;
      counted = edges;
      if (gating.checking) begin
        if (gating.tail) begin
          unit.tail_edges += ran;
          if (ran != 0)
            fail($sformatf("%s clock ran after the traffic ended", name));
        end
        if (enabled) begin
          if (unit.stretches > 0 && unit.gap > unit.gap_longest)
            unit.gap_longest = unit.gap;
          if (unit.gap > 0 || unit.enabled_cycles == 0)
            unit.stretches++;
          unit.gap = 0;
          unit.enabled_cycles++;
          unit.enabled_edges += ran;
        end else begin
          unit.gap++;
          unit.idle_cycles++;
          unit.idle_edges += ran;
          if (ran != 0)
            fail($sformatf("%s clock ran in a cycle with its gate enable low", name));
        end
        if (place == LANE)
          gating.lane[index] = unit;
        else
          gating.bank[index] = unit;
      end
    end
  end

endmodule

module rxsec_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rxsec_gating_pkg::*;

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

  `RXSEC_DUT dut (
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

  // Gate probes in every clock gate cell
  bind ICGx2_ASAP7_75t_R rxsec_gate_probe u_gate_probe (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

  // Shared state, in a struct for the same reason as in the top-level testbench
  typedef struct {
    int     pt_count;
    int     desc_count;
    longint hold_end;
  } shared_t;

  shared_t shared = '{default: 0};

  always @(posedge clk)
    gating.cycle <= gating.cycle + 1;

  // Output side: the outputs are only counted here, the top-level testbench checks them
  always @(posedge clk) begin
    if (pt_tvalid === 1'b1 && pt_tready)
      shared.pt_count++;
    if (desc_valid === 1'b1 && desc_ready)
      shared.desc_count++;
    #(STREAM_SKEW_NS);
    pt_tready = gating.cycle >= shared.hold_end;
    desc_ready = 1'b1;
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
            shared.hold_end = gating.cycle + longint'(first);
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

  // Every watched gate must have one probe that saw its clock run and an idle stretch
  // between two enabled ones, or the run shows nothing
  task automatic check_unit(input string name, input int probes, input unit_t unit);
    $display("%s: %0d enabled stretches, %0d enabled cycles with %0d edges, %0d idle cycles with %0d edges, longest gap %0d cycles, %0d tail edges",
             name, unit.stretches, unit.enabled_cycles, unit.enabled_edges, unit.idle_cycles,
             unit.idle_edges, unit.gap_longest, unit.tail_edges);
    if (probes != 1)
      fail($sformatf("%s: %0d gate probes, expected one", name, probes));
    if (unit.enabled_edges == 0)
      fail({name, " clock never ran"});
    if (unit.gap_longest < GAP_MIN)
      fail($sformatf("%s had no idle stretch of %0d cycles between two enabled ones", name, GAP_MIN));
    if (unit.idle_edges != 0 || unit.tail_edges != 0)
      fail({name, " clock ran while idle"});
  endtask

  task automatic report();
    for (int i = 0; i < LANES; i++)
      check_unit($sformatf("lane %0d", i), gating.lane_probes[i], gating.lane[i]);
    for (int k = 0; k < BANKS; k++)
      check_unit($sformatf("staging bank %0d", k), gating.bank_probes[k], gating.bank[k]);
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
    gating.checking = 1'b1;

    reg_access(1'b0, 10'h000, 32'h0, rdata);
    if (rdata[3:0] != 4'(LANES))
      fail($sformatf("CAPABILITY reports %0d lanes, the bench probes %0d", rdata[3:0], LANES));

    play_case(test_name);

    // Nothing is in flight any more: every gated clock stays still
    gating.tail = 1'b1;
    repeat (TAIL_CYCLES) clock_step();
    report();
    if (!gating.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
