// Unit testbench of rxsec_reorder and rxsec_replay together, against a reference of the window and replay rules
module reorder_tb;
  import rxsec_pkg::*;

  int errors = 0;
  int seed_rounds = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic                   cmpl_valid = 1'b0;
  logic                   cmpl_ready;
  logic [127:0]           cmpl_desc = '0;
  logic                   cmpl_session_candidate = 1'b0;
  logic [3:0]             cmpl_replay_class = '0;
  logic [SESSIONS-1:0]    sess_valid = '0;
  logic [SESSIONS*4-1:0]  sess_tid = '0;
  logic [SESSIONS*4-1:0]  sess_ctx = '0;
  logic [SESSIONS-1:0]    sess_start = '0;
  logic [SESSIONS-1:0]    sess_stop = '0;
  logic [11:0]            sess_start_sn = '0;
  logic [SESSIONS-1:0]    bar_valid = '0;
  logic [11:0]            bar_ssn = '0;
  logic [15:0]            hole_timeout = '0;
  logic                   flush_req = 1'b0;
  logic [3:0]             flush_ctx = '0;
  logic [15:0]            arrival_next = '0;
  logic [SESSIONS*12-1:0] sess_winstart;
  logic                   request_full;
  logic                   rel_valid;
  logic                   rel_ready;
  logic [127:0]           rel_desc;
  logic [3:0]             rel_class;
  logic                   pn_init_valid = 1'b0;
  logic [3:0]             pn_init_ctx = '0;
  logic [47:0]            pn_init_value = '0;
  logic                   pn_init_done;
  logic [127:0]           desc_data;
  logic                   desc_valid;
  logic                   desc_ready = 1'b0;
  logic                   ctx_dec_valid;
  logic [3:0]             ctx_dec_id;
  logic [7:0]             stat_event;
  logic                   probe_port_free;
  logic                   probe_read;
  logic [7:0]             probe_row;
  logic [47:0]            probe_counter;

  rxsec_reorder u_reorder (
    .clk                    (clk),
    .rst                    (rst),
    .cmpl_valid             (cmpl_valid),
    .cmpl_ready             (cmpl_ready),
    .cmpl_desc              (cmpl_desc),
    .cmpl_session_candidate (cmpl_session_candidate),
    .cmpl_replay_class      (cmpl_replay_class),
    .sess_valid             (sess_valid),
    .sess_tid               (sess_tid),
    .sess_ctx               (sess_ctx),
    .sess_start             (sess_start),
    .sess_stop              (sess_stop),
    .sess_start_sn          (sess_start_sn),
    .bar_valid              (bar_valid),
    .bar_ssn                (bar_ssn),
    .hole_timeout           (hole_timeout),
    .flush_req              (flush_req),
    .flush_ctx              (flush_ctx),
    .arrival_next           (arrival_next),
    .sess_winstart          (sess_winstart),
    .request_full           (request_full),
    .rel_valid              (rel_valid),
    .rel_ready              (rel_ready),
    .rel_desc               (rel_desc),
    .rel_class              (rel_class),
    .probe_port_free        (probe_port_free),
    .probe_read             (probe_read),
    .probe_row              (probe_row),
    .probe_counter          (probe_counter)
  );

  rxsec_replay u_replay (
    .clk             (clk),
    .rst             (rst),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_desc        (rel_desc),
    .rel_class       (rel_class),
    .pn_init_valid   (pn_init_valid),
    .pn_init_ctx     (pn_init_ctx),
    .pn_init_value   (pn_init_value),
    .pn_init_done    (pn_init_done),
    .desc_data       (desc_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .ctx_dec_valid   (ctx_dec_valid),
    .ctx_dec_id      (ctx_dec_id),
    .stat_event      (stat_event),
    .probe_port_free (probe_port_free),
    .probe_read      (probe_read),
    .probe_row       (probe_row),
    .probe_counter   (probe_counter)
  );

  // Descriptor fields
  localparam int TID_LSB = 64;
  localparam int CTX_LSB = 68;
  localparam int DECRYPTED = 75;
  localparam int GOOD = 112;
  localparam int REPLAY = 120;
  localparam int OLD = 121;
  localparam int DUPLICATE = 122;
  localparam int FLUSHED = 123;
  localparam int PROTECTED = 125;

  // Contexts with a key, as the parser sees them at allocation. The parser clears the
  // candidate flag of an unprotected frame whose context has a key or is being installed,
  // so the reference match never reads this.
  logic [CONTEXTS-1:0] keyed = '0;

  // Reference model
  logic         ref_active [SESSIONS];
  logic [3:0]   ref_tid [SESSIONS];
  logic [3:0]   ref_ctx [SESSIONS];
  logic [11:0]  ref_start [SESSIONS];
  logic         ref_held [SESSIONS][128];
  logic [127:0] ref_slot [SESSIONS][128];
  logic [47:0]  ref_counter [CONTEXTS][16];
  logic [127:0] expected [$];
  int           expected_decrypted = 0;
  int           expected_replay = 0;
  int           expected_window = 0;
  int           expected_usable = 0;
  int           flushed_seen = 0;
  int           expected_early = 0;

  function automatic void emit(logic [127:0] d, logic [3:0] class_id);
    if (d[DECRYPTED] && d[GOOD] && !d[REPLAY] && !d[OLD] && !d[DUPLICATE]) begin
      if (d[47:0] > ref_counter[d[CTX_LSB +: 4]][class_id]) begin
        ref_counter[d[CTX_LSB +: 4]][class_id] = d[47:0];
      end else begin
        d[REPLAY] = 1'b1;
      end
    end
    if (!d[DECRYPTED]) begin
      d[CTX_LSB +: 4] = 4'd0;
    end
    expected_decrypted += d[DECRYPTED];
    expected_replay    += d[REPLAY];
    expected_window    += d[OLD] || d[DUPLICATE];
    expected_usable    += d[GOOD] && !d[REPLAY] && !d[OLD] && !d[DUPLICATE];
    expected.push_back(d);
  endfunction

  function automatic logic [127:0] mark(logic [127:0] d, int s);
    d[77]    = 1'b1;
    d[79:78] = 2'(s);
    return d;
  endfunction

  function automatic int held_total(int s);
    int n;
    n = 0;
    for (int i = 0; i < 128; i++) begin
      n += ref_held[s][i];
    end
    return n;
  endfunction

  function automatic void release_slot(int s, logic flushed);
    logic [127:0] d;
    int i;
    i = int'(ref_start[s][6:0]);
    if (ref_held[s][i]) begin
      d = mark(ref_slot[s][i], s);
      d[FLUSHED] = flushed;
      ref_held[s][i] = 1'b0;
      emit(d, d[TID_LSB +: 4]);
    end
    ref_start[s] = ref_start[s] + 1'b1;
  endfunction

  function automatic void run(int s);
    while (ref_held[s][ref_start[s][6:0]]) begin
      release_slot(s, 1'b0);
    end
  endfunction

  function automatic void move(int s, logic [11:0] target);
    while (ref_start[s] != target) begin
      if (held_total(s) == 0) begin
        ref_start[s] = target;
      end else begin
        release_slot(s, 1'b1);
      end
    end
    run(s);
  endfunction

  function automatic void empty(int s);
    while (held_total(s) != 0) begin
      release_slot(s, 1'b1);
    end
  endfunction

  // A frame that has already moved the window is not checked early again
  function automatic void place(int s, logic [127:0] d, logic [3:0] class_id, logic checked = 1'b0);
    logic [11:0] sn;
    logic [11:0] distance;
    logic        acts;
    sn = d[59:48];
    distance = sn - ref_start[s];

    // early replay check
    acts = distance == 0 || (distance < 128 && !ref_held[s][sn[6:0]]) ||
           (distance >= 128 && distance < 2048);
    if (!checked && d[DECRYPTED] && acts && d[47:0] <= ref_counter[d[CTX_LSB +: 4]][class_id]) begin
      d = mark(d, s);
      d[REPLAY] = 1'b1;
      expected_early++;
      emit(d, class_id);
      return;
    end

    if (distance == 0) begin
      emit(mark(d, s), class_id);
      ref_start[s] = ref_start[s] + 1'b1;
      run(s);
    end else if (distance < 128) begin
      if (ref_held[s][sn[6:0]]) begin
        d = mark(d, s);
        d[DUPLICATE] = 1'b1;
        emit(d, class_id);
      end else begin
        ref_held[s][sn[6:0]] = 1'b1;
        ref_slot[s][sn[6:0]] = d;
      end
    end else if (distance < 2048) begin
      move(s, sn - 12'd127);
      place(s, d, class_id, 1'b1);
    end else begin
      d = mark(d, s);
      d[OLD] = 1'b1;
      emit(d, class_id);
    end
  endfunction

  function automatic void ref_complete(logic [127:0] d, logic candidate, logic [3:0] class_id);
    for (int s = 0; s < SESSIONS; s++) begin
      if (ref_active[s] && candidate && d[GOOD] && d[TID_LSB +: 4] == ref_tid[s] &&
          d[CTX_LSB +: 4] == ref_ctx[s] && (d[DECRYPTED] || !d[PROTECTED])) begin
        place(s, d, class_id);
        return;
      end
    end
    emit(d, class_id);
  endfunction

  // Completion driver
  typedef struct {
    logic [127:0] desc;
    logic         candidate;
    logic [3:0]   class_id;
  } completion_t;

  completion_t to_send [$];
  int          gap_mode = 1;
  logic        cmpl_hold = 1'b0;
  logic        cmpl_ready_seen = 1'b0;
  int          received_flags = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (cmpl_valid && cmpl_ready_seen) begin
        cmpl_valid <= 1'b0;
      end
      if ((!cmpl_valid || cmpl_ready_seen) && to_send.size() != 0 && !cmpl_hold &&
          $urandom_range(gap_mode) == 0) begin
        completion_t c;
        c = to_send.pop_front();
        cmpl_valid             <= 1'b1;
        cmpl_desc              <= c.desc;
        cmpl_session_candidate <= c.candidate;
        cmpl_replay_class      <= c.class_id;
      end
    end
  end

  always @(posedge clk) begin
    cmpl_ready_seen <= cmpl_valid && cmpl_ready;
  end

  int generated = 0;
  int accepted_count = 0;

  always @(posedge clk) begin
    if (cmpl_valid && cmpl_ready) begin
      accepted_count <= accepted_count + 1;
    end
  end

  task automatic send(logic [127:0] d, logic candidate, logic [3:0] class_id);
    completion_t c;
    // Sixteen tags: no more MPDUs arrive than wait for their completion
    while (generated - accepted_count >= TAGS) begin
      @(negedge clk);
    end
    d[111:96] = 16'(generated);
    c.desc      = d;
    c.candidate = candidate;
    c.class_id  = class_id;
    to_send.push_back(c);
    ref_complete(d, candidate, class_id);
    generated++;
    arrival_next <= 16'(generated);
    @(negedge clk);
  endtask

  function automatic logic [127:0] random_desc();
    logic [127:0] d;
    d = {$urandom, $urandom, $urandom, $urandom};
    d[79:77]   = '0;
    d[123:120] = '0;
    d[119:112] = 8'h01;
    return d;
  endfunction

  logic [47:0] next_pn [CONTEXTS];

  // A good frame of session s with sequence number sn
  task automatic send_session(int s, logic [11:0] sn, logic replayed = 1'b0);
    logic [127:0] d;
    d = random_desc();
    d[59:48] = sn;
    d[TID_LSB +: 4] = ref_tid[s];
    d[CTX_LSB +: 4] = ref_ctx[s];
    d[DECRYPTED] = 1'b1;
    d[PROTECTED] = 1'b1;
    next_pn[ref_ctx[s]] = next_pn[ref_ctx[s]] + 48'd1 + 48'($urandom_range(3));
    // A replay's PN lies up to 200 behind, never below 0, so that it doesn't wrap to a PN
    // near 2^48 and saturate the counter
    d[47:0] = !replayed ? next_pn[ref_ctx[s]] :
              next_pn[ref_ctx[s]] > 48'd200 ? next_pn[ref_ctx[s]] - 48'd200 : 48'd0;
    send(d, 1'b1, ref_tid[s]);
  endtask

  // A good frame of session s with a chosen packet number
  function automatic logic [127:0] session_frame(int s, logic [11:0] sn, logic [47:0] pn);
    logic [127:0] d;
    d = random_desc();
    d[59:48] = sn;
    d[TID_LSB +: 4] = ref_tid[s];
    d[CTX_LSB +: 4] = ref_ctx[s];
    d[DECRYPTED] = 1'b1;
    d[PROTECTED] = 1'b1;
    d[47:0] = pn;
    return d;
  endfunction

  task automatic send_other();
    logic [127:0] d;
    int kind;
    logic candidate;
    d = random_desc();
    kind = $urandom_range(5);
    candidate = $urandom_range(1);
    d[DECRYPTED] = kind < 4;
    d[PROTECTED] = kind < 4 || kind == 5;
    if (kind == 3) begin
      d[119:112] = 8'h02 << $urandom_range(5);
    end
    d[CTX_LSB +: 4] = 4'(8 + $urandom_range(7));

    // Some unprotected frames take a session's TID and context, which keep their flag
    // only where the context has no key
    if (kind == 4 && $urandom_range(3) == 0) begin
      int s;
      s = $urandom_range(SESSIONS - 1);
      d[TID_LSB +: 4] = ref_tid[s];
      d[CTX_LSB +: 4] = ref_ctx[s];
    end
    if (kind == 4) begin
      candidate = candidate && !keyed[d[CTX_LSB +: 4]];
    end
    if (d[DECRYPTED]) begin
      next_pn[d[CTX_LSB +: 4]] = next_pn[d[CTX_LSB +: 4]] + 48'd1;
      d[47:0] = $urandom_range(7) == 0 ? next_pn[d[CTX_LSB +: 4]] - 48'd3 : next_pn[d[CTX_LSB +: 4]];
    end else begin
      d[47:0] = '0;
    end
    send(d, candidate, candidate ? d[TID_LSB +: 4] : 4'd15);
  endtask

  // A session frame that fails or is not decrypted
  task automatic send_session_failed(int s);
    logic [127:0] d;
    d = random_desc();
    d[59:48] = ref_start[s] + 12'($urandom_range(20));
    d[TID_LSB +: 4] = ref_tid[s];
    d[CTX_LSB +: 4] = ref_ctx[s];
    d[DECRYPTED] = 1'b1;
    d[PROTECTED] = 1'b1;
    d[47:0] = next_pn[ref_ctx[s]] + 48'd1000;
    d[119:112] = 8'h02 << $urandom_range(3);
    send(d, 1'b1, ref_tid[s]);
  endtask

  // Requests queue in the order made. The register block holds a write while
  // the queue is full, and so do the scenarios. A request is compared with
  // the completions two cycles after it is made, and in the block no MPDU
  // allocated after it completes that soon, so the scenarios wait as long.
  task automatic wait_room();
    repeat (2) @(negedge clk);
    while (request_full) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_start(int s, logic [11:0] sn, logic [3:0] tid, logic [3:0] ctx);
    sess_valid[s]        <= 1'b1;
    sess_tid[s*4 +: 4]   <= tid;
    sess_ctx[s*4 +: 4]   <= ctx;
    sess_start[s]        <= 1'b1;
    sess_start_sn        <= sn;
    if (ref_active[s]) begin
      empty(s);
    end else begin
      for (int i = 0; i < 128; i++) begin
        ref_held[s][i] = 1'b0;
      end
    end
    ref_active[s] = 1'b1;
    ref_tid[s]    = tid;
    ref_ctx[s]    = ctx;
    ref_start[s]  = sn;
    @(negedge clk);
    sess_start <= '0;
    wait_room();
  endtask

  task automatic pulse_stop(int s);
    sess_valid[s] <= 1'b0;
    sess_stop[s]  <= 1'b1;
    empty(s);
    ref_active[s] = 1'b0;
    @(negedge clk);
    sess_stop <= '0;
    wait_room();
  endtask

  task automatic pulse_bar(int s, logic [11:0] ssn, logic wait_for_room = 1'b1);
    logic [11:0] distance;
    bar_valid[s] <= 1'b1;
    bar_ssn      <= ssn;
    distance = ssn - ref_start[s];
    if (ref_active[s] && distance != 0 && distance < 2048) begin
      move(s, ssn);
    end
    @(negedge clk);
    bar_valid <= '0;
    if (wait_for_room) begin
      wait_room();
    end else begin
      @(negedge clk);
    end
  endtask

  task automatic flush_begin(logic [3:0] ctx);
    flush_req <= 1'b1;
    flush_ctx <= ctx;
    for (int s = 0; s < SESSIONS; s++) begin
      if (ref_active[s] && ref_ctx[s] == ctx) begin
        empty(s);
      end
    end
    wait_room();
  endtask

  // The register block keeps the request up until the context has drained
  task automatic flush_end();
    repeat (3) @(negedge clk);
    while (u_reorder.queue_count != 0) begin
      @(negedge clk);
    end
    repeat ($urandom_range(20)) @(negedge clk);
    flush_req <= 1'b0;
    @(negedge clk);
  endtask

  task automatic do_flush(logic [3:0] ctx);
    flush_begin(ctx);
    flush_end();
  endtask

  task automatic pn_install(logic [3:0] ctx, logic [47:0] value);
    pn_init_valid <= 1'b1;
    pn_init_ctx   <= ctx;
    pn_init_value <= value;
    for (int c = 0; c < 16; c++) begin
      ref_counter[ctx][c] = value;
    end
    next_pn[ctx] = value;
    @(negedge clk);
    pn_init_valid <= 1'b0;
    while (!pn_init_done) begin
      @(negedge clk);
    end
  endtask

  // Output checker
  string scenario = "reset";
  int received = 0;
  int seen_decrypted = 0;
  int seen_events [8];
  logic output_stall = 1'b0;

  always @(negedge clk) begin
    desc_ready <= output_stall ? $urandom_range(9) == 0 : $urandom_range(3) != 0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (desc_valid && desc_ready) begin
        if (expected.size() == 0) begin
          $error("%s: descriptor %0d not expected: %h", scenario, received, desc_data);
          errors++;
        end else begin
          logic [127:0] e;
          e = expected.pop_front();
          if (desc_data != e) begin
            $error("%s: descriptor %0d: %h, expected %h", scenario, received, desc_data, e);
            errors++;
          end
          flushed_seen += desc_data[FLUSHED];
        end
        received++;
      end
      seen_decrypted += ctx_dec_valid;
      for (int b = 0; b < 8; b++) begin
        seen_events[b] += stat_event[b];
      end
    end
  end

  // Watchdog
  // The stall limit is above drain_all's, so a missing descriptor is reported
  // there first and the run goes on. The cycle limit ends a run that never stalls.
  localparam int STALL_LIMIT = 30000;
  int cycle_limit = 1000000;
  int cycles_run = 0;
  int stalled = 0;

  always @(posedge clk) begin
    cycles_run <= cycles_run + 1;
    if (rst || (cmpl_valid && cmpl_ready) || (desc_valid && desc_ready)) begin
      stalled <= 0;
    end else begin
      stalled <= stalled + 1;
    end
    if (stalled == STALL_LIMIT || cycles_run == cycle_limit) begin
      $fatal(1, "FAIL watchdog in %s: %0d cycles without a completion or descriptor taken, %0d cycles run, %0d completions waiting, %0d descriptors expected",
             scenario, stalled, cycles_run, to_send.size(), expected.size());
    end
  end

  task automatic drain_all(int limit = 20000);
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || to_send.size() != 0 || cmpl_valid) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%s: %0d descriptors still expected", scenario, expected.size());
      errors++;
      expected.delete();
    end
  endtask

  // Scenarios
  task automatic scenario_window();
    logic [11:0] base;
    base = 12'd4090;
    pulse_start(0, base, 4'd5, 4'd1);
    // in order, across the sequence number wrap
    for (int i = 0; i < 8; i++) begin
      send_session(0, base + 12'(i));
    end
    // a hole, then the hole filled
    send_session(0, base + 12'd10);
    send_session(0, base + 12'd9);
    send_session(0, base + 12'd11);
    send_other();
    send_session(0, base + 12'd8);
    // duplicate of a held frame, and an old frame
    send_session(0, base + 12'd14);
    send_session(0, base + 12'd14);
    send_session(0, base + 12'd3);
    send_session(0, base + 12'd2000);
    // failed and unprotected frames of the session pass straight through
    send_session_failed(0);
    unprotected(0, base + 12'd20);
    // beyond the window: moves to SN - 127
    send_session(0, base + 12'd300);
    send_session(0, base + 12'd301);
    send_session(0, base + 12'd174);
    // a replayed PN inside the session
    send_session(0, base + 12'd302, 1'b1);
    drain_all();
    pulse_stop(0);
    drain_all();
  endtask

  task automatic scenario_unprotected_session();
    // an unprotected session while its context has no key
    pulse_start(1, 12'd100, 4'd3, 4'd2);
    for (int i = 0; i < 6; i++) begin
      unprotected(1, 12'd100 + 12'(5 - i));
    end
    drain_all();
    pulse_stop(1);
    drain_all();
  endtask

  task automatic scenario_requests();
    pulse_start(2, 12'd50, 4'd7, 4'd3);
    send_session(2, 12'd52);
    send_session(2, 12'd53);
    send_session(2, 12'd60);
    // block-ack request behind held frames, then one far behind (ignored)
    pulse_bar(2, 12'd53);
    send_session(2, 12'd55);
    pulse_bar(2, 12'd3000);
    send_session(2, 12'd61);
    drain_all();
    // session end releases the held frames
    pulse_stop(2);
    drain_all();
    // install flush while a hole is held
    pulse_start(2, 12'd0, 4'd7, 4'd3);
    send_session(2, 12'd2);
    send_session(2, 12'd5);
    send_session(2, 12'd4);
    do_flush(4'd3);
    send_session(2, 12'd6);
    drain_all();
    // a restart while frames are held releases them first
    send_session(2, 12'd9);
    pulse_start(2, 12'd500, 4'd7, 4'd3);
    send_session(2, 12'd500);
    drain_all();
    pulse_stop(2);
    drain_all();
  endtask

  task automatic scenario_timeout();
    int start_time;
    int release_time;
    hole_timeout = 16'd2;
    pulse_start(3, 12'd10, 4'd1, 4'd4);
    send_session(3, 12'd12);
    send_session(3, 12'd13);
    while (u_reorder.held_count[3] == 0) begin
      @(posedge clk);
    end
    start_time = $time / 10;
    // the reference moves the window when the timer fires
    ref_start[3] = 12'd12;
    run(3);
    while (received_flags == 0) begin
      @(negedge clk);
      if ($time / 10 - start_time > 5000) begin
        break;
      end
    end
    release_time = $time / 10;
    if (release_time - start_time < 2048 || release_time - start_time > 2048 + 30) begin
      $error("hole timeout released after %0d cycles, expected about 2048", release_time - start_time);
      errors++;
    end
    $display("hole timeout released after %0d cycles", release_time - start_time);
    drain_all();
    hole_timeout = 16'd0;
    pulse_stop(3);
    drain_all();
  endtask

  always @(posedge clk) begin
    if (desc_valid && desc_ready && desc_data[77] && desc_data[79:78] == 2'd3) begin
      received_flags <= received_flags + 1;
    end
  end

  // A full window flushed on one class while a key install writes counters
  task automatic scenario_install();
    pulse_start(0, 12'd1000, 4'd6, 4'd1);
    for (int i = 1; i < 128; i++) begin
      send_session(0, 12'd1000 + 12'(i));
    end
    while (to_send.size() != 0 || cmpl_valid) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    pulse_bar(0, 12'd1000 + 12'd200);
    repeat (30) @(negedge clk);
    pn_install(4'd9, 48'h0000_1234_5678);
    begin
      logic [127:0] d;
      for (int i = 0; i < 4; i++) begin
        d = random_desc();
        d[DECRYPTED] = 1'b1;
        d[PROTECTED] = 1'b1;
        d[CTX_LSB +: 4] = 4'd9;
        d[47:0] = i[0] ? 48'h0000_1234_5000 : 48'h0000_1234_5679 + 48'(i);
        send(d, 1'b0, 4'd15);
      end
    end
    drain_all();
    pulse_stop(0);
    drain_all();
  endtask

  // Requests that wait behind a completion held back, so that they fall due
  // together
  task automatic hold_ahead();
    logic [127:0] d;
    d = random_desc();
    d[DECRYPTED] = 1'b0;
    d[PROTECTED] = 1'b0;
    d[47:0] = '0;
    cmpl_hold = 1'b1;
    send(d, 1'b0, 4'd15);
  endtask

  // An unprotected QoS frame with session s's TID, flagged as the parser would flag it
  task automatic unprotected(int s, logic [11:0] sn);
    logic [127:0] d;
    d = random_desc();
    d[59:48] = sn;
    d[TID_LSB +: 4] = ref_tid[s];
    d[CTX_LSB +: 4] = ref_ctx[s];
    d[DECRYPTED] = 1'b0;
    d[PROTECTED] = 1'b0;
    d[47:0] = '0;
    send(d, !keyed[ref_ctx[s]], ref_tid[s]);
  endtask

  task automatic wait_held(int s, int count);
    while (u_reorder.held_count[s] != 7'(count)) begin
      @(negedge clk);
    end
  endtask

  // One session's requests act in the order they were made
  task automatic scenario_order();
    scenario = "two BARs while one waits";
    pulse_start(0, 12'd0, 4'd3, 4'd4);
    send_session(0, 12'd5);
    send_session(0, 12'd6);
    wait_held(0, 2);
    hold_ahead();
    pulse_bar(0, 12'd100);
    pulse_bar(0, 12'd40);
    cmpl_hold = 1'b0;
    send_session(0, 12'd60);
    drain_all();
    pulse_stop(0);
    drain_all();

    scenario = "two starts while one waits";
    hold_ahead();
    pulse_start(1, 12'd100, 4'd3, 4'd2);
    unprotected(1, 12'd100);
    pulse_start(1, 12'd500, 4'd3, 4'd2);
    cmpl_hold = 1'b0;
    drain_all();
    pulse_stop(1);
    drain_all();

    scenario = "BAR then restart";
    pulse_start(0, 12'd100, 4'd3, 4'd4);
    send_session(0, 12'd102);
    send_session(0, 12'd103);
    send_session(0, 12'd106);
    wait_held(0, 3);
    hold_ahead();
    pulse_bar(0, 12'd104);
    pulse_start(0, 12'd101, 4'd3, 4'd4);
    send_session(0, 12'd101);
    cmpl_hold = 1'b0;
    drain_all();

    scenario = "install flush then BAR";
    pulse_start(0, 12'd102, 4'd3, 4'd4);
    send_session(0, 12'd104);
    send_session(0, 12'd105);
    wait_held(0, 2);
    hold_ahead();
    flush_begin(4'd4);
    pulse_bar(0, 12'd104);
    cmpl_hold = 1'b0;
    flush_end();
    drain_all();

    scenario = "BAR then session end";
    pulse_start(0, 12'd106, 4'd3, 4'd4);
    send_session(0, 12'd108);
    send_session(0, 12'd109);
    wait_held(0, 2);
    hold_ahead();
    pulse_bar(0, 12'd108);
    pulse_stop(0);
    cmpl_hold = 1'b0;
    drain_all();

    scenario = "install flush then hole timeout";
    hole_timeout = 16'd2;
    pulse_start(0, 12'd100, 4'd3, 4'd4);
    send_session(0, 12'd102);
    send_session(0, 12'd103);
    wait_held(0, 2);
    repeat (300) @(negedge clk);
    hold_ahead();
    flush_begin(4'd4);
    repeat (2000) @(negedge clk);
    cmpl_hold = 1'b0;
    flush_end();
    drain_all();

    scenario = "hole timeout then BAR";
    pulse_start(0, 12'd104, 4'd3, 4'd4);
    send_session(0, 12'd106);
    wait_held(0, 1);
    hold_ahead();
    repeat (2300) @(negedge clk);
    ref_start[0] = 12'd106;
    run(0);
    pulse_bar(0, 12'd107);
    cmpl_hold = 1'b0;
    drain_all();

    scenario = "hole timeout while a restart waits";
    pulse_start(0, 12'd100, 4'd3, 4'd4);
    send_session(0, 12'd102);
    wait_held(0, 1);
    repeat (1400) @(negedge clk);
    hold_ahead();
    pulse_start(0, 12'd500, 4'd3, 4'd4);
    send_session(0, 12'd501);
    send_session(0, 12'd502);
    repeat (900) @(negedge clk);
    cmpl_hold = 1'b0;
    repeat (400) @(negedge clk);
    send_session(0, 12'd500);
    drain_all();

    scenario = "hole timeout while a BAR waits";
    pulse_start(0, 12'd200, 4'd3, 4'd4);
    send_session(0, 12'd202);
    send_session(0, 12'd204);
    wait_held(0, 2);
    hold_ahead();
    pulse_bar(0, 12'd202);
    repeat (2300) @(negedge clk);
    cmpl_hold = 1'b0;
    repeat (400) @(negedge clk);
    send_session(0, 12'd203);
    drain_all();
    hole_timeout = 16'd0;
    pulse_stop(0);
    drain_all();

    // Allocated while context 4 is installed, the frame has no flag and leaves outside
    scenario = "unprotected frame during an install";
    pulse_start(0, 12'd100, 4'd3, 4'd4);
    send_session(0, 12'd100);
    drain_all();
    flush_begin(4'd4);
    unprotected(0, 12'd1100);
    drain_all();
    flush_end();
    send_session(0, 12'd101);
    drain_all();
    pulse_stop(0);
    drain_all();

    // SN 201 is allocated before the first install of context 5 and keeps its flag, so it
    // is released in session when it completes during the install. SN 202, allocated
    // during the install, has none and leaves outside.
    scenario = "unprotected frame ahead of a first install";
    pulse_start(1, 12'd200, 4'd3, 4'd5);
    unprotected(1, 12'd200);
    drain_all();
    hold_ahead();
    unprotected(1, 12'd201);
    keyed[5] = 1'b1;
    flush_begin(4'd5);
    unprotected(1, 12'd202);
    cmpl_hold = 1'b0;
    flush_end();
    send_session(1, 12'd202);
    send_session(1, 12'd203);
    drain_all();
    if (sess_winstart[12 +: 12] != 12'd204) begin
      $error("%s: WinStart %0d, expected 204", scenario, sess_winstart[12 +: 12]);
      errors++;
    end
    pulse_stop(1);
    drain_all();

    scenario = "full request queue";
    pulse_start(0, 12'd102, 4'd3, 4'd4);
    send_session(0, 12'd103);
    wait_held(0, 1);
    hold_ahead();
    for (int i = 0; i < 8; i++) begin
      pulse_bar(0, 12'd110 + 12'(10 * i), 1'b0);
    end
    if (!request_full) begin
      $error("%s: the queue holds 8 requests but is not full", scenario);
      errors++;
    end
    cmpl_hold = 1'b0;
    wait_room();
    pulse_bar(0, 12'd300);
    send_session(0, 12'd300);
    drain_all();
    pulse_stop(0);
    drain_all();
  endtask

  // Early replay check
  logic [11:0] case_sn;
  logic [47:0] case_pn;
  logic [127:0] case_frames [int];

  task automatic begin_case(int s, string name, logic [11:0] sn, logic [3:0] tid, logic [3:0] ctx);
    scenario = $sformatf("%s, session %0d", name, s);
    pulse_start(s, sn, tid, ctx);
    case_sn = sn;
    case_pn = ref_counter[ctx][tid] + 48'h0001_0000_0000;
    case_frames.delete();
  endtask

  // The session is stopped after each case, so a frame left held fails in its own case
  task automatic end_case(int s);
    int quiet;
    drain_all();
    pulse_stop(s);

    // a slot read out is not yet valid at the replay check for a few cycles
    quiet = 0;
    while (quiet < 8) begin
      @(negedge clk);
      quiet = u_reorder.held_count[s] != 0 || rel_valid || desc_valid ? 0 : quiet + 1;
    end
    drain_all();
  endtask

  // Genuine frames of a case take PNs in sequence number order
  task automatic genuine(int s, int offset);
    logic [127:0] d;
    d = session_frame(s, case_sn + 12'(offset), case_pn + 48'(offset));
    case_frames[offset] = d;
    send(d, 1'b1, ref_tid[s]);
  endtask

  // A recorded frame sent again under another sequence number
  task automatic resend(int s, int recorded, int offset);
    logic [127:0] d;
    d = case_frames[recorded];
    d[59:48] = case_sn + 12'(offset);
    send(d, 1'b1, ref_tid[s]);
  endtask

  task automatic scenario_early(int s, logic [11:0] sn, logic [3:0] tid, logic [3:0] ctx, logic stall);
    output_stall = stall;
    gap_mode = stall ? 0 : 1;

    // copy ahead of the window, PN below the counter
    begin_case(s, "copy ahead of the window", sn, tid, ctx);
    for (int i = 0; i < 3; i++) begin
      genuine(s, i);
    end
    genuine(s, 6);
    resend(s, 1, 300);
    for (int i = 3; i < 6; i++) begin
      genuine(s, i);
    end
    end_case(s);

    // copy at WinStart
    begin_case(s, "copy at WinStart", sn + 12'd700, tid, ctx);
    for (int i = 0; i < 3; i++) begin
      genuine(s, i);
    end
    genuine(s, 5);
    resend(s, 1, 3);
    genuine(s, 3);
    genuine(s, 4);
    end_case(s);

    // copy into a free slot, PN equal to the counter
    begin_case(s, "copy into a free slot", sn + 12'd1400, tid, ctx);
    for (int i = 0; i < 3; i++) begin
      genuine(s, i);
    end
    genuine(s, 4);
    resend(s, 2, 5);
    genuine(s, 3);
    genuine(s, 5);
    end_case(s);

    // genuine frame ahead of the window moves it and is held at d = 127
    begin_case(s, "genuine ahead of the window", sn + 12'd2100, tid, ctx);
    genuine(s, 0);
    genuine(s, 5);
    genuine(s, 10);
    genuine(s, 200);
    genuine(s, 73);
    pulse_bar(s, case_sn + 12'd200);
    genuine(s, 201);
    end_case(s);

    // A copy of a held frame passes, moves the window and flushes the
    // original, which lifts the counter to its PN. It must not be checked
    // early again, so it is held and found only at release.
    begin_case(s, "copy of a held frame ahead", sn + 12'd2800, tid, ctx);
    genuine(s, 0);
    genuine(s, 2);
    resend(s, 2, 300);
    genuine(s, 173);
    pulse_bar(s, case_sn + 12'd300);
    genuine(s, 301);
    end_case(s);

    output_stall = 1'b0;
    gap_mode = 1;
  endtask

  task automatic scenario_random(int rounds);
    for (int s = 0; s < SESSIONS; s++) begin
      pulse_start(s, 12'($urandom), 4'(s * 3), 4'(s));
    end
    for (int r = 0; r < rounds; r++) begin
      int s;
      int choice;
      s = $urandom_range(SESSIONS - 1);
      choice = $urandom_range(99);
      if (choice < 55) begin
        int offset;
        offset = $urandom_range(9) == 0 ? $urandom_range(4095) : $urandom_range(140);
        send_session(s, ref_start[s] + 12'(offset), $urandom_range(19) == 0);
      end else if (choice < 80) begin
        send_other();
      end else if (choice < 88) begin
        send_session_failed(s);
      end else if (choice < 92) begin
        pulse_bar(s, ref_start[s] + 12'($urandom_range(1) ? $urandom_range(160) : $urandom_range(4095)));
      end else if (choice < 94) begin
        do_flush(4'(s));
      end else if (choice < 96) begin
        pulse_start(s, 12'($urandom), ref_tid[s], ref_ctx[s]);
      end else if (choice < 97) begin
        pulse_stop(s);
        pulse_start(s, 12'($urandom), ref_tid[s], ref_ctx[s]);
      end else begin
        gap_mode = $urandom_range(3) == 0 ? 6 : $urandom_range(1);
        output_stall = $urandom_range(3) == 0;
      end
    end
    output_stall = 1'b0;
    drain_all(200000);
    for (int s = 0; s < SESSIONS; s++) begin
      pulse_stop(s);
    end
    drain_all();
  endtask

  initial begin
    if ($value$plusargs("rounds=%d", seed_rounds)) begin
      $display("random rounds %0d", seed_rounds);
    end
    cycle_limit = 1000000 + 100 * seed_rounds;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    for (int s = 0; s < SESSIONS; s++) begin
      ref_active[s] = 1'b0;
      ref_start[s]  = '0;
      for (int i = 0; i < 128; i++) begin
        ref_held[s][i] = 1'b0;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      next_pn[c] = 48'd1000;
      for (int k = 0; k < 16; k++) begin
        ref_counter[c][k] = '0;
      end
    end
    // Contexts 2 and 5 have no key
    keyed = 16'hffdb;
    for (int s = 0; s < SESSIONS; s++) begin
      seen_events[s] = 0;
      seen_events[s + 4] = 0;
    end
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (5) @(negedge clk);

    // Counters start from a known value in every context
    for (int c = 0; c < CONTEXTS; c++) begin
      pn_install(4'(c), 48'd0);
    end

    scenario = "scenario_window";
    $display("%0t %s", $time, scenario);
    scenario_window();
    scenario = "scenario_unprotected_session";
    $display("%0t %s", $time, scenario);
    scenario_unprotected_session();
    scenario = "scenario_requests";
    $display("%0t %s", $time, scenario);
    scenario_requests();
    scenario = "scenario_timeout";
    $display("%0t %s", $time, scenario);
    scenario_timeout();
    scenario = "scenario_install";
    $display("%0t %s", $time, scenario);
    scenario_install();
    $display("%0t scenario_order", $time);
    scenario_order();
    $display("%0t scenario_early", $time);
    scenario_early(1, 12'd100, 4'd4, 4'd6, 1'b0);
    scenario_early(2, 12'd3900, 4'd9, 4'd7, 1'b1);
    scenario = "scenario_random";
    $display("%0t %s", $time, scenario);
    scenario_random(seed_rounds);

    if (seen_events[0] != received || seen_decrypted != expected_decrypted ||
        seen_events[4] != expected_replay || seen_events[7] != expected_window ||
        seen_events[1] != expected_usable) begin
      $error("events: %0d descriptors, %0d decrypted (%0d), %0d replays (%0d), %0d window (%0d), %0d usable (%0d)",
             seen_events[0], seen_decrypted, expected_decrypted, seen_events[4], expected_replay,
             seen_events[7], expected_window, seen_events[1], expected_usable);
      errors++;
    end
    $display("reorder: %0d completions, %0d descriptors, %0d replays (%0d early), %0d old or duplicate, %0d flushed, %0d errors",
             generated, received, expected_replay, expected_early, expected_window, flushed_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
