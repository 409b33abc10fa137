// The reorder stage takes completions in arrival order and releases
// descriptors to the replay check. Good MPDUs of the four block-ack sessions
// are held in the reorder SRAMs at their slot and leave in sequence order;
// every other completion passes straight through. One engine does all the
// work, a completion or a window move at a time, and window moves that were
// requested (block-ack request, hole timeout, install flush, session start or
// end) wait until every MPDU that arrived before the request has completed.
// Before a decrypted session MPDU takes part in its window, a probe compares
// its PN with the replay counter, and a replay leaves at once.
module rxsec_reorder
  import rxsec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   cmpl_valid,
  output logic                   cmpl_ready,
  input  logic [127:0]           cmpl_desc,
  input  logic                   cmpl_session_candidate,
  input  logic [3:0]             cmpl_replay_class,

  input  logic [SESSIONS-1:0]    sess_valid,
  input  logic [SESSIONS*4-1:0]  sess_tid,
  input  logic [SESSIONS*4-1:0]  sess_ctx,
  input  logic [SESSIONS-1:0]    sess_start,
  input  logic [SESSIONS-1:0]    sess_stop,
  input  logic [11:0]            sess_start_sn,
  input  logic [SESSIONS-1:0]    bar_valid,
  input  logic [11:0]            bar_ssn,
  input  logic [15:0]            hole_timeout,
  input  logic                   flush_req,
  input  logic [3:0]             flush_ctx,
  input  logic [15:0]            arrival_next,
  output logic [SESSIONS*12-1:0] sess_winstart,
  output logic                   request_full,

  output logic                   rel_valid,
  input  logic                   rel_ready,
  output logic [127:0]           rel_desc,
  output logic [3:0]             rel_class,

  input  logic                   probe_port_free,
  output logic                   probe_read,
  output logic [7:0]             probe_row,
  input  logic [47:0]            probe_counter
);

  localparam int WINDOW = 128;

  typedef enum logic [2:0] {
    ENG_IDLE,
    ENG_MATCH,
    ENG_WINDOW,
    ENG_DECIDE,
    ENG_BAR,
    ENG_LOOK,
    ENG_STEP
  } engine_state_t;

  // What the slot walk does: move to a target releasing what it passes,
  // seek the lowest held slot, release everything held, or release the run
  // that starts at WinStart
  typedef enum logic [1:0] {
    WALK_MOVE,
    WALK_SEEK,
    WALK_EMPTY,
    WALK_RUN
  } walk_mode_t;

  typedef enum logic [2:0] {
    OP_COMPLETION,
    OP_BEYOND,
    OP_START,
    OP_STOP,
    OP_MOVE
  } operation_t;

  // Descriptor fields
  localparam int SN_LSB      = 48;
  localparam int TID_LSB     = 64;
  localparam int CTX_LSB     = 68;
  localparam int DECRYPTED   = 75;
  localparam int IN_SESSION  = 77;
  localparam int SESSION_LSB = 78;
  localparam int GOOD        = 112;
  localparam int REPLAY      = 120;
  localparam int OLD         = 121;
  localparam int DUPLICATE   = 122;
  localparam int FLUSHED     = 123;
  localparam int PROTECTED   = 125;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Session state
  logic [SESSIONS-1:0] active;
  logic [3:0]          session_tid   [SESSIONS];
  logic [3:0]          session_ctx   [SESSIONS];
  logic [11:0]         win_start     [SESSIONS];
  logic [6:0]          held_count    [SESSIONS];
  logic [WINDOW-1:0]   slot_valid    [SESSIONS];
  logic [25:0]         hole_timer    [SESSIONS];

  for (genvar s = 0; s < SESSIONS; s++) begin : g_winstart
    assign sess_winstart[s*12 +: 12] = win_start[s];
  end

  // Completions seen, against which requests are timed. The arrival count
  // runs at most 16 ahead of the completions (one MPDU per tag), so its low
  // five bits tell when a request is due.
  logic [4:0]  cmpl_count;
  logic [4:0]  arrival;
  logic [10:0] unused_arrival;

  assign arrival        = arrival_next[4:0];
  assign unused_arrival = arrival_next[15:5];

  logic        cmpl_accept;

  assign cmpl_accept = cmpl_valid && cmpl_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cmpl_count <= '0;
    end else if (cmpl_accept) begin
      cmpl_count <= cmpl_count + 1'b1;
    end
  end

  // Requests of the register block wait in a queue in the order they were
  // made, so that one session's requests act in that order. The queue's head
  // is read straight from its first entry.
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_W     = $clog2(QUEUE_DEPTH + 1);

  typedef enum logic [1:0] {
    REQUEST_START,
    REQUEST_STOP,
    REQUEST_BAR,
    REQUEST_FLUSH
  } request_kind_t;

  typedef struct packed {
    request_kind_t kind;
    logic [1:0]    session;
    logic [11:0]   sn;
    logic [3:0]    tid;
    logic [3:0]    ctx;
    logic [4:0]    arrival;
  } request_t;

  request_t            queue [QUEUE_DEPTH];
  logic [QUEUE_W-1:0]  queue_count;
  logic [QUEUE_W-1:0]  queue_count_next;
  request_t            request_new;
  logic                request_push;
  logic                request_pop;
  logic                flush_req_q;
  logic                flush_rise;

  assign flush_rise   = flush_req && !flush_req_q;
  assign request_push = |{sess_start, sess_stop, bar_valid, flush_rise};

  // At most one register access makes a request in a cycle
  always_comb begin
    request_new         = '0;
    request_new.sn      = |bar_valid ? bar_ssn : sess_start_sn;
    request_new.arrival = arrival;
    for (int s = 0; s < SESSIONS; s++) begin
      if (sess_start[s] || sess_stop[s]) begin
        request_new.kind    = sess_start[s] ? REQUEST_START : REQUEST_STOP;
        request_new.session = 2'(s);
        request_new.tid     = sess_tid[s*4 +: 4];
        request_new.ctx     = sess_ctx[s*4 +: 4];
      end
      if (bar_valid[s]) begin
        request_new.kind    = REQUEST_BAR;
        request_new.session = 2'(s);
      end
    end
    if (flush_rise) begin
      request_new.kind = REQUEST_FLUSH;
      request_new.ctx  = flush_ctx;
    end
  end

  assign queue_count_next = queue_count + QUEUE_W'(request_push) - QUEUE_W'(request_pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_count  <= '0;
      request_full <= 1'b0;
      flush_req_q  <= 1'b0;
    end else begin
      queue_count  <= queue_count_next;
      request_full <= queue_count_next == QUEUE_W'(QUEUE_DEPTH);
      flush_req_q  <= flush_req;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (request_push && QUEUE_W'(i) == queue_count - QUEUE_W'(request_pop)) begin
        queue[i] <= request_new;
      end else if (request_pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // Hole timeouts stay beside the queue, one per session, each with the
  // number of queued requests made before it. A release from the session's
  // window cancels a timeout that has not been carried out, because the hole
  // it timed has then moved.
  logic [SESSIONS-1:0] timeout_pending;
  logic [4:0]          timeout_arrival [SESSIONS];
  logic [QUEUE_W-1:0]  timeout_ahead   [SESSIONS];
  logic [SESSIONS-1:0] timeout_fire;
  logic [SESSIONS-1:0] timeout_take;
  logic [SESSIONS-1:0] window_release;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      timeout_pending <= '0;
    end else begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (timeout_take[s] || window_release[s]) begin
          timeout_pending[s] <= 1'b0;
        end
        if (timeout_fire[s]) begin
          timeout_pending[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (timeout_fire[s]) begin
        timeout_arrival[s] <= arrival;
        timeout_ahead[s]   <= queue_count_next;
      end else if (request_pop && timeout_ahead[s] != '0) begin
        timeout_ahead[s] <= timeout_ahead[s] - 1'b1;
      end
    end
  end

  logic [SESSIONS-1:0] timeout_reached;
  logic                request_reached;

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      timeout_reached[s] = timeout_pending[s] && timeout_arrival[s] == cmpl_count;
    end
    request_reached = queue_count != '0 && queue[0].arrival == cmpl_count;
  end

  // A request is due once the completions reach the arrival count taken with
  // it. The flags are registered. The engine is busy for at least three
  // cycles after it takes a completion, so it never acts on a stale flag, and
  // the queue's flag is cleared for the cycle after a pop, while the next
  // head is compared.
  logic [SESSIONS-1:0] timeout_due;
  logic                request_due;
  logic                any_due;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      timeout_due <= '0;
      request_due <= 1'b0;
      any_due     <= 1'b0;
    end else begin
      timeout_due <= timeout_reached;
      request_due <= request_reached && !request_pop;
      any_due     <= |{timeout_reached, request_reached};
    end
  end

  // Engine
  engine_state_t  state;
  walk_mode_t     walk;
  operation_t     operation;
  logic [1:0]     session;
  logic [11:0]    target;
  logic [3:0]     start_tid;
  logic [3:0]     start_ctx;
  logic [127:0]   work_desc;
  logic [3:0]     work_class;
  logic           work_candidate;
  logic [11:0]    work_sn;
  logic           slot_bit;
  logic           at_target;
  logic           held_zero;
  logic           distance_zero;
  logic           distance_inside;
  logic           distance_beyond;
  logic           bar_applies;
  logic [SESSIONS-1:0] match;
  logic [SESSIONS-1:0] flush_match;
  logic           rel_free;

  assign work_sn    = work_desc[SN_LSB +: 12];
  assign cmpl_ready = (state == ENG_IDLE) && !any_due;

  // Session match of the completion in the work register
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      match[s] = active[s] && work_candidate && work_desc[GOOD] &&
                 work_desc[TID_LSB +: 4] == session_tid[s] &&
                 work_desc[CTX_LSB +: 4] == session_ctx[s] &&
                 (work_desc[DECRYPTED] || !work_desc[PROTECTED]);
      flush_match[s] = active[s] && session_ctx[s] == queue[0].ctx && held_count[s] != 7'd0;
    end
  end

  // Slot lookup, registered: the completion's slot while placing it, else
  // the slot at WinStart. Every session is looked up and the session picks
  // the result last, which keeps it off the wide selects.
  logic                use_work_slot;
  logic [SESSIONS-1:0] slot_bits;
  logic [SESSIONS-1:0] at_targets;
  logic [SESSIONS-1:0] held_zeros;
  logic [SESSIONS-1:0] distance_zeros;
  logic [SESSIONS-1:0] distance_insides;
  logic [SESSIONS-1:0] distance_beyonds;

  always_comb begin
    logic [11:0] distance;
    for (int s = 0; s < SESSIONS; s++) begin
      distance            = work_sn - win_start[s];
      slot_bits[s]        = slot_valid[s][use_work_slot ? work_sn[6:0] : win_start[s][6:0]];
      at_targets[s]       = win_start[s] == target;
      held_zeros[s]       = held_count[s] == 7'd0;
      distance_zeros[s]   = work_sn == win_start[s];
      distance_insides[s] = distance[11:7] == 5'd0;
      distance_beyonds[s] = !distance[11] && distance[10:7] != 4'd0;
    end
  end

  // Early replay check. From WINDOW, a decrypted MPDU waits until every
  // release ahead of it has passed the replay check and the PN SRAM is free,
  // then reads its counter row through the replay check's port and compares
  // the PN with the macro output in the next cycle. The engine stays in
  // WINDOW meanwhile.
  typedef enum logic [1:0] {
    PROBE_IDLE,
    PROBE_READ,
    PROBE_COMPARE
  } probe_phase_t;

  probe_phase_t probe;
  logic         probe_checked;
  logic         probe_wait;
  logic         early_fail;
  logic         early_replay;
  logic         replay_early;

  assign probe_wait = work_desc[DECRYPTED] && !probe_checked;
  assign probe_read = probe == PROBE_READ;
  assign probe_row  = {work_desc[CTX_LSB +: 4], work_class};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      probe <= PROBE_IDLE;
    end else begin
      case (probe)
        PROBE_IDLE: begin
          if (state == ENG_WINDOW && probe_wait && probe_port_free && rel_free) begin
            probe <= PROBE_READ;
          end
        end
        PROBE_READ: probe <= PROBE_COMPARE;
        default: probe <= PROBE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (probe == PROBE_COMPARE) begin
      probe_checked <= 1'b1;
      early_fail    <= !(work_desc[47:0] > probe_counter);
    end else begin
      if (state == ENG_MATCH) begin
        probe_checked <= 1'b0;
      end
      if (!use_work_slot) begin
        early_fail <= 1'b0;
      end
    end
  end

  // A failed check counts only where the MPDU would take a slot, be released
  // at d = 0 or move the window. The decision then reads an MPDU behind the
  // window, so it leaves at once by the old branch, marked as a replay
  // instead. The branch is taken from the registered lookup, which the wait
  // in WINDOW has made current, to keep the forcing off the lookup's path.
  assign replay_early = early_fail && use_work_slot &&
                        (early_replay || distance_zero || distance_beyond ||
                         (distance_inside && !slot_bit));

  always_ff @(posedge clk) begin
    slot_bit        <= slot_bits[session];
    at_target       <= at_targets[session];
    held_zero       <= held_zeros[session];
    distance_zero   <= distance_zeros[session] && !replay_early;
    distance_inside <= distance_insides[session] && !replay_early;
    distance_beyond <= distance_beyonds[session] && !replay_early;
    early_replay    <= replay_early;
  end

  logic [11:0] bar_distance;

  assign bar_distance = target - win_start[session];
  assign bar_applies  = bar_distance != 12'd0 && !bar_distance[11];

  // Release register and the reorder SRAMs
  logic         sram_ce    [2];
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata [2];
  logic         load_pending;
  logic         load_bank;
  logic [1:0]   load_session;
  logic         load_flushed;

  assign rel_free = !rel_valid && !load_pending;

  rxsec_sram_256x128 u_sram_0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (work_desc),
    .rdata (sram_rdata[0])
  );

  rxsec_sram_256x128 u_sram_1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (work_desc),
    .rdata (sram_rdata[1])
  );

  // Engine actions, decoded from the state
  logic       release_work;
  logic       release_old;
  logic       release_duplicate;
  logic       release_in_session;
  logic       release_slot;
  logic       hold_work;
  logic       walk_done;

  always_comb begin
    release_work       = 1'b0;
    release_old        = 1'b0;
    release_duplicate  = 1'b0;
    release_in_session = 1'b0;
    release_slot       = 1'b0;
    hold_work          = 1'b0;
    walk_done          = 1'b0;
    sram_ce[0]         = 1'b0;
    sram_ce[1]         = 1'b0;
    sram_we            = 1'b0;
    sram_addr          = {session[0], win_start[session][6:0]};
    case (state)
      ENG_MATCH: begin
        if (match == '0 && rel_free) begin
          release_work = 1'b1;
        end
      end
      ENG_DECIDE: begin
        if (distance_zero) begin
          release_work       = rel_free;
          release_in_session = 1'b1;
        end else if (distance_inside && !slot_bit) begin
          hold_work           = 1'b1;
          sram_ce[session[1]] = 1'b1;
          sram_we             = 1'b1;
          sram_addr           = {session[0], work_sn[6:0]};
        end else if (distance_inside) begin
          release_work       = rel_free;
          release_duplicate  = 1'b1;
          release_in_session = 1'b1;
        end else if (!distance_beyond) begin
          release_work       = rel_free;
          release_old        = 1'b1;
          release_in_session = 1'b1;
        end
      end
      ENG_STEP: begin
        case (walk)
          WALK_MOVE: walk_done = held_zero || at_target;
          WALK_SEEK: walk_done = held_zero || slot_bit;
          WALK_EMPTY: walk_done = held_zero;
          default: walk_done = !slot_bit;
        endcase
        if (!walk_done && slot_bit && walk != WALK_SEEK && rel_free) begin
          release_slot        = 1'b1;
          sram_ce[session[1]] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // The lookup index is picked by a register that holds exactly
  // state == ENG_WINDOW || state == ENG_DECIDE, set from the engine's next
  // state, so that the state decode stays off the index.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      use_work_slot <= 1'b0;
    end else begin
      use_work_slot <= (state == ENG_MATCH && match != '0) ||
                       state == ENG_WINDOW ||
                       (state == ENG_DECIDE && !release_work && !hold_work && !distance_beyond) ||
                       (state == ENG_STEP && walk_done && walk != WALK_MOVE && walk != WALK_SEEK &&
                        operation == OP_BEYOND);
    end
  end

  // Hole timers run while a session holds MPDUs and nothing moves its window.
  // The compare is a bound, not a match, so that a timeout written while a
  // timer is already past it fires at once.
  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      window_release[s] = session == 2'(s) &&
                          (release_slot || (release_work && state == ENG_DECIDE && distance_zero));
      timeout_fire[s]   = hole_timeout != 16'd0 && !timeout_pending[s] && !window_release[s] &&
                          hole_timer[s][25:10] >= hole_timeout;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (rst_q || !active[s] || held_count[s] == 7'd0 || timeout_pending[s] ||
          window_release[s] || timeout_fire[s]) begin
        hole_timer[s] <= '0;
      end else begin
        hole_timer[s] <= hole_timer[s] + 1'b1;
      end
    end
  end

  // Request dispatch. A due timeout with no request queued ahead of it goes
  // first, then the queue's head. A flush stays at the head until no session
  // of its context holds an MPDU.
  logic [SESSIONS-1:0] timeout_ready;
  logic                request_go;
  logic                request_flush;
  logic                request_act;

  always_comb begin
    for (int s = 0; s < SESSIONS; s++) begin
      timeout_ready[s] = timeout_due[s] && timeout_pending[s] && timeout_ahead[s] == '0;
    end
    timeout_take = '0;
    for (int s = SESSIONS - 1; s >= 0; s--) begin
      if (state == ENG_IDLE && timeout_ready[s]) begin
        timeout_take = SESSIONS'(1) << s;
      end
    end
  end

  assign request_go    = state == ENG_IDLE && timeout_ready == '0 && request_due;
  assign request_flush = queue[0].kind == REQUEST_FLUSH;
  assign request_pop   = request_go && (!request_flush || flush_match == '0);
  assign request_act   = request_go && (!request_flush || flush_match != '0);

  // WinStart moves on by one after an in-order release, a released slot or an empty slot
  logic window_step;

  assign window_step = (state == ENG_DECIDE && distance_zero && release_work) ||
                       (state == ENG_STEP && (release_slot || (!walk_done && !slot_bit)));

  function automatic logic [1:0] lowest(logic [SESSIONS-1:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int s = SESSIONS - 1; s >= 0; s--) begin
      if (bits[s]) begin
        index = 2'(s);
      end
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state   <= ENG_IDLE;
      session <= '0;
      active  <= '0;
      for (int s = 0; s < SESSIONS; s++) begin
        held_count[s] <= '0;
        win_start[s]  <= '0;
        slot_valid[s] <= '0;
      end
    end else begin
      case (state)
        ENG_IDLE: begin
          if (timeout_take != '0) begin
            session   <= lowest(timeout_take);
            operation <= OP_MOVE;
            walk      <= WALK_SEEK;
            state     <= active[lowest(timeout_take)] ? ENG_LOOK : ENG_IDLE;
          end else if (request_act) begin
            session   <= queue[0].session;
            target    <= queue[0].sn;
            start_tid <= queue[0].tid;
            start_ctx <= queue[0].ctx;
            case (queue[0].kind)
              REQUEST_START: begin
                operation <= OP_START;
                walk      <= WALK_EMPTY;
                state     <= ENG_LOOK;
              end
              REQUEST_STOP: begin
                operation <= OP_STOP;
                walk      <= WALK_EMPTY;
                state     <= ENG_LOOK;
              end
              REQUEST_BAR: begin
                operation <= OP_MOVE;
                state     <= active[queue[0].session] ? ENG_BAR : ENG_IDLE;
              end
              default: begin
                session   <= lowest(flush_match);
                operation <= OP_MOVE;
                walk      <= WALK_EMPTY;
                state     <= ENG_LOOK;
              end
            endcase
          end else if (cmpl_accept) begin
            operation <= OP_COMPLETION;
            state     <= ENG_MATCH;
          end
        end

        ENG_MATCH: begin
          if (match != '0) begin
            session <= lowest(match);
            state   <= ENG_WINDOW;
          end else if (release_work) begin
            state <= ENG_IDLE;
          end
        end

        ENG_WINDOW: begin
          if (!probe_wait) begin
            state <= ENG_DECIDE;
          end
        end

        ENG_DECIDE: begin
          if (distance_zero) begin
            if (release_work) begin
              walk  <= WALK_RUN;
              state <= ENG_LOOK;
            end
          end else if (hold_work) begin
            slot_valid[session][work_sn[6:0]] <= 1'b1;
            state                             <= ENG_IDLE;
          end else if (distance_beyond) begin
            operation <= OP_BEYOND;
            target    <= work_sn - 12'd127;
            walk      <= WALK_MOVE;
            state     <= ENG_LOOK;
          end else if (release_work) begin
            state <= ENG_IDLE;
          end
        end

        ENG_BAR: begin
          walk  <= WALK_MOVE;
          state <= bar_applies ? ENG_LOOK : ENG_IDLE;
        end

        ENG_LOOK: begin
          state <= ENG_STEP;
        end

        default: begin
          if (release_slot) begin
            slot_valid[session][win_start[session][6:0]] <= 1'b0;
            state <= ENG_LOOK;
          end else if (!walk_done && !slot_bit) begin
            state <= ENG_LOOK;
          end else if (walk_done) begin
            state <= ENG_LOOK;
            if (walk == WALK_MOVE || walk == WALK_SEEK) begin
              if (walk == WALK_MOVE) begin
                win_start[session] <= target;
              end
              walk <= WALK_RUN;
            end else begin
              case (operation)
                OP_BEYOND: begin
                  operation <= OP_COMPLETION;
                  state     <= ENG_WINDOW;
                end
                OP_START: begin
                  active[session]      <= 1'b1;
                  session_tid[session] <= start_tid;
                  session_ctx[session] <= start_ctx;
                  win_start[session]   <= target;
                  state                <= ENG_IDLE;
                end
                OP_STOP: begin
                  active[session] <= 1'b0;
                  state           <= ENG_IDLE;
                end
                default: begin
                  state <= ENG_IDLE;
                end
              endcase
            end
          end
        end
      endcase

      // Steps of the current session's counts, made in every session so that the
      // session only enables the write
      for (int s = 0; s < SESSIONS; s++) begin
        if (session == 2'(s)) begin
          if (window_step) begin
            win_start[s] <= win_start[s] + 1'b1;
          end
          if (hold_work) begin
            held_count[s] <= held_count[s] + 1'b1;
          end else if (release_slot) begin
            held_count[s] <= held_count[s] - 1'b1;
          end
        end
      end
    end
  end

  // Work register
  always_ff @(posedge clk) begin
    if (cmpl_accept) begin
      work_desc      <= cmpl_desc;
      work_class     <= cmpl_replay_class;
      work_candidate <= cmpl_session_candidate;
    end
  end

  // Release register, loaded from the work register or, one cycle after a
  // slot read, from the SRAM output
  always_ff @(posedge clk) begin
    if (rst_q) begin
      rel_valid    <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      load_pending <= release_slot;
      if (release_work || load_pending) begin
        rel_valid <= 1'b1;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      load_bank    <= session[1];
      load_session <= session;
      load_flushed <= walk != WALK_RUN;
    end
    if (release_work) begin
      rel_desc                        <= work_desc;
      rel_desc[IN_SESSION]            <= release_in_session;
      rel_desc[SESSION_LSB +: 2]      <= release_in_session ? session : 2'd0;
      rel_desc[OLD]                   <= release_old;
      rel_desc[DUPLICATE]             <= release_duplicate;
      rel_class                       <= work_class;
    end else if (load_pending) begin
      rel_desc                        <= sram_rdata[load_bank];
      rel_desc[IN_SESSION]            <= 1'b1;
      rel_desc[SESSION_LSB +: 2]      <= load_session;
      rel_desc[FLUSHED]               <= load_flushed;
      rel_class                       <= sram_rdata[load_bank][TID_LSB +: 4];
    end
    if (early_replay) begin
      rel_desc[REPLAY] <= 1'b1;
      rel_desc[OLD]    <= 1'b0;
    end
  end

  a_lookup_index: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) use_work_slot == (state == ENG_WINDOW || state == ENG_DECIDE));

  a_arrival_window: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) 5'(arrival - cmpl_count) <= 5'd16);

  // The register block holds a request's write while the queue is full
  a_queue_room: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) request_push |-> queue_count != QUEUE_W'(QUEUE_DEPTH));

  a_one_request: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) $onehot0({sess_start, sess_stop, bar_valid, flush_rise}));

  // The register block raises a session's valid bit with its start and
  // clears it with its end
  for (genvar s = 0; s < SESSIONS; s++) begin : g_check
    a_start_valid: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) sess_start[s] |-> sess_valid[s]);
    a_stop_valid: assert property (@(posedge clk) disable iff (rst_q !== 1'b0) sess_stop[s] |-> !sess_valid[s]);
  end

endmodule
