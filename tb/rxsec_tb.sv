// Self-checking top-level testbench of rxsec

// The block under test, rxsec or a derivative with the same ports
`ifndef RXSEC_DUT
`define RXSEC_DUT rxsec
`endif

// Its staging size, start window and the receive stall bound of its interface
// specification
`ifndef RXSEC_STAGING_BANKS
`define RXSEC_STAGING_BANKS 8
`endif
`ifndef RXSEC_START_WORDS
`define RXSEC_START_WORDS 64
`endif
`ifndef RXSEC_STALL_LIMIT
`define RXSEC_STALL_LIMIT 24000
`endif

module rxsec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real REG_PERIOD_NS = 5.0;
  localparam real RESET_MIN_NS = 20.0;
  localparam real STREAM_SKEW_NS = 0.1;
  localparam real REG_SKEW_NS = 1.0;
  localparam int WAIT_LIMIT = `RXSEC_STALL_LIMIT + 6000;
  localparam int REG_WAIT_LIMIT = 4000;

  localparam logic [9:0] ADDR_CAPABILITY = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_HOLE_TIMEOUT = 10'h002;
  localparam logic [9:0] ADDR_INSTALL = 10'h012;
  localparam logic [9:0] ADDR_KEYMAP0 = 10'h020;
  localparam logic [9:0] ADDR_SESSION0 = 10'h040;
  localparam logic [9:0] ADDR_CNT_MPDU = 10'h050;
  localparam logic [9:0] ADDR_CONTEXT0 = 10'h060;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Ports
  logic [63:0]  rx_tdata;
  logic [7:0]   rx_tkeep;
  logic [3:0]   rx_tuser;
  logic         rx_tlast;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [63:0]  pt_tdata;
  logic [7:0]   pt_tkeep;
  logic [15:0]  pt_tuser;
  logic         pt_tlast;
  logic         pt_tvalid;
  logic         pt_tready;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         desc_ready;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run options
  string test_name;
  int seed;
  int gap_percent;
  int backpressure_percent;
  int watchdog_us;
  int install_hold;

  // Case records
  typedef struct packed {
    logic [7:0]  kind;
    logic [63:0] data;
    logic [7:0]  keep;
    logic [3:0]  user;
    logic        last;
    logic [9:0]  addr;
    logic [31:0] word;
    logic [31:0] count;
  } stim_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic [15:0] user;
    logic        last;
    logic        care;
  } beat_t;

  stim_t        stim[$];
  beat_t        expect_pt[$];
  logic [127:0] expect_desc[$];
  logic [127:0] expect_desc_other[$];
  int           packet_of_arrival[int];

  // Monitor state
  longint cycle = 0;
  bit     monitor_on = 1'b0;
  bit     stability_on = 1'b0;
  bit     reg_check_on = 1'b0;
  int     packet_bytes[$];
  longint packet_end_cycle[$];
  int     packet_payload[$];
  int     packet_header_open = 0;

  logic         pt_pending = 1'b0;
  logic [88:0]  pt_held = '0;
  logic         desc_pending = 1'b0;
  logic [127:0] desc_held = '0;

  // State that several processes share. It is kept in a struct because Verilator 5.046
  // may carry a constant that a process wrote to a plain variable past a branch that
  // waits, and so read a stale value there. Struct members are not folded that way.
  typedef struct {
    int      pt_count;
    int      desc_count;
    int      packet_bytes_open;
    int      arrival_base;
    bit      prefix_only;
    bit      abort_play;
    int      beats_sent;
    bit      access_open;
    bit      port_busy;
    bit      access_lost;
    bit      lost_pending;
    bit      lost_acked;
    bit      open_at_release;
    bit      stop_reads;
    bit      failed;
    longint  descriptor_hold_end;
    longint  plaintext_hold_end;
    bit      always_ready;
    bit      install_open;
    bit      install_acked;
    int      accesses_since_reset;
    realtime last_ack_time;
    realtime core_fall_time;
    realtime core_rise_time;
    realtime reg_cut_time;
    realtime req_rise_time;
    realtime ack_rise_time;
    bit      either_order;
    int      order_seen;
    bit      race_watch;
    realtime race_pt_time;
  } shared_t;

  shared_t shared;

  // Failure. The simulation ends only at the end of the time step, so later checks
  // may still fail in it; only the first is reported.
  task automatic fail(input string message);
    if (shared.failed)
      return;
    shared.failed = 1'b1;
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string beat_text(input logic [63:0] data, input logic [7:0] keep,
                                      input logic [15:0] user, input logic last);
    return $sformatf("data %h keep %h user %h last %b", data, keep, user, last);
  endfunction

  // Case file reading
  function automatic bit is_hex(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f");
  endfunction

  function automatic logic [127:0] hex_value(input string line, input int start, input int length);
    logic [127:0] value;
    byte c;
    value = '0;
    for (int i = start; i < start + length; i++) begin
      c = line[i];
      value = value << 4;
      if (c >= "0" && c <= "9")
        value[3:0] = 4'(c - "0");
      else
        value[3:0] = 4'(c - "a" + 10);
    end
    return value;
  endfunction

  // Splits a record into fields and checks their count, widths and digits
  task automatic split_record(input string file, input int number, input string line,
                              input int widths[$], output int starts[$]);
    int position;
    int field;
    starts.delete();
    position = 2;
    if (line.len() < 1 || line.len() != 1 + widths.sum() + widths.size() || (widths.size() == 0 && line.len() != 1))
      fail($sformatf("%s line %0d: wrong field count or width: '%s'", file, number, line));
    for (field = 0; field < widths.size(); field++) begin
      if (line[position - 1] != " ")
        fail($sformatf("%s line %0d: fields not separated by one space: '%s'", file, number, line));
      for (int i = position; i < position + widths[field]; i++)
        if (!is_hex(line[i]))
          fail($sformatf("%s line %0d: not a lower-case hex field: '%s'", file, number, line));
      starts.push_back(position);
      position += widths[field] + 1;
    end
  endtask

  function automatic string strip_line(input string line);
    int length;
    length = line.len();
    while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r"))
      length--;
    return line.substr(0, length - 1);
  endfunction

  task automatic load_case(input string name);
    int no_fields[$];
    int fd;
    int number;
    int starts[$];
    string file;
    string line;
    stim_t record;
    beat_t beat;
    logic [127:0] value;

    stim.delete();
    expect_pt.delete();
    expect_desc.delete();

    file = {"tests/cases/", name, ".stim"};
    fd = $fopen(file, "r");
    if (fd == 0)
      fail({"cannot open ", file});
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      line = strip_line(line);
      record = '0;
      if (line.len() == 0)
        fail($sformatf("%s line %0d: blank line", file, number));
      record.kind = line[0];
      case (line[0])
        "B": begin
          split_record(file, number, line, '{16, 2, 1, 1}, starts);
          record.data = 64'(hex_value(line, starts[0], 16));
          record.keep = 8'(hex_value(line, starts[1], 2));
          record.user = 4'(hex_value(line, starts[2], 1));
          value = hex_value(line, starts[3], 1);
          if (value > 1)
            fail($sformatf("%s line %0d: tlast not 0 or 1", file, number));
          record.last = value[0];
        end
        "W", "R": begin
          split_record(file, number, line, '{3, 8}, starts);
          value = hex_value(line, starts[0], 3);
          if (value > 128'h3ff)
            fail($sformatf("%s line %0d: address beyond 10 bits", file, number));
          record.addr = 10'(value);
          record.word = 32'(hex_value(line, starts[1], 8));
        end
        "Q": begin
          split_record(file, number, line, '{8, 8}, starts);
          record.count = 32'(hex_value(line, starts[0], 8));
          record.word = 32'(hex_value(line, starts[1], 8));
        end
        "I", "H": begin
          split_record(file, number, line, '{8}, starts);
          record.count = 32'(hex_value(line, starts[0], 8));
        end
        "E": begin
          split_record(file, number, line, no_fields, starts);
        end
        default:
          fail($sformatf("%s line %0d: unknown record '%s'", file, number, line));
      endcase
      stim.push_back(record);
    end
    $fclose(fd);
    if (stim.size() == 0 || stim[stim.size() - 1].kind != "E")
      fail({file, " does not end in E"});

    file = {"tests/cases/", name, ".pt"};
    fd = $fopen(file, "r");
    if (fd == 0)
      fail({"cannot open ", file});
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      line = strip_line(line);
      if (line.len() == 0 || line[0] != "P")
        fail($sformatf("%s line %0d: unknown record '%s'", file, number, line));
      split_record(file, number, line, '{16, 2, 4, 1, 1}, starts);
      beat.data = 64'(hex_value(line, starts[0], 16));
      beat.keep = 8'(hex_value(line, starts[1], 2));
      beat.user = 16'(hex_value(line, starts[2], 4));
      value = hex_value(line, starts[3], 1);
      if (value > 1)
        fail($sformatf("%s line %0d: tlast not 0 or 1", file, number));
      beat.last = value[0];
      value = hex_value(line, starts[4], 1);
      if (value > 1)
        fail($sformatf("%s line %0d: care not 0 or 1", file, number));
      beat.care = value[0];
      expect_pt.push_back(beat);
    end
    $fclose(fd);

    file = {"tests/cases/", name, ".desc"};
    fd = $fopen(file, "r");
    if (fd == 0)
      fail({"cannot open ", file});
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      line = strip_line(line);
      if (line.len() == 0 || line[0] != "D")
        fail($sformatf("%s line %0d: unknown record '%s'", file, number, line));
      split_record(file, number, line, '{32}, starts);
      expect_desc.push_back(hex_value(line, starts[0], 32));
    end
    $fclose(fd);

    index_packets();
    $display("case %s: %0d stimulus records, %0d plaintext beats, %0d descriptors",
             name, stim.size(), expect_pt.size(), expect_desc.size());
  endtask

  // Packets leave in arrival order and only MPDUs with a nonzero length have one
  function automatic void index_packets();
    int order[$];
    int arrival;
    int rank;
    packet_of_arrival.delete();
    for (int i = 0; i < expect_desc.size(); i++)
      if (expect_desc[i][93:80] != 0)
        order.push_back(int'(expect_desc[i][111:96]));
    order.sort();
    rank = 0;
    foreach (order[i]) begin
      arrival = order[i];
      packet_of_arrival[arrival] = rank;
      rank++;
    end
  endfunction

  // Frame Control gives the MAC header length of a delivered MPDU
  function automatic int header_bytes(input logic [15:0] frame_control);
    int bytes;
    bit qos;
    qos = frame_control[3:2] == 2'd2 && frame_control[7];
    bytes = 24;
    if (qos)
      bytes += 2;
    if (frame_control[8] && frame_control[9])
      bytes += 6;
    if (qos && frame_control[15])
      bytes += 4;
    return bytes;
  endfunction

  // Bytes outside tkeep are null bytes and carry no data
  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic int keep_bytes(input logic [7:0] keep);
    int bytes;
    bytes = 0;
    for (int i = 0; i < 8; i++)
      bytes += int'(keep[i]);
    return bytes;
  endfunction

  // Clocks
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // Output side: back-pressure, stream rules, comparison and ordering
  // Inputs change a little after the clock edge, never on it, so that no simulator
  // can order the bench's drive before the design's sampling of the same edge.
  initial begin
    pt_tready = 1'b0;
    desc_ready = 1'b0;
    wait (monitor_on);
    forever begin
      @(posedge clk);
      #(STREAM_SKEW_NS);
      pt_tready = (shared.always_ready || backpressure_percent == 0
                   || $urandom_range(99) >= backpressure_percent)
                  && cycle >= shared.plaintext_hold_end;
      desc_ready = (shared.always_ready || backpressure_percent == 0
                    || $urandom_range(99) >= backpressure_percent)
                   && cycle >= shared.descriptor_hold_end;
    end
  end

  always @(posedge clk) begin
    if (monitor_on) begin
      if ($isunknown({rx_tready, pt_tvalid, desc_valid}))
        fail($sformatf("unknown handshake output: rx_tready %b pt_tvalid %b desc_valid %b",
                       rx_tready, pt_tvalid, desc_valid));

      // Stable while valid and not ready
      if (stability_on && pt_pending && (pt_tvalid !== 1'b1 || {pt_tdata, pt_tkeep, pt_tuser, pt_tlast} !== pt_held))
        fail($sformatf("plaintext beat changed before it was accepted: was %s, now valid %b %s",
                       beat_text(pt_held[88:25], pt_held[24:17], pt_held[16:1], pt_held[0]),
                       pt_tvalid, beat_text(pt_tdata, pt_tkeep, pt_tuser, pt_tlast)));
      if (stability_on && desc_pending && (desc_valid !== 1'b1 || desc_data !== desc_held))
        fail($sformatf("descriptor changed before it was accepted: was %h, now valid %b %h",
                       desc_held, desc_valid, desc_data));
      pt_pending <= pt_tvalid && !pt_tready;
      pt_held <= {pt_tdata, pt_tkeep, pt_tuser, pt_tlast};
      desc_pending <= desc_valid && !desc_ready;
      desc_held <= desc_data;

      // A descriptor may be offered only after its plaintext packet was accepted
      if (desc_valid)
        check_descriptor_order(desc_data);

      if (desc_valid && desc_ready)
        accept_descriptor(desc_data);

      if (pt_tvalid && pt_tready)
        accept_beat();
    end else begin
      pt_pending <= 1'b0;
      desc_pending <= 1'b0;
    end
  end

  task automatic check_descriptor_order(input logic [127:0] desc);
    int arrival;
    int length;
    int packet;
    arrival = int'(16'(desc[111:96] - 16'(shared.arrival_base)));
    length = int'(desc[93:80]);
    if (length == 0)
      return;
    if (!packet_of_arrival.exists(arrival)) begin
      if (!shared.prefix_only)
        fail($sformatf("descriptor %h: no MPDU with arrival %0d has plaintext in this case", desc, arrival));
      return;
    end
    packet = packet_of_arrival[arrival];
    if (packet >= packet_bytes.size())
      fail($sformatf("descriptor %h offered before the last plaintext beat of its MPDU (packet %0d, %0d packets done)",
                     desc, packet, packet_bytes.size()));
    if (packet_bytes[packet] != length)
      fail($sformatf("descriptor %h: length %0d but its plaintext packet %0d had %0d bytes",
                     desc, length, packet, packet_bytes[packet]));
  endtask

  task automatic accept_descriptor(input logic [127:0] desc);
    logic [127:0] expected;
    if (shared.desc_count >= expect_desc.size())
      fail($sformatf("descriptor %h beyond the %0d expected", desc, expect_desc.size()));
    expected = expect_desc[shared.desc_count];
    expected[111:96] = expected[111:96] + 16'(shared.arrival_base);
    if (shared.either_order)
      accept_either_order(desc, expected);
    else if (desc !== expected)
      fail($sformatf("descriptor %0d: got %h, expected %h (differing bits %h)",
                     shared.desc_count, desc, expected, desc ^ expected));
    shared.desc_count++;
  endtask

  // Two orders allowed (1: expect_desc, 2: expect_desc_other). Each descriptor must match
  // one of them, and every descriptor that tells them apart the same one.
  task automatic accept_either_order(input logic [127:0] desc, input logic [127:0] expected);
    logic [127:0] other;
    bit first;
    bit second;
    int order;
    other = expect_desc_other[shared.desc_count];
    other[111:96] = other[111:96] + 16'(shared.arrival_base);
    first = desc === expected;
    second = desc === other;
    if (!first && !second)
      fail($sformatf("descriptor %0d: got %h, expected %h or %h", shared.desc_count, desc, expected, other));
    if (first != second) begin
      order = first ? 1 : 2;
      if (shared.order_seen != 0 && shared.order_seen != order)
        fail($sformatf("descriptor %0d: %h follows order %0d, the descriptors before it order %0d",
                       shared.desc_count, desc, order, shared.order_seen));
      shared.order_seen = order;
    end
  endtask

  task automatic accept_beat();
    beat_t expected;
    if ($isunknown({pt_tkeep, pt_tuser, pt_tlast}))
      fail($sformatf("plaintext beat with unknown sideband: %s", beat_text(pt_tdata, pt_tkeep, pt_tuser, pt_tlast)));
    if (pt_tkeep == 8'h00 || ((pt_tkeep + 8'h01) & pt_tkeep) != 8'h00)
      fail($sformatf("plaintext tkeep %h not contiguous from bit 0", pt_tkeep));
    if (!pt_tlast && pt_tkeep != 8'hff)
      fail($sformatf("plaintext tkeep %h on a beat that is not the last", pt_tkeep));
    if (shared.pt_count >= expect_pt.size())
      fail($sformatf("plaintext beat beyond the %0d expected: %s", expect_pt.size(),
                     beat_text(pt_tdata, pt_tkeep, pt_tuser, pt_tlast)));
    expected = expect_pt[shared.pt_count];
    if (pt_tkeep !== expected.keep || pt_tuser !== expected.user || pt_tlast !== expected.last
        || (expected.care && (pt_tdata & keep_mask(pt_tkeep)) !== (expected.data & keep_mask(pt_tkeep))))
      fail($sformatf("plaintext beat %0d: got %s, expected %s (data compared %b)", shared.pt_count,
                     beat_text(pt_tdata, pt_tkeep, pt_tuser, pt_tlast),
                     beat_text(expected.data, expected.keep, expected.user, expected.last), expected.care));
    if (shared.packet_bytes_open == 0)
      packet_header_open = header_bytes(pt_tdata[15:0]);
    if (shared.race_watch && pt_tuser[7] && shared.race_pt_time < 0.0)
      shared.race_pt_time = $realtime;
    shared.packet_bytes_open += keep_bytes(pt_tkeep);
    if (pt_tlast) begin
      packet_bytes.push_back(shared.packet_bytes_open);
      packet_end_cycle.push_back(cycle);
      packet_payload.push_back(shared.packet_bytes_open - packet_header_open);
      shared.packet_bytes_open = 0;
    end
    shared.pt_count++;
  endtask

  function automatic void clear_monitor();
    shared.pt_count = 0;
    shared.desc_count = 0;
    shared.packet_bytes_open = 0;
    packet_bytes.delete();
    packet_end_cycle.delete();
    packet_payload.delete();
  endfunction

  // Register port: acknowledge rules. After a reset falls, an acknowledge of an
  // access already done may still come out at the first four reg_clk edges, as
  // the interface specification allows. Later, none may come until the reset ends.
  localparam int CORE_RESET_ACK_EDGES = 4;
  localparam int REG_RESET_ACK_EDGES = 4;

  int core_low_edges = 0;
  int reg_low_edges = 0;

  always @(posedge reg_clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
    if (reg_check_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack) begin
        if (!reg_req) begin
          if (shared.lost_pending && reg_low_edges <= REG_RESET_ACK_EDGES) begin
            shared.lost_pending = 1'b0;
            shared.lost_acked = 1'b1;
          end else begin
            fail("reg_ack with no request in flight");
          end
        end else begin
          if (core_low_edges > CORE_RESET_ACK_EDGES)
            fail($sformatf("reg_ack at the reg_clk edge %0d after rst_n fell, while the core is in reset",
                           core_low_edges));
          if (reg_we && reg_rdata !== 32'h0)
            fail($sformatf("write acknowledged with reg_rdata %h", reg_rdata));
        end
      end
    end
  end

  // One access. With start_now the request is raised at once (the caller is between edges).
  task automatic reg_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input bit start_now = 1'b0);
    int waited;
    acked = 1'b0;
    rdata = '0;
    shared.port_busy = 1'b1;
    if (start_now) begin
      reg_we = we;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;
    end else begin
      @(posedge reg_clk);
      #(REG_SKEW_NS);
      // The host does not start an access while its own reset is asserted
      if (!reg_rst_n) begin
        shared.port_busy = 1'b0;
        return;
      end
      reg_we = we;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;
    end
    shared.access_open = 1'b1;
    shared.access_lost = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (shared.access_lost)
        break;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        acked = 1'b1;
        break;
      end
      waited++;
      if (waited > REG_WAIT_LIMIT)
        fail($sformatf("watchdog: no reg_ack for the %s of address %h", access_kind(we), addr));
    end
    if (acked)
      shared.accesses_since_reset++;
    shared.access_open = 1'b0;
    #(REG_SKEW_NS);
    reg_req = 1'b0;
    @(posedge reg_clk);
    #(REG_SKEW_NS);
    shared.port_busy = 1'b0;
  endtask

  function automatic string access_kind(input bit we);
    string kind;
    kind = we ? "write" : "read";
    return kind;
  endfunction

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, addr, wdata, rdata, acked);
    if (!acked)
      fail($sformatf("write of %h to %h not acknowledged", wdata, addr));
  endtask

  task automatic reg_read_check(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b0, addr, 32'h0, rdata, acked);
    if (!acked)
      fail($sformatf("read of %h not acknowledged", addr));
    if (rdata !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", what, addr, rdata, expected));
  endtask

  // Receive stream driver. The player always drives a little after a clock edge.
  task automatic clock_step();
    @(posedge clk);
    #(STREAM_SKEW_NS);
  endtask

  task automatic idle_stream();
    rx_tvalid = 1'b0;
  endtask

  task automatic drive_beat(input stim_t record);
    int waited;
    bit ready;
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      rx_tvalid = 1'b0;
      clock_step();
      if (shared.abort_play)
        return;
    end
    rx_tdata = record.data;
    rx_tkeep = record.keep;
    rx_tuser = record.user;
    rx_tlast = record.last;
    rx_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      ready = rx_tready === 1'b1;
      #(STREAM_SKEW_NS);
      if (shared.abort_play) begin
        rx_tvalid = 1'b0;
        return;
      end
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("watchdog: receive beat %0d not accepted", shared.beats_sent));
    end while (!ready);
    shared.beats_sent++;
  endtask

  task automatic wait_outputs(input int beats, input int descs, input string what);
    int waited;
    waited = 0;
    while ((shared.pt_count < beats || shared.desc_count < descs) && !shared.abort_play) begin
      clock_step();
      waited++;
      if (waited > WAIT_LIMIT)
        fail($sformatf("watchdog at %s: %0d of %0d plaintext beats and %0d of %0d descriptors",
                       what, shared.pt_count, beats, shared.desc_count, descs));
    end
  endtask

  // Whether record i opens a run of writes that holds an INSTALL write
  function automatic bit starts_install(input int i);
    if (i > 0 && stim[i - 1].kind == "W")
      return 1'b0;
    for (int j = i; j < stim.size() && stim[j].kind == "W"; j++)
      if (stim[j].addr == ADDR_INSTALL)
        return 1'b1;
    return 1'b0;
  endfunction

  // Plays the loaded case from the first record to E
  task automatic play_case();
    logic [31:0] rdata;
    bit acked;
    shared.beats_sent = 0;
    clock_step();
    foreach (stim[i]) begin
      if (shared.abort_play)
        break;
      case (stim[i].kind)
        "B":
          drive_beat(stim[i]);
        "W": begin
          idle_stream();
          if (install_hold > 0 && starts_install(i))
            shared.descriptor_hold_end = cycle + longint'(install_hold);
          if (stim[i].addr == ADDR_INSTALL) begin
            shared.install_open = 1'b1;
            shared.install_acked = 1'b0;
          end
          reg_access(1'b1, stim[i].addr, stim[i].word, rdata, acked);
          if (stim[i].addr == ADDR_INSTALL)
            shared.install_acked = 1'b1;
          if (!acked && !shared.abort_play)
            fail($sformatf("stimulus %0d: write of %h to %h not acknowledged", i, stim[i].word, stim[i].addr));
        end
        "R": begin
          idle_stream();
          reg_access(1'b0, stim[i].addr, 32'h0, rdata, acked);
          if (!shared.abort_play && (!acked || rdata !== stim[i].word))
            fail($sformatf("stimulus %0d: register %h read %h, expected %h", i, stim[i].addr, rdata, stim[i].word));
        end
        "Q": begin
          idle_stream();
          wait_outputs(int'(stim[i].count), int'(stim[i].word), $sformatf("stimulus %0d", i));
        end
        "I": begin
          idle_stream();
          repeat (int'(stim[i].count)) clock_step();
        end
        "H":
          shared.plaintext_hold_end = cycle + longint'(stim[i].count);
        "E": begin
          idle_stream();
          wait_outputs(expect_pt.size(), expect_desc.size(), "end of case");
          if (!shared.abort_play) begin
            repeat (300) clock_step();
            if (shared.packet_bytes_open != 0)
              fail("plaintext packet left open at the end of the case");
          end
        end
        default:
          fail("unknown stimulus record");
      endcase
    end
    idle_stream();
  endtask

  // Sustained throughput over whole rounds of the lanes, leaving out fill and drain
  task automatic report_throughput(input int lanes, input string figure = "ccmp_bytes_per_kcycle");
    int first;
    int last;
    int bytes;
    longint cycles;
    int rounds;
    first = 2 * lanes - 1;
    rounds = (packet_end_cycle.size() - 1 - lanes - first) / lanes;
    if (rounds < 2)
      fail($sformatf("too few MPDUs (%0d) for a steady state on %0d lanes", packet_end_cycle.size(), lanes));
    last = first + rounds * lanes;
    bytes = 0;
    for (int i = first + 1; i <= last; i++)
      bytes += packet_payload[i];
    cycles = packet_end_cycle[last] - packet_end_cycle[first];
    $display("steady state: packets %0d to %0d, %0d payload bytes in %0d cycles", first + 1, last, bytes, cycles);
    $display("FIGURE %s %0d", figure, (longint'(bytes) * 1000) / cycles);
  endtask

  // Start-up: both resets, then the capability register
  task automatic power_on(output int lanes);
    logic [31:0] rdata;
    bit acked;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(50.0);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    shared.core_rise_time = $realtime;
    repeat (4) @(posedge clk);
    monitor_on = 1'b1;
    stability_on = 1'b1;
    reg_check_on = 1'b1;
    shared.accesses_since_reset = 0;
    reg_access(1'b0, ADDR_CAPABILITY, 32'h0, rdata, acked);
    if (!acked || rdata[31:4] !== 28'h5258104 || rdata[3:0] < 2 || rdata[3:0] > 5)
      fail($sformatf("CAPABILITY read %h, expected 5258104n with 2 to 5 lanes", rdata));
    lanes = int'(rdata[3:0]);
  endtask

  // Reset run

  bit core_reset_acted = 1'b0;

  // Outputs stay low while the core is in reset, counted from 10 cycles after rst_n falls
  // (synchronizer and distribution) to 2 cycles after it rises.
  always @(posedge clk) begin
    if (monitor_on) begin
      if (!rst_n && $realtime - shared.core_fall_time > 10.0 * period_ns)
        core_reset_acted = 1'b1;
      else if (rst_n && $realtime - shared.core_rise_time >= 2.0 * period_ns)
        core_reset_acted = 1'b0;
      if (!stability_on && rst_n && !core_reset_acted && $realtime - shared.core_rise_time > 20.0 * period_ns)
        stability_on = 1'b1;
      if (core_reset_acted && (rx_tready !== 1'b0 || pt_tvalid !== 1'b0 || desc_valid !== 1'b0))
        fail($sformatf("core in reset but rx_tready %b pt_tvalid %b desc_valid %b",
                       rx_tready, pt_tvalid, desc_valid));
    end
  end

  always @(posedge reg_clk)
    if (reg_ack === 1'b1 && reg_req === 1'b1)
      shared.last_ack_time = $realtime;

  always @(posedge reg_req)
    shared.req_rise_time = $realtime;

  always @(posedge reg_ack)
    shared.ack_rise_time = $realtime;

  task automatic assert_resets(input bit core, input bit regs);
    if (core) begin
      shared.abort_play = 1'b1;
      shared.prefix_only = 1'b1;
      stability_on = 1'b0;
      shared.core_fall_time = $realtime;
      shared.arrival_base = 0;
      rst_n = 1'b0;
    end
    if (regs) begin
      shared.reg_cut_time = $realtime;
      shared.lost_acked = 1'b0;
      shared.lost_pending = shared.access_open;
      if (shared.access_open)
        shared.access_lost = 1'b1;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
    end
  endtask

  // Both halves of the handshake start again from zero after either reset
  task automatic release_resets(input bit core, input bit regs);
    if (regs)
      reg_rst_n = 1'b1;
    if (core) begin
      rst_n = 1'b1;
      shared.core_rise_time = $realtime;
    end
    shared.accesses_since_reset = 0;
  endtask

  // A point between two reg_clk edges, away from both
  task automatic between_reg_edges();
    @(posedge reg_clk);
    #(0.3 + 0.001 * real'($urandom_range(4400)));
  endtask

  task automatic start_segment(input string name);
    load_case(name);
    clear_monitor();
    shared.abort_play = 1'b0;
    shared.prefix_only = 1'b0;
    stability_on = 1'b1;
  endtask

  task automatic play_segment(input string name);
    start_segment(name);
    play_case();
    shared.arrival_base += expect_desc.size();
  endtask

  task automatic set_parity(input bit odd);
    logic [31:0] rdata;
    bit acked;
    if ((shared.accesses_since_reset % 2 == 1) != odd)
      reg_access(1'b0, ADDR_CAPABILITY, 32'h0, rdata, acked);
  endtask

  // An access acknowledged just before the release must first see reg_req sampled low
  task automatic wait_port_free();
    wait (!shared.port_busy);
  endtask

  task automatic first_access_read(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit acked;
    wait_port_free();
    reg_access(1'b0, addr, 32'h0, rdata, acked, 1'b1);
    if (!acked)
      fail($sformatf("%s: first access after reset not acknowledged", what));
    if (rdata !== expected)
      fail($sformatf("%s: first access after reset read %h from %h, expected %h", what, rdata, addr, expected));
  endtask

  task automatic check_core_reset_values(input string what);
    reg_read_check(ADDR_STATUS, 32'h0, what);
    reg_read_check(ADDR_HOLE_TIMEOUT, 32'h0, what);
    reg_read_check(ADDR_KEYMAP0, 32'h0, what);
    reg_read_check(ADDR_SESSION0, 32'h0, what);
    reg_read_check(ADDR_CNT_MPDU, 32'h0, what);
    reg_read_check(ADDR_CONTEXT0, 32'h0, what);
  endtask

  // rst_n alone, or both, while the resets segment streams
  task automatic core_reset_in_traffic(input bit regs, input string what);
    start_segment("resets");
    fork
      play_case();
      begin
        wait (shared.beats_sent >= 40);
        repeat ($urandom_range(10, 150)) @(posedge clk);
        between_reg_edges();
        assert_resets(1'b1, regs);
        #(RESET_MIN_NS);
        release_resets(1'b1, regs);
        first_access_read(ADDR_HOLE_TIMEOUT, 32'h0, what);
      end
    join
    check_core_reset_values(what);
  endtask

  // reg_rst_n alone while the resets segment streams and reads go on beside it
  task automatic register_reset_in_traffic(input logic [31:0] hole_timeout);
    logic [31:0] rdata;
    bit acked;
    reg_write(ADDR_HOLE_TIMEOUT, hole_timeout);
    start_segment("resets");
    shared.stop_reads = 1'b0;
    fork
      play_case();
      begin
        wait (shared.beats_sent >= 40);
        fork
          while (!shared.stop_reads) begin
            reg_access(1'b0, ADDR_CAPABILITY, 32'h0, rdata, acked);
            if (acked && rdata[31:4] !== 28'h5258104)
              fail($sformatf("CAPABILITY read %h during traffic", rdata));
          end
          begin
            repeat ($urandom_range(3, 40)) @(posedge reg_clk);
            #(0.3 + 0.001 * real'($urandom_range(4400)));
            shared.stop_reads = 1'b1;
            assert_resets(1'b0, 1'b1);
            #(RESET_MIN_NS);
            release_resets(1'b0, 1'b1);
          end
        join
        first_access_read(ADDR_HOLE_TIMEOUT, hole_timeout, "register reset in traffic");
      end
    join
    shared.arrival_base += expect_desc.size();
  endtask

  // One reset asserted in cycle k of a write, counted from the edge that starts it,
  // early or late in the cycle
  task automatic cut_access(input bit core, input int k, input bit odd, input bit late);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] first_rdata;
    bit acked;
    bit first_acked;
    bit written;
    string what;
    old_value = 32'h0000_0aa0;
    value = 32'h0000_1000 | (core ? 32'h400 : 32'h0) | (odd ? 32'h200 : 32'h0) | 32'(k);
    what = $sformatf("%s asserted %s in cycle %0d of a write, %s accesses before",
                     core ? "rst_n" : "reg_rst_n", late ? "late" : "early", k, odd ? "odd" : "even");
    reg_write(ADDR_HOLE_TIMEOUT, old_value);
    set_parity(odd);
    shared.open_at_release = 1'b0;
    fork
      reg_access(1'b1, ADDR_HOLE_TIMEOUT, value, rdata, acked);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        repeat (k) @(posedge reg_clk);
        #(late ? 4.5 : 0.5);
        assert_resets(core, !core);
        #(RESET_MIN_NS);
        release_resets(core, !core);
        shared.open_at_release = shared.access_open;
        written = shared.lost_acked || shared.last_ack_time < shared.reg_cut_time;
        if (!shared.access_open) begin
          wait_port_free();
          reg_access(1'b0, ADDR_HOLE_TIMEOUT, 32'h0, first_rdata, first_acked, 1'b1);
          if (!first_acked)
            fail($sformatf("%s: first access after reset not acknowledged", what));
          if (core && first_rdata !== 32'h0)
            fail($sformatf("%s: HOLE_TIMEOUT read %h after the core reset, expected 0", what, first_rdata));
          // A write that the register reset cut off may or may not have reached the core
          if (!core && written && first_rdata !== value)
            fail($sformatf("%s: HOLE_TIMEOUT read %h, expected %h", what, first_rdata, value));
          if (!core && !written && first_rdata !== value && first_rdata !== old_value)
            fail($sformatf("%s: HOLE_TIMEOUT read %h, expected %h or %h", what, first_rdata, value, old_value));
        end
      end
    join

    // An access still waiting at release is done on the reset registers
    if (shared.open_at_release) begin
      if (shared.last_ack_time < shared.core_rise_time)
        fail($sformatf("%s: acknowledged while the core was in reset", what));
      reg_read_check(ADDR_HOLE_TIMEOUT, value, what);
    end
  endtask

  // After an odd or even number of accesses rst_n falls and the host starts a write
  // in the next reg_clk cycle. It is acknowledged only after the core leaves reset,
  // exactly once, and the access before the reset is not replayed.
  task automatic false_acknowledge(input bit odd, input real length);
    logic [31:0] rdata;
    bit acked;
    string what;
    what = $sformatf("false acknowledge, %s accesses, reset %0.1f ns", odd ? "odd" : "even", length);
    set_parity(!odd);
    reg_write(ADDR_KEYMAP0 + 10'd5, 32'h15);
    between_reg_edges();
    assert_resets(1'b1, 1'b0);
    fork
      reg_access(1'b1, ADDR_HOLE_TIMEOUT, 32'h77, rdata, acked, 1'b1);
      begin
        #(length);
        release_resets(1'b1, 1'b0);
      end
    join
    if (shared.last_ack_time < shared.core_fall_time)
      fail($sformatf("%s: write not acknowledged", what));
    if (shared.last_ack_time < shared.core_rise_time)
      fail($sformatf("%s: reg_ack %0.3f ns before rst_n rose", what, shared.core_rise_time - shared.last_ack_time));
    reg_read_check(ADDR_HOLE_TIMEOUT, 32'h77, what);
    reg_read_check(ADDR_KEYMAP0 + 10'd5, 32'h0, what);
  endtask

  // reg_rst_n alone after an odd number of accesses, the last a session write that a
  // frame has since moved on: a replay would put WinStart back.
  task automatic register_reset_no_replay();
    logic [31:0] session;
    int accesses;
    start_segment("resets_window");
    accesses = 0;
    foreach (stim[i])
      if (stim[i].kind == "W" || stim[i].kind == "R")
        accesses++;
    set_parity(accesses % 2 == 0);
    play_case();
    shared.arrival_base += expect_desc.size();
    session = 32'h0;
    foreach (stim[i])
      if (stim[i].kind == "W" && stim[i].addr == ADDR_SESSION0)
        session = stim[i].word;
    session[20:9] = session[20:9] + 12'd1;
    between_reg_edges();
    assert_resets(1'b0, 1'b1);
    #(RESET_MIN_NS);
    release_resets(1'b0, 1'b1);
    first_access_read(ADDR_SESSION0, session, "register reset after a session write");
  endtask

  // Core reset sweep. The case installs a key, sends one MPDU, waits for it (its last Q
  // record) and sends a second one. A first play without a reset times the second MPDU
  // from the acceptance of its first beat to that of its descriptor. Then rst_n falls for
  // the minimum length once in each cycle of that span, a play of the case each time, and
  // every play after a reset must give the first MPDU exactly, until the last play, which
  // runs to the end. Back-pressure is off, so that every play keeps the first one's timing.
  task automatic reset_sweep(input string name);
    int first_beat;
    int beats;
    longint start;
    longint span;
    start_segment(name);
    first_beat = -1;
    beats = 0;
    foreach (stim[i]) begin
      if (stim[i].kind == "Q")
        first_beat = beats;
      if (stim[i].kind == "B")
        beats++;
    end
    if (first_beat < 0 || first_beat >= beats)
      fail($sformatf("%s: no Q record ahead of the swept MPDU", name));
    shared.always_ready = 1'b1;

    start = 0;
    span = 0;
    fork
      play_case();
      begin
        wait (shared.beats_sent > first_beat);
        start = cycle;
        wait (shared.desc_count == expect_desc.size());
        span = cycle - start;
      end
    join
    shared.arrival_base += expect_desc.size();
    $display("%s: %0d cycles from the first beat of the second MPDU to its descriptor, %0d resets",
             name, span, span + 2);

    for (int k = 0; k <= span + 1; k++) begin
      restart_segment();
      fork
        play_case();
        begin
          wait (shared.beats_sent > first_beat);
          repeat (k) @(posedge clk);
          #(0.3);
          assert_resets(1'b1, 1'b0);
          #(RESET_MIN_NS);
          release_resets(1'b1, 1'b0);
        end
      join
    end

    restart_segment();
    play_case();
    shared.arrival_base += expect_desc.size();
    shared.always_ready = 1'b0;
  endtask

  // The loaded case again from its first record, without reading the files
  task automatic restart_segment();
    clear_monitor();
    shared.abort_play = 1'b0;
    shared.prefix_only = 1'b0;
    stability_on = 1'b1;
  endtask

  task automatic run_resets();
    $display("resets: traffic with no reset");
    reg_write(ADDR_HOLE_TIMEOUT, 32'h0123);
    play_segment("resets");

    $display("resets: rst_n alone in traffic");
    core_reset_in_traffic(1'b0, "rst_n alone in traffic");

    $display("resets: reg_rst_n alone after a session write");
    register_reset_no_replay();

    $display("resets: context not installed after the core reset");
    play_segment("resets_nokey");

    $display("resets: install again and traffic");
    play_segment("resets");

    $display("resets: reg_rst_n alone in traffic");
    register_reset_in_traffic(32'h0456);

    $display("resets: each reset alone in each cycle of a write");
    for (int odd = 0; odd < 2; odd++)
      for (int core = 1; core >= 0; core--)
        for (int k = 0; k < 8; k++)
          for (int late = 0; late < 2; late++)
            cut_access(core[0], k, odd[0], late[0]);

    $display("resets: false acknowledge");
    false_acknowledge(1'b1, RESET_MIN_NS);
    false_acknowledge(1'b1, 100.0);
    false_acknowledge(1'b0, RESET_MIN_NS);

    $display("resets: both together at the minimum length in traffic");
    play_segment("resets");
    core_reset_in_traffic(1'b1, "both resets in traffic");
    play_segment("resets");

    $display("resets: rst_n in each cycle of a CCMP-128 and of a GCMP-256 MPDU");
    reset_sweep("resets_sweep_ccmp");
    reset_sweep("resets_sweep_gcmp");

    $display("resets: rst_n while a session holds MPDUs, then the session started again");
    core_reset_while_held();

    $display("resets: rst_n in each cycle while four sessions hold and release MPDUs");
    reset_sweep("resets_sweep_held");

    $display("resets: an access abandoned and the next one requested behind it");
    abandoned_access(1'b1);
    abandoned_access(1'b0);

    $display("resets: rst_n in the middle of a packet, and the rest of the packet after it");
    core_reset_in_packet();

    $display("resets: a BAR write in each cycle around the arrival of an MPDU of its session");
    bar_race();
  endtask

  // The rest of a packet after a core reset is a packet of its own to the scanner, so the
  // subframe that resets_cut carries in its payload comes out of resets_cut_rest. The
  // whole packet, played first, gives the outer MPDU alone.
  task automatic core_reset_in_packet();
    int rest_beats;
    int cut;
    int sent;
    load_case("resets_cut_rest");
    rest_beats = 0;
    foreach (stim[i])
      rest_beats += int'(stim[i].kind == "B");

    between_reg_edges();
    assert_resets(1'b1, 1'b0);
    #(RESET_MIN_NS);
    release_resets(1'b1, 1'b0);
    first_access_read(ADDR_HOLE_TIMEOUT, 32'h0, "core reset ahead of the whole packet");
    play_segment("resets_cut");

    cut = -rest_beats;
    foreach (stim[i])
      cut += int'(stim[i].kind == "B");
    if (cut <= 0)
      fail($sformatf("resets_cut_rest has %0d beats, not fewer than resets_cut", rest_beats));
    restart_segment();
    shared.beats_sent = 0;
    clock_step();
    sent = 0;
    foreach (stim[i]) begin
      if (sent == cut)
        break;
      if (stim[i].kind != "B")
        fail($sformatf("resets_cut: record %0d ahead of the cut is not a beat", i));
      drive_beat(stim[i]);
      sent++;
    end
    idle_stream();
    repeat (100) clock_step();
    between_reg_edges();
    assert_resets(1'b1, 1'b0);
    #(RESET_MIN_NS);
    release_resets(1'b1, 1'b0);
    first_access_read(ADDR_HOLE_TIMEOUT, 32'h0, "rst_n in the middle of a packet");
    play_segment("resets_cut_rest");
    $display("resets_cut: rst_n after %0d of %0d beats, then the rest as a packet, descriptors %0d",
             cut, cut + rest_beats, expect_desc.size());
  endtask

  // BAR race. In resets_bar the BAR0 write follows the beats of SN 100, and in
  // resets_bar_after it comes ahead of them. Each play starts the write RACE_WRITE_WAIT
  // cycles in and the beats `delay` cycles in, and must give one of the two orders. The
  // MPDU must come first when its first plaintext beat was accepted before reg_req rose,
  // and the move when its first byte was accepted after reg_ack rose (interface
  // specification, Details). With delays of 0 to 99 cycles the beats start from well
  // ahead of the write to well after it, so both bounds are reached.
  localparam int RACE_WRITE_WAIT = 40;
  localparam int RACE_DELAYS = 100;

  task automatic bar_race();
    logic [127:0] other[$];
    beat_t other_pt[$];
    int order;
    bit mpdu_first;
    bit move_first;
    int required[3];
    int free[3];
    load_case("resets_bar_after");
    other = expect_desc;
    other_pt = expect_pt;
    start_segment("resets_bar");
    if (other.size() != expect_desc.size() || other_pt.size() != expect_pt.size())
      fail("resets_bar and resets_bar_after differ in their number of outputs");
    foreach (other_pt[i])
      if (other_pt[i] !== expect_pt[i])
        fail($sformatf("resets_bar and resets_bar_after differ in plaintext beat %0d", i));
    expect_desc_other = other;
    required = '{0, 0, 0};
    free = '{0, 0, 0};

    for (int delay = 0; delay < RACE_DELAYS; delay++) begin
      restart_segment();
      shared.either_order = 1'b1;
      play_race(delay, order, mpdu_first, move_first);
      shared.either_order = 1'b0;
      shared.arrival_base += expect_desc.size();
      if (order == 0)
        fail($sformatf("BAR race, delay %0d: no descriptor told the two orders apart", delay));
      if (mpdu_first && order != 1)
        fail($sformatf("BAR race, delay %0d: the move went first, but the MPDU's first plaintext beat was accepted before reg_req rose",
                       delay));
      if (move_first && order != 2)
        fail($sformatf("BAR race, delay %0d: the MPDU went first, but its first byte was accepted after reg_ack rose",
                       delay));
      if (mpdu_first || move_first)
        required[order]++;
      else
        free[order]++;
    end

    $display("BAR race: %0d plays, MPDU first in %0d (%0d of them required), move first in %0d (%0d required)",
             RACE_DELAYS, required[1] + free[1], required[1], required[2] + free[2], required[2]);
    if (required[1] == 0 || required[2] == 0)
      fail("BAR race: the delays did not reach both bounds");
  endtask

  // One play of the loaded case, its first write after a beat started beside the stream.
  // The first beat holds the delimiter and the first bytes of the MPDU.
  task automatic play_race(input int delay, output int order, output bit mpdu_first, output bit move_first);
    stim_t hold[$];
    int first;
    int raced;
    realtime rx_time;
    realtime request;
    realtime acknowledge;
    first = -1;
    raced = -1;
    foreach (stim[i]) begin
      if (first < 0 && stim[i].kind == "B")
        first = i;
      else if (first >= 0 && raced < 0 && stim[i].kind == "W")
        raced = i;
    end
    if (first < 0 || raced < 0)
      fail("race case without a write after a beat");
    for (int i = 0; i < first; i++) begin
      if (stim[i].kind != "W")
        fail($sformatf("race case: record %0d ahead of the beats is not a write", i));
      reg_write(stim[i].addr, stim[i].word);
    end

    shared.order_seen = 0;
    shared.race_pt_time = -1.0;
    shared.race_watch = 1'b1;
    rx_time = -1.0;
    fork
      begin
        repeat (delay) clock_step();
        for (int i = first; i < raced; i++) begin
          if (stim[i].kind != "B")
            fail($sformatf("race case: record %0d ahead of the write is not a beat", i));
          drive_beat(stim[i]);
          if (i == first)
            rx_time = $realtime - STREAM_SKEW_NS;
        end
        idle_stream();
      end
      begin
        repeat (RACE_WRITE_WAIT) clock_step();
        reg_write(stim[raced].addr, stim[raced].word);
        request = shared.req_rise_time;
        acknowledge = shared.ack_rise_time;
      end
    join

    hold = stim;
    stim = hold[raced + 1:$];
    play_case();
    stim = hold;
    shared.race_watch = 1'b0;
    if (shared.race_pt_time < 0.0)
      fail($sformatf("BAR race, delay %0d: no plaintext beat", delay));
    order = shared.order_seen;
    mpdu_first = shared.race_pt_time < request;
    move_first = rx_time > acknowledge;
    $display("BAR race, delay %0d: %s first; from reg_req, first byte %0.2f ns, first plaintext beat %0.2f ns, reg_ack %0.2f ns",
             delay, order == 1 ? "MPDU" : "move", rx_time - request, shared.race_pt_time - request,
             acknowledge - request);
    if (mpdu_first && move_first)
      fail($sformatf("BAR race, delay %0d: first plaintext beat before reg_req and first byte after reg_ack", delay));
  endtask

  // The held MPDUs are lost with the reset, so the start of session 0 in resets_window
  // must find its window empty and release that case's frame at once.
  task automatic core_reset_while_held();
    play_segment("resets_held");
    between_reg_edges();
    assert_resets(1'b1, 1'b0);
    #(RESET_MIN_NS);
    release_resets(1'b1, 1'b0);
    first_access_read(ADDR_HOLE_TIMEOUT, 32'h0, "rst_n while MPDUs are held");
    check_core_reset_values("rst_n while MPDUs are held");
    play_segment("resets_window");
  endtask

  // Raises reg_req for an access at once, or drops it
  task automatic drive_request(input bit request, input bit we = 1'b0, input logic [9:0] addr = '0,
                               input logic [31:0] wdata = '0);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = request;
  endtask

  // The host drops reg_req one cycle into an access and requests the next access a
  // cycle later, while the first is still crossing. Only the second may be
  // acknowledged. In a core reset the first waits on the register side until the reset
  // ends. Whether it is then done is left open, but never at the second's address.
  task automatic abandoned_access(input bit during_reset);
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [9:0] second;
    int waited;
    string what;
    what = during_reset ? "access abandoned in a core reset" : "access abandoned";
    shared.port_busy = 1'b1;
    if (during_reset) begin
      between_reg_edges();
      assert_resets(1'b1, 1'b0);
      fork
        begin
          #(3.0 * RESET_MIN_NS);
          release_resets(1'b1, 1'b0);
        end
      join_none
      repeat (2) @(posedge reg_clk);
      #(REG_SKEW_NS);
      drive_request(1'b1, 1'b1, ADDR_HOLE_TIMEOUT, 32'h0000_0015);
      second = ADDR_KEYMAP0 + 10'd5;
      expected = 32'h0;
      mask = 32'hffff_ffff;
    end else begin
      reg_write(ADDR_HOLE_TIMEOUT, 32'h0000_0aa0);
      repeat (2) @(posedge reg_clk);
      #(REG_SKEW_NS);
      drive_request(1'b1, 1'b0, ADDR_HOLE_TIMEOUT);
      second = ADDR_CAPABILITY;
      expected = 32'h5258_1040;
      mask = 32'hffff_fff0;
    end
    @(posedge reg_clk);
    #(REG_SKEW_NS);
    drive_request(1'b0);
    @(posedge reg_clk);
    #(REG_SKEW_NS);
    drive_request(1'b1, 1'b0, second);
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      waited++;
      if (waited > REG_WAIT_LIMIT)
        fail($sformatf("%s: watchdog: no reg_ack for the read of %h", what, second));
    end
    if (during_reset && rst_n !== 1'b1)
      fail($sformatf("%s: acknowledged while rst_n was low", what));
    #(REG_SKEW_NS);
    drive_request(1'b0);
    @(posedge reg_clk);
    #(REG_SKEW_NS);
    shared.port_busy = 1'b0;
    if ((rdata & mask) !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", what, second, rdata, expected));

    // Nothing of the two accesses is left on the port
    repeat (20) @(posedge reg_clk);
    reg_read_check(ADDR_KEYMAP0 + 10'd5, 32'h0, what);
    if (!during_reset)
      reg_read_check(ADDR_HOLE_TIMEOUT, 32'h0000_0aa0, what);
  endtask

  // Bench state at time 0, before anything runs
  task automatic initialize();
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tuser = '0;
    rx_tlast = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    shared = '{default: 0};
    clear_monitor();
  endtask

  // Timing figures
  // A receive stall is a run of cycles with rx_tvalid high and rx_tready low. It is clean
  // when both outputs are ready in each of its cycles and no key install may be holding
  // the parser, and a clean stall must end within STALL_LIMIT cycles. The bench cannot
  // see an install end, so an INSTALL write opens a window that the end of the first
  // stall of INSTALL_STALL cycles or more after its acknowledge closes.
  // An unprotected plaintext packet must leave at one beat a cycle while pt_tready is
  // high when no receive beat was accepted from QUIET_CYCLES cycles before its first beat
  // to its last, since all of its bytes are then in staging. Only its last beat may wait,
  // for the completion of the MPDU before it.
  localparam int STALL_LIMIT = `RXSEC_STALL_LIMIT;
  localparam int INSTALL_STALL = 16;
  localparam int QUIET_CYCLES = 32;

  longint last_rx_accept = 0;
  int     stall_run = 0;
  bit     stall_clean = 1'b1;
  bit     stall_after_install = 1'b0;
  int     stall_max = 0;
  int     stall_clean_max = 0;
  bit     drain_open = 1'b0;
  bit     drain_judged = 1'b0;
  int     drain_idle = 0;
  int     drain_last_wait = 0;
  int     drain_packets = 0;
  int     drain_beats = 0;

  always @(posedge clk) begin
    if (!monitor_on || !rst_n || core_reset_acted) begin
      stall_run = 0;
      stall_clean = 1'b1;
      drain_open = 1'b0;
      drain_judged = 1'b0;
      drain_idle = 0;
      last_rx_accept = cycle;
    end else begin
      if (rx_tvalid === 1'b1 && rx_tready !== 1'b1) begin
        if (stall_run == 0)
          stall_after_install = shared.install_acked;
        stall_run++;
        stall_clean = stall_clean && pt_tready && desc_ready && !shared.install_open;
        if (stall_run > stall_max)
          stall_max = stall_run;
        if (stall_clean && stall_run > stall_clean_max)
          stall_clean_max = stall_run;
        if (stall_clean && stall_run > STALL_LIMIT)
          fail($sformatf("rx_tready low for %0d cycles with both outputs ready", stall_run));
      end else begin
        if (shared.install_open && stall_after_install && stall_run >= INSTALL_STALL)
          shared.install_open = 1'b0;
        stall_run = 0;
        stall_clean = 1'b1;
      end

      if (rx_tvalid === 1'b1 && rx_tready === 1'b1) begin
        last_rx_accept = cycle;
        drain_judged = 1'b0;
      end

      if (drain_judged && pt_tready && pt_tvalid !== 1'b1)
        drain_idle++;

      if (pt_tvalid === 1'b1 && pt_tready) begin
        if (!drain_open) begin
          drain_open = 1'b1;
          drain_judged = cycle - last_rx_accept >= QUIET_CYCLES && pt_tuser[6] === 1'b0;
        end else if (drain_judged && pt_tlast !== 1'b1 && drain_idle > 0) begin
          fail($sformatf("%0d cycles without a plaintext beat inside an unprotected MPDU that staging holds whole",
                         drain_idle));
        end
        if (drain_judged)
          drain_beats++;
        if (pt_tlast === 1'b1) begin
          if (drain_judged) begin
            drain_packets++;
            if (drain_idle > drain_last_wait)
              drain_last_wait = drain_idle;
          end
          drain_open = 1'b0;
          drain_judged = 1'b0;
        end
        drain_idle = 0;
      end
    end
  end

  task automatic report_timing();
    $display("FIGURE rx_stall_cycles %0d", stall_max);
    $display("FIGURE rx_stall_clean_cycles %0d", stall_clean_max);
    $display("FIGURE drain_beats_judged %0d", drain_beats);
    $display("FIGURE drain_packets_judged %0d", drain_packets);
    $display("FIGURE drain_last_beat_wait %0d", drain_last_wait);
  endtask

  task automatic report_summary();
    $display("%0d plaintext beats and %0d descriptors checked, %0d cycles",
             shared.pt_count, shared.desc_count, cycle);
  endtask

  // Run selection
  initial begin
    int lanes;
    initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("bp=%d", backpressure_percent))
      backpressure_percent = 0;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 500;
    if (!$value$plusargs("install_hold=%d", install_hold))
      install_hold = 0;
    void'($urandom(seed));
    $display("test %s, seed %0d, gaps %0d%%, back-pressure %0d%%, install hold %0d, clk period %0.4f ns",
             test_name, seed, gap_percent, backpressure_percent, install_hold, period_ns);

    if (test_name == "resets") begin
      load_case("resets");
      power_on(lanes);
      stall_causes_setup(lanes);
      run_resets();
    end else begin
      load_case(test_name);
      power_on(lanes);
      stall_causes_setup(lanes);
      play_case();
      // +throughput measures any case's steady state as the workload's is measured
      if (test_name == "workload" || $test$plusargs("throughput")) begin
        $display("FIGURE lanes %0d", lanes);
        report_throughput(lanes);
      end
      if ($test$plusargs("max_mpdu"))
        report_throughput(lanes, "ccmp_max_mpdu_bytes_per_kcycle");
      play_next_case();
    end
    report_stall_causes();
    if (!shared.failed) begin
      report_timing();
      report_summary();
      $display("BENCH PASS");
    end
    $finish;
  end

  // Run time limit
  initial begin
    #(1.0);
    #(1000.0 * real'(watchdog_us) - 1.0);
    fail("watchdog: run time limit reached");
  end

  // Stall causes
  // Every clean receive stall must show one of the interface specification's causes at
  // the ports. Each MPDU is kept from its delimiter to its descriptor at its largest
  // size, and the one being landed at what has been accepted of it, so the bench never
  // counts fewer staging words than the block uses.
  localparam int STAGING_WORDS = 256 * `RXSEC_STAGING_BANKS;
  localparam int START_WINDOW = `RXSEC_START_WORDS;
  localparam int TAGS = 16;
  // rx_tready may stay low for the specification's lag after a cause ends: four cycles
  // after a tag is freed, one more for a beat that holds two records, and one for each
  // word written without taking a beat, at most four at an MPDU's end (the last payload
  // bytes, their padding, the MIC and its padding). Header decoding has no figure
  // there and must fit in the same allowance.
  localparam int STALL_GRACE = 4 + 1 + 4;
  localparam int LANDING_BYTES = 2048;
  localparam int MAX_MPDU_BYTES = 11454;
  // Words that may be on their way from the port to the writer: two input beats, the
  // decode stage, a half word held by the scanner, four records and four queued beats
  localparam int PATH_WORDS = 12;
  // The writer writes at most 32 bytes of an MPDU before it is allocated, so an MPDU
  // whose first byte was accepted longer ago than this has been allocated
  localparam int ALLOCATE_BYTES = 32 + 8 * PATH_WORDS;

  typedef struct {
    int length;
    int accepted;
    longint start;
    int fill;
    bit ended;
    bit protected_frame;
  } flight_t;

  flight_t     flight[$];
  bit          causes_on = 1'b0;
  bit          walk_lost = 1'b0;
  int          cause_lanes = 2;
  int          min_landing_mpdus = -1;
  int          walk_left = 0;
  int          walk_pad = 0;
  int          walk_have = 0;
  longint      walk_bytes = 0;
  logic [31:0] walk_delimiter = '0;
  int          unexplained_run = 0;
  int          unexplained_max = 0;
  int          landing_mpdus_max = 0;
  int          judged_cycles = 0;
  int          fill_only_cycles = 0;
  int          fill_cuts = 0;
  bit          room_short = 1'b0;
  bit          other_cause = 1'b0;

  function automatic void stall_causes_setup(input int lanes);
    causes_on = 1'b1;
    cause_lanes = lanes;
    if (!$value$plusargs("min_landing_mpdus=%d", min_landing_mpdus))
      min_landing_mpdus = -1;
  endfunction

  // Staging words of an MPDU at its largest: its bytes less the FCS and an 8-byte MIC,
  // and two blocks of padding
  function automatic int mpdu_words(input int length);
    return length == 0 ? 0 : 2 * ((length - 12 + 15) / 16 + 2);
  endfunction

  function automatic logic [7:0] delimiter_crc(input logic [15:0] bits);
    logic [7:0] crc;
    logic [7:0] reversed;
    crc = 8'hff;
    for (int i = 0; i < 16; i++)
      crc = crc[7] ^ bits[i] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    crc = ~crc;
    for (int i = 0; i < 8; i++)
      reversed[i] = crc[7 - i];
    return reversed;
  endfunction

  // A cut MPDU's region is filled with zero words up to its end, at most one word a
  // cycle, so its fill counts down from the words it may still write
  function automatic void cut_open_mpdu();
    int last;
    int words;
    last = flight.size() - 1;
    words = mpdu_words(flight[last].length);
    flight[last].ended = 1'b1;
    flight[last].fill = words - flight[last].accepted / 8 + PATH_WORDS;
    if (flight[last].fill > words)
      flight[last].fill = words;
    fill_cuts++;
  endfunction

  task automatic walk_byte(input logic [7:0] value);
    int length;
    walk_bytes++;
    if (walk_left > 0) begin
      flight[flight.size() - 1].accepted++;
      if (flight[flight.size() - 1].accepted == 2)
        flight[flight.size() - 1].protected_frame = value[6];
      walk_left--;
      if (walk_left == 0) begin
        flight[flight.size() - 1].ended = 1'b1;
        walk_pad = (4 - flight[flight.size() - 1].length % 4) % 4;
      end
    end else if (walk_pad > 0) begin
      walk_pad--;
    end else begin
      walk_delimiter[8 * walk_have +: 8] = value;
      walk_have++;
      if (walk_have == 4) begin
        walk_have = 0;
        length = int'({walk_delimiter[3:2], walk_delimiter[15:4]});
        if (walk_delimiter[31:24] == 8'h4e && walk_delimiter[23:16] == delimiter_crc(walk_delimiter[15:0])
            && length != 0) begin
          // A length error takes a tag and no staging
          if (length < 14 || length > MAX_MPDU_BYTES) begin
            flight.push_back('{length: 0, accepted: 0, start: walk_bytes, fill: 0, ended: 1'b1,
                               protected_frame: 1'b0});
          end else begin
            flight.push_back('{length: length, accepted: 0, start: walk_bytes, fill: 0, ended: 1'b0,
                               protected_frame: 1'b0});
            walk_left = length;
          end
        end
      end
    end
  endtask

  // Lost data cuts the open MPDU ahead of the flagged beat, and the search starts again
  // at that beat. A packet's end cuts its open MPDU.
  task automatic walk_beat();
    if (rx_tuser[3] === 1'b1 && walk_left > 0) begin
      cut_open_mpdu();
      walk_left = 0;
      walk_pad = 0;
      walk_have = 0;
    end
    for (int i = 0; i < 8; i++)
      if (rx_tkeep[i])
        walk_byte(rx_tdata[8 * i +: 8]);
    if (rx_tlast) begin
      if (walk_left > 0)
        cut_open_mpdu();
      walk_left = 0;
      walk_pad = 0;
      walk_have = 0;
    end
  endtask

  // The MPDU that the stalled beat continues, if open, is the next one to start or
  // the one being landed. The others are ahead of it.
  function automatic bit next_open();
    return flight.size() > 0 && !flight[flight.size() - 1].ended;
  endfunction

  function automatic bit filling();
    foreach (flight[i])
      if (flight[i].fill > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // An MPDU that may still wait for its allocation waits for a lane when it may be
  // decrypted and lanes plus one protected MPDUs are ahead of it. The parser may be
  // allocating one that lies ahead of the stalled beat, in the receive path.
  function automatic bit lane_wait();
    int protected_ahead;
    protected_ahead = 0;
    foreach (flight[i]) begin
      if (walk_bytes - flight[i].start <= ALLOCATE_BYTES
          && (flight[i].accepted < 2 || flight[i].protected_frame) && protected_ahead >= cause_lanes + 1)
        return 1'b1;
      protected_ahead += int'(flight[i].protected_frame);
    end
    return !next_open() && protected_ahead >= cause_lanes + 1;
  endfunction

  // Sets room_short for a lack of staging room and other_cause for the tag and lane
  // causes
  function automatic void judge_causes();
    int ahead;
    int words;
    int landed;
    int need;
    ahead = next_open() ? flight.size() - 1 : flight.size();
    words = 0;
    for (int i = 0; i < ahead; i++)
      words += mpdu_words(flight[i].length);
    need = mpdu_words(next_open() ? flight[flight.size() - 1].length : MAX_MPDU_BYTES);
    if (need > START_WINDOW)
      need = START_WINDOW;
    landed = next_open() ? (flight[flight.size() - 1].accepted + 7) / 8 + 4 : 0;
    room_short = STAGING_WORDS - words < need || (next_open() && STAGING_WORDS - words - landed < 2);
    other_cause = ahead >= TAGS || lane_wait();
  endfunction

  function automatic string flight_state();
    int words;
    words = 0;
    foreach (flight[i])
      words += mpdu_words(flight[i].length);
    return $sformatf("%0d MPDUs in flight of at most %0d staging words, %0s", flight.size(), words,
                     next_open() ? $sformatf("%0d bytes of the last accepted", flight[flight.size() - 1].accepted)
                                 : "the next not yet seen");
  endfunction

  always @(posedge clk) begin
    if (!causes_on) begin
      unexplained_run = 0;
    end else if (!monitor_on || !rst_n || core_reset_acted) begin
      flight.delete();
      walk_left = 0;
      walk_pad = 0;
      walk_have = 0;
      walk_bytes = 0;
      unexplained_run = 0;
    end else begin
      judge_causes();
      if (rx_tvalid === 1'b1 && rx_tready !== 1'b1 && pt_tready && desc_ready && !shared.install_open
          && !walk_lost) begin
        judged_cycles++;
        if (room_short || other_cause || filling()) begin
          unexplained_run = 0;
          if (!room_short && !other_cause)
            fill_only_cycles++;
        end else begin
          unexplained_run++;
          if (unexplained_run > unexplained_max)
            unexplained_max = unexplained_run;
          if (unexplained_run > STALL_GRACE)
            fail($sformatf("rx_tready low for %0d cycles with both outputs ready and no stall cause in sight: %s",
                           unexplained_run, flight_state()));
        end
        if (flight.size() > 0 && !flight[flight.size() - 1].ended
            && flight[flight.size() - 1].accepted >= LANDING_BYTES && flight.size() > landing_mpdus_max)
          landing_mpdus_max = flight.size();
      end else begin
        unexplained_run = 0;
      end

      // The writer fills one cut MPDU at a time, in order, and not while staging is full
      if (!room_short)
        foreach (flight[i])
          if (flight[i].fill > 0) begin
            flight[i].fill--;
            break;
          end

      if (rx_tvalid === 1'b1 && rx_tready === 1'b1)
        walk_beat();
      if (desc_valid === 1'b1 && desc_ready) begin
        if (flight.size() == 0)
          walk_lost = 1'b1;
        else
          void'(flight.pop_front());
      end
    end
  end

  // The most MPDUs in flight in a clean stall while the last of them was landing
  // (LANDING_BYTES or more accepted), which +min_landing_mpdus asks for
  task automatic report_stall_causes();
    if (!causes_on || shared.failed)
      return;
    $display("FIGURE rx_stall_judged_cycles %0d", judged_cycles);
    $display("FIGURE rx_stall_unexplained_cycles %0d", unexplained_max);
    if (min_landing_mpdus >= 0)
      $display("FIGURE rx_stall_landing_mpdus %0d", landing_mpdus_max);
    $display("FIGURE rx_stall_fill_cycles %0d", fill_only_cycles);
    $display("FIGURE rx_cut_mpdus %0d", fill_cuts);
    if (walk_lost)
      fail("stall causes: the delimiter walk lost its MPDUs (a descriptor with no MPDU)");
    else if (landing_mpdus_max < min_landing_mpdus)
      fail($sformatf("stall causes: at most %0d MPDUs in flight in a stall while one was landing, expected %0d",
                     landing_mpdus_max, min_landing_mpdus));
  endtask

  // Runs that play more cases (+then=NAME or +then=NAME,NAME) play each after both resets,
  // so that it starts from the state that its own run starts from
  task automatic play_next_case();
    string names;
    string name;
    int start;
    if (!$value$plusargs("then=%s", names))
      return;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",")
        continue;
      if (shared.failed)
        return;
      name = names.substr(start, i - 1);
      start = i + 1;
      report_summary();
      $display("then %s, after both resets", name);
      between_reg_edges();
      assert_resets(1'b1, 1'b1);
      #(RESET_MIN_NS);
      release_resets(1'b1, 1'b1);
      repeat (24) @(posedge clk);
      start_segment(name);
      play_case();
    end
  endtask

endmodule
