// Unit testbench of the register block: register map, key install, and the
// register port crossing under resets of either domain
`timescale 1ns / 1ps

module tb_regs;

  import rxsec_pkg::*;

  localparam int LANES = 4;
  localparam logic [31:0] CAPABILITY = 32'h5258_1044;
  localparam real REG_PERIOD = 5.0;
  localparam real MIN_RESET = 20.0;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [KEYMAP_W-1:0]    keymap;
  logic [CONTEXTS-1:0]    ctx_valid;
  logic [CONTEXTS-1:0]    ctx_gcmp;
  logic [CONTEXTS-1:0]    hold_ctx;
  logic                   ctx_inc_valid;
  logic [3:0]             ctx_inc_id;
  logic                   ctx_dec_valid;
  logic [3:0]             ctx_dec_id;
  logic [SESSIONS-1:0]    sess_valid;
  logic [SESSIONS*4-1:0]  sess_tid;
  logic [SESSIONS*4-1:0]  sess_ctx;
  logic [SESSIONS-1:0]    sess_start;
  logic [SESSIONS-1:0]    sess_stop;
  logic [11:0]            sess_start_sn;
  logic [SESSIONS-1:0]    bar_valid;
  logic [11:0]            bar_ssn;
  logic [15:0]            hole_timeout;
  logic [SESSIONS*12-1:0] sess_winstart;
  logic                   flush_req;
  logic [3:0]             flush_ctx;
  logic                   ks_start;
  logic [255:0]           ks_key;
  logic                   ks_gcmp;
  logic [3:0]             ks_ctx;
  logic                   ks_done;
  logic                   pn_init_valid;
  logic [3:0]             pn_init_ctx;
  logic [47:0]            pn_init_value;
  logic                   pn_init_done;
  logic [7:0]             stat_event;

  // Reset synchronizers and distribution as at the top
  logic core_rst_n_sync;
  logic core_rst_early;
  logic core_rst;
  logic reg_rst_n_sync;
  logic reg_rst;

  rxsec_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  assign core_rst_early = ~core_rst_n_sync;

  always @(posedge clk) begin
    core_rst <= core_rst_early;
  end

  rxsec_sync u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  always @(posedge reg_clk) begin
    reg_rst <= ~reg_rst_n_sync;
  end

  rxsec_regs #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .core_rst_early (core_rst_early),
    .rst            (core_rst),
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .keymap         (keymap),
    .ctx_valid      (ctx_valid),
    .ctx_gcmp       (ctx_gcmp),
    .hold_ctx       (hold_ctx),
    .ctx_inc_valid  (ctx_inc_valid),
    .ctx_inc_id     (ctx_inc_id),
    .ctx_dec_valid  (ctx_dec_valid),
    .ctx_dec_id     (ctx_dec_id),
    .sess_valid     (sess_valid),
    .sess_tid       (sess_tid),
    .sess_ctx       (sess_ctx),
    .sess_start     (sess_start),
    .sess_stop      (sess_stop),
    .sess_start_sn  (sess_start_sn),
    .bar_valid      (bar_valid),
    .bar_ssn        (bar_ssn),
    .hole_timeout   (hole_timeout),
    .sess_winstart  (sess_winstart),
    .request_full   (1'b0),
    .flush_req      (flush_req),
    .flush_ctx      (flush_ctx),
    .ks_start       (ks_start),
    .ks_key         (ks_key),
    .ks_gcmp        (ks_gcmp),
    .ks_ctx         (ks_ctx),
    .ks_done        (ks_done),
    .pn_init_valid  (pn_init_valid),
    .pn_init_ctx    (pn_init_ctx),
    .pn_init_value  (pn_init_value),
    .pn_init_done   (pn_init_done),
    .stat_event     (stat_event)
  );

  // Clocks, the core clock at a random phase
  real clk_phase;

  initial begin
    reg_clk = 1'b0;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    clk = 1'b0;
    clk_phase = real'($urandom % 740) / 1000.0;
    #(clk_phase);
    forever #0.370 clk = ~clk;
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %t: %s", $realtime, message);
    errors++;
  endtask

  // Core epochs: a new one starts whenever the block's own core reset rises
  // Stub checks start once the first core reset has ended
  bit   started = 1'b0;
  int   epoch = 0;
  real  core_reset_start = -1.0;
  real  core_reset_end = -1.0;
  logic core_in_reset_q;

  // Updated after the pulse monitor below, in the same process
  task automatic update_epoch();
    if (dut.rst_q && !core_in_reset_q) begin
      epoch++;
      core_reset_start = $realtime;
    end
    if (!dut.rst_q && core_in_reset_q) begin
      core_reset_end = $realtime;
      if (rst_n_rise >= 0.0) begin
        started = 1'b1;
      end
    end
    core_in_reset_q <= dut.rst_q;
  endtask


  // BAR pulses carry a tag in {session, bar_ssn}; each write uses a new one
  int  pulse_count [int];
  int  pulse_epoch [int];
  int  pulse_in_epoch [int];
  bit  tag_acked [int];

  always @(posedge clk) begin
    for (int i = 0; i < SESSIONS; i++) begin
      if (bar_valid[i] === 1'b1) begin
        int tag;
        tag = i * 4096 + int'(bar_ssn);
        if (tag_acked.exists(tag)) begin
          fail($sformatf("BAR tag %0d replayed after its acknowledge", tag));
        end
        if (pulse_epoch.exists(tag) && pulse_epoch[tag] == epoch) begin
          fail($sformatf("BAR tag %0d done twice in one core epoch", tag));
        end
        if (!pulse_count.exists(tag)) begin
          pulse_count[tag] = 0;
        end
        pulse_count[tag]++;
        pulse_epoch[tag] = epoch;
      end
    end
    update_epoch();
  end

  // Host on the register port
  logic host_abort;
  logic host_active;
  real  rst_n_fall;
  real  rst_n_rise;
  real  reg_rst_n_fall;

  initial begin
    rst_n_fall = -1.0;
    rst_n_rise = -1.0;
    reg_rst_n_fall = -1.0;
  end

  always @(negedge rst_n) begin
    rst_n_fall = $realtime;
  end

  always @(posedge rst_n) begin
    rst_n_rise = $realtime;
  end

  always @(negedge reg_rst_n) begin
    reg_rst_n_fall = $realtime;
    host_abort = 1'b1;
    host_active = 1'b0;
    reg_req = 1'b0;
  end

  // reg_ack only for a request that was up at the edge that raised it, for one cycle
  logic reg_ack_q;
  logic host_active_q;

  always @(posedge reg_clk) begin
    reg_ack_q <= reg_ack;
    host_active_q <= host_active;
    if (reg_ack === 1'b1 && reg_ack_q === 1'b1 && $realtime > 2.0 * MIN_RESET) begin
      fail("reg_ack high for two cycles");
    end
    if (reg_ack === 1'b1 && !host_active_q && $realtime > 2.0 * MIN_RESET) begin
      fail("reg_ack without a request");
    end
    if ($isunknown(reg_ack)) begin
      if (reg_rst_n_sync === 1'b1 && !reg_rst) begin
        fail("reg_ack unknown out of reset");
      end
    end
  end

  task automatic host_access(input bit now, input logic we, input logic [9:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output bit acked, output real start_time, output real ack_time);
    int cycles;
    if (!now) begin
      @(posedge reg_clk);
      #0.2;
    end
    while (reg_rst_n !== 1'b1) begin
      @(posedge reg_clk);
      #0.2;
    end
    host_abort = 1'b0;
    host_active = 1'b1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    start_time = $realtime - 0.2;
    acked = 1'b0;
    rdata = 32'hx;
    ack_time = -1.0;
    cycles = 0;
    while (!acked && !host_abort) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1 && !host_abort) begin
        acked = 1'b1;
        rdata = reg_rdata;
        ack_time = $realtime;
      end
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("access to %h not acknowledged after 2000 cycles", addr));
        host_abort = 1'b1;
      end
    end
    #0.2;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    host_active = 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    real start_time;
    real ack_time;
    host_access(1'b0, 1'b1, addr, data, rdata, acked, start_time, ack_time);
    if (!acked) begin
      fail($sformatf("write to %h lost", addr));
    end else if (rdata !== 32'h0) begin
      fail($sformatf("write to %h returned %h", addr, rdata));
    end
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] rdata);
    bit acked;
    real start_time;
    real ack_time;
    host_access(1'b0, 1'b0, addr, 32'h0, rdata, acked, start_time, ack_time);
    if (!acked) begin
      fail($sformatf("read of %h lost", addr));
    end
  endtask

  task automatic expect_read(input logic [9:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read %h: got %h, expected %h", addr, rdata, expected));
    end
  endtask

  // Tagged BAR write with the reset rules checked at its end
  int next_tag = 0;

  task automatic tagged_write(input bit now, output bit acked, output int tag, output real start_time);
    logic [31:0] rdata;
    real ack_time;
    int session;
    session = next_tag / 4096;
    tag = next_tag;
    next_tag = (next_tag + 1) % 16384;
    host_access(now, 1'b1, 10'h044 + 10'(session), 32'(tag % 4096), rdata, acked, start_time, ack_time);
    if (acked) begin
      tag_acked[tag] = 1'b1;
      if (!pulse_count.exists(tag)) begin
        fail($sformatf("BAR tag %0d acknowledged but never done", tag));
      end else if (pulse_epoch[tag] != epoch && !(ack_time < core_reset_start + 25.0)) begin
        fail($sformatf("BAR tag %0d acknowledged, but done only before the last core reset", tag));
      end
      // An access that started once rst_n had fallen is acknowledged only after the core reset
      if (rst_n_fall >= 0.0 && start_time >= rst_n_fall && (rst_n_rise < rst_n_fall || start_time < rst_n_rise)) begin
        if (!(ack_time > core_reset_end && core_reset_end > rst_n_fall)) begin
          fail($sformatf("BAR tag %0d started in the core reset and acknowledged at %t before it ended", tag, ack_time));
        end
      end
    end
  endtask

  task automatic checked_read();
    logic [31:0] rdata;
    bit acked;
    real start_time;
    real ack_time;
    host_access(1'b0, 1'b0, 10'h000, 32'h0, rdata, acked, start_time, ack_time);
    if (acked && rdata !== CAPABILITY) begin
      fail($sformatf("CAPABILITY read returned %h", rdata));
    end
  endtask

  // Stub of the parser and the replay check: MPDUs allocated and retired per context
  logic stubs_enable;
  int   model_outstanding [CONTEXTS];
  int   dec_rate;

  always @(posedge clk) begin
    if (core_rst) begin
      ctx_inc_valid <= 1'b0;
      ctx_dec_valid <= 1'b0;
    end else begin
      logic [3:0] inc_id;
      logic [3:0] dec_id;
      inc_id = 4'($urandom);
      dec_id = 4'($urandom);
      ctx_inc_valid <= stubs_enable && ($urandom % 4 == 0) && !hold_ctx[inc_id];
      ctx_inc_id <= inc_id;
      ctx_dec_valid <= stubs_enable && ($urandom % 100 < dec_rate) && (model_outstanding[dec_id] > 0);
      ctx_dec_id <= dec_id;
    end
  end

  always @(posedge clk) begin
    if (dut.rst_q) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        model_outstanding[c] = 0;
      end
    end else begin
      if (ctx_inc_valid === 1'b1) begin
        model_outstanding[ctx_inc_id]++;
      end
      if (ctx_dec_valid === 1'b1) begin
        model_outstanding[ctx_dec_id]--;
      end
    end
  end

  // Stub of the key schedule and of the replay check's PN writes
  int ks_countdown = -1;
  int pn_countdown = -1;
  int ks_starts = 0;
  int pn_inits = 0;
  real hold_release_time = -1.0;

  always @(posedge clk) begin
    ks_done <= 1'b0;
    pn_init_done <= 1'b0;
    if (core_rst) begin
      ks_countdown = -1;
      pn_countdown = -1;
    end else begin
      if (ks_start === 1'b1 && started) begin
        ks_starts++;
        ks_countdown = 30 + $urandom % 40;
        if (model_outstanding[ks_ctx] != 0) begin
          fail($sformatf("key schedule started with %0d MPDUs of context %0d outstanding", model_outstanding[ks_ctx], ks_ctx));
        end
        if (hold_ctx !== (16'h1 << ks_ctx) || ctx_valid[ks_ctx] !== 1'b0) begin
          fail("context not held or still valid at the key schedule start");
        end
      end
      if (pn_init_valid === 1'b1 && started) begin
        pn_inits++;
        pn_countdown = 3 + $urandom % 10;
      end
      if (ks_countdown == 0) begin
        ks_done <= 1'b1;
      end
      if (pn_countdown == 0) begin
        pn_init_done <= 1'b1;
      end
      if (ks_countdown >= 0) begin
        ks_countdown--;
      end
      if (pn_countdown >= 0) begin
        pn_countdown--;
      end
    end
  end

  logic [CONTEXTS-1:0] hold_ctx_q;

  always @(posedge clk) begin
    hold_ctx_q <= hold_ctx;
    if (hold_ctx_q != 16'h0 && hold_ctx == 16'h0) begin
      hold_release_time = $realtime;
    end
  end

  // Key install with the stubs
  task automatic install_test(input logic [3:0] context_id, input logic gcmp);
    logic [255:0] key;
    logic [47:0]  start_pn;
    logic [31:0]  rdata;
    bit acked;
    real start_time;
    real ack_time;
    int starts_before;
    dec_rate = 0;
    key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    start_pn = {$urandom, $urandom};
    for (int i = 0; i < 8; i++) begin
      reg_write(10'h008 + 10'(i), key[32*i +: 32]);
    end
    reg_write(10'h010, start_pn[31:0]);
    reg_write(10'h011, {16'h0, start_pn[47:32]});
    starts_before = ks_starts;
    wait (model_outstanding[context_id] > 0);
    reg_write(10'h012, {27'h0, gcmp, context_id});
    expect_read(10'h001, 32'h1);
    expect_read(10'h060 + 10'(context_id), 32'h0);
    if (hold_ctx !== (16'h1 << context_id) || flush_req !== 1'b1 || flush_ctx !== context_id) begin
      fail("install did not hold and flush its context");
    end
    if (ks_starts != starts_before && model_outstanding[context_id] != 0) begin
      fail("key schedule started while MPDUs were outstanding");
    end
    // A key write waits for the install, a key map write does not
    fork
      begin
        host_access(1'b0, 1'b1, 10'h00f, 32'h0bad_0bad, rdata, acked, start_time, ack_time);
        if (!acked || ack_time < hold_release_time || hold_release_time < start_time) begin
          fail("key write during an install was acknowledged before the install ended");
        end
      end
      begin
        repeat (200) @(posedge clk);
        dec_rate = 30;
      end
    join
    if (ks_starts != starts_before + 1) begin
      fail("key schedule not started exactly once");
    end
    if (ks_key !== {32'h0bad_0bad, key[223:0]}) begin
      fail("key staging wrong after the install");
    end
    expect_read(10'h001, 32'h0);
    expect_read(10'h060 + 10'(context_id), {30'h0, gcmp, 1'b1});
    if (ctx_valid[context_id] !== 1'b1 || ctx_gcmp[context_id] !== gcmp || hold_ctx !== 16'h0 || flush_req !== 1'b0) begin
      fail("context flags wrong after the install");
    end
    if (pn_init_value !== start_pn) begin
      fail("starting PN not presented");
    end
  endtask

  // Register map
  task automatic map_test();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [159:0] keymap_expected;
    logic [31:0] counts [8];
    expect_read(10'h000, CAPABILITY);
    expect_read(10'h001, 32'h0);
    expect_read(10'h002, 32'h0);
    expect_read(10'h010, 32'h0);
    expect_read(10'h011, 32'h0);
    for (int a = 0; a < 32; a++) begin
      expect_read(10'h020 + 10'(a), 32'h0);
    end
    for (int c = 0; c < 16; c++) begin
      expect_read(10'h060 + 10'(c), 32'h0);
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(10'h050 + 10'(i), 32'h0);
    end
    foreach (reserved_addresses[i]) begin
      reg_write(reserved_addresses[i], 32'hffff_ffff);
      expect_read(reserved_addresses[i], 32'h0);
    end
    for (int i = 0; i < 8; i++) begin
      reg_write(10'h008 + 10'(i), 32'h1111_1111 * i);
      expect_read(10'h008 + 10'(i), 32'h0);
    end
    expect_read(10'h012, 32'h0);

    // Read and write registers
    value = $urandom;
    reg_write(10'h002, value);
    expect_read(10'h002, {16'h0, value[15:0]});
    if (hole_timeout !== value[15:0]) begin
      fail("hole_timeout output");
    end
    value = $urandom;
    reg_write(10'h010, value);
    expect_read(10'h010, value);
    value = $urandom;
    reg_write(10'h011, value);
    expect_read(10'h011, {16'h0, value[15:0]});
    for (int a = 0; a < 32; a++) begin
      value = $urandom;
      keymap_expected[5*a +: 5] = value[4:0];
      reg_write(10'h020 + 10'(a), value);
    end
    for (int a = 0; a < 32; a++) begin
      expect_read(10'h020 + 10'(a), {27'h0, keymap_expected[5*a +: 5]});
    end
    if (keymap !== keymap_expected) begin
      fail("keymap output");
    end

    // Sessions: start and stop pulses. WinStart comes from the reorder stage while
    // the session is valid, and reads back as written once it has ended.
    sess_winstart = {12'habc, 12'h123, 12'h456, 12'h789};
    for (int s = 0; s < SESSIONS; s++) begin
      int starts;
      value = $urandom | 32'h1;
      session_pulses = 0;
      reg_write(10'h040 + 10'(s), value);
      expect_read(10'h040 + 10'(s), {11'h0, sess_winstart[12*s +: 12], value[8:1], 1'b1});
      if (session_pulses != 1 || last_session_pulse != {1'b1, 2'(s), value[20:9]}) begin
        fail($sformatf("session %0d start pulse", s));
      end
      if (sess_valid[s] !== 1'b1 || sess_tid[4*s +: 4] !== value[4:1] || sess_ctx[4*s +: 4] !== value[8:5]) begin
        fail($sformatf("session %0d outputs", s));
      end
      value = $urandom & ~32'h1;
      reg_write(10'h040 + 10'(s), value);
      expect_read(10'h040 + 10'(s), {11'h0, value[20:9], value[8:1], 1'b0});
      if (session_pulses != 2 || last_session_pulse[14] !== 1'b0) begin
        fail($sformatf("session %0d stop pulse", s));
      end
    end

    // Descriptor counters
    for (int i = 0; i < 8; i++) begin
      counts[i] = counters_model[i];
    end
    stat_enable = 1'b1;
    repeat (500) @(posedge clk);
    stat_enable = 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      reg_read(10'h050 + 10'(i), rdata);
      if (rdata !== counters_model[i] || counters_model[i] == counts[i]) begin
        fail($sformatf("counter %0d: got %0d, expected %0d", i, rdata, counters_model[i]));
      end
    end
  endtask

  logic [9:0] reserved_addresses [] = '{10'h003, 10'h007, 10'h013, 10'h01f, 10'h048, 10'h04f, 10'h058,
                                        10'h05f, 10'h070, 10'h0ff, 10'h100, 10'h3ff, 10'h220, 10'h250};

  // Session pulse monitor
  int          session_pulses;
  logic [14:0] last_session_pulse;

  always @(posedge clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (sess_start[s] === 1'b1 || sess_stop[s] === 1'b1) begin
        session_pulses++;
        last_session_pulse = {sess_start[s], 2'(s), sess_start_sn};
      end
    end
  end

  // Descriptor events
  logic stat_enable;
  logic [31:0] counters_model [8];

  always @(posedge clk) begin
    if (dut.rst_q) begin
      for (int i = 0; i < 8; i++) begin
        counters_model[i] = 0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (stat_event[i] === 1'b1) begin
          counters_model[i]++;
        end
      end
    end
    stat_event <= stat_enable ? 8'($urandom) : 8'h0;
  end

  // Resets against traffic
  task automatic pulse_reset(input bit core, input bit port, input real length);
    if (core) begin
      rst_n = 1'b0;
    end
    if (port) begin
      reg_rst_n = 1'b0;
    end
    #(length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // One tagged write with a reset of the given kind starting at an offset
  // from the access start, then an access in the first cycle after the reset
  task automatic reset_case(input bit core, input bit port, input real offset, input real length);
    bit acked;
    int tag;
    real start_time;
    real write_end;
    real reset_end;
    fork
      begin
        tagged_write(1'b0, acked, tag, start_time);
        write_end = $realtime;
      end
      begin
        @(posedge reg_clk);
        #(offset);
        pulse_reset(core, port, length);
        reset_end = $realtime;
      end
    join
    if (!acked && !port) begin
      fail($sformatf("tag %0d lost in a core reset alone", tag));
    end
    // First cycle after the reset ends, where the host has been idle long enough
    if (reset_end > write_end + REG_PERIOD || (port && !acked)) begin
      tagged_write(1'b1, acked, tag, start_time);
      if (!acked) begin
        fail("access in the first cycle after a reset lost");
      end
    end
    checked_read();
    tagged_write(1'b0, acked, tag, start_time);
  endtask

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    host_abort = 1'b0;
    host_active = 1'b0;
    stubs_enable = 1'b0;
    stat_enable = 1'b0;
    dec_rate = 30;
    sess_winstart = '0;
    session_pulses = 0;

    // Both resets at the minimum length from the start state
    #(MIN_RESET);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    map_test();

    // Install
    stubs_enable = 1'b1;
    repeat (100) @(posedge clk);
    install_test(4'd5, 1'b1);
    install_test(4'd0, 1'b0);
    install_test(4'd5, 1'b0);
    stubs_enable = 1'b0;
    dec_rate = 100;
    repeat (200) @(posedge clk);

    // The review case: both toggles 1 after an odd number of accesses, rst_n
    // falls 4 ns before a reg_clk edge and the host starts a write at that edge
    begin
      bit acked;
      int tag;
      real start_time;
      logic [31:0] rdata;
      while (dut.u_crossing.req_toggle !== 1'b1 || dut.u_crossing.ack_toggle !== 1'b1) begin
        reg_read(10'h000, rdata);
      end
      @(negedge reg_clk);
      fork
        begin
          @(posedge reg_clk);
          #1.0;
          pulse_reset(1'b1, 1'b0, MIN_RESET);
        end
        tagged_write(1'b0, acked, tag, start_time);
      join
      if (!acked || pulse_count[tag] != 1 || pulse_epoch[tag] != epoch) begin
        fail("review case: write not done exactly once after the core reset");
      end
    end

    // Each reset alone and both together, in each cycle of an access
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = -1; cycle < 10; cycle++) begin
        for (int fraction = 0; fraction < 3; fraction++) begin
          real offset;
          offset = cycle * REG_PERIOD + fraction * 1.7 + 0.1;
          if (offset < 0.0) begin
            offset = offset + REG_PERIOD;
          end
          reset_case(kind != 1, kind != 0, offset, MIN_RESET);
        end
      end
    end

    // Random resets, minimum length and longer
    for (int n = 0; n < 150; n++) begin
      int kind;
      real offset;
      real length;
      kind = $urandom % 3;
      offset = real'($urandom % 60000) / 1000.0;
      length = ($urandom % 2) ? MIN_RESET : MIN_RESET + real'($urandom % 40000) / 1000.0;
      reset_case(kind != 1, kind != 0, offset, length);
    end

    // Register map again after all of that
    expect_read(10'h000, CAPABILITY);
    reg_write(10'h002, 32'h1234);
    expect_read(10'h002, 32'h1234);

    if (errors == 0) begin
      $display("tb_regs: 1 passed, 0 failed (core clock phase %0.3f ns, %0d tagged writes)", clk_phase, next_tag);
    end else begin
      $display("tb_regs: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_regs failed");
    end
    $finish;
  end

endmodule
