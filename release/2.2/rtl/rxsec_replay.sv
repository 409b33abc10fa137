// The replay check takes released descriptors in order and compares the PN
// of every good decrypted one with its 48-bit counter in the PN SRAM. A check
// reads the counter row in one cycle, registers it in the next and writes
// the PN back in the third if it is greater, so each read sees the last write.
// Key installs write the starting PN into a context's 16 rows between checks.
// The reorder stage's early check reads a counter through the same port while
// the check is idle, and a descriptor that it marked as a replay passes.
module rxsec_replay
  import rxsec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [127:0] rel_desc,
  input  logic [3:0]   rel_class,

  input  logic         pn_init_valid,
  input  logic [3:0]   pn_init_ctx,
  input  logic [47:0]  pn_init_value,
  output logic         pn_init_done,

  output logic [127:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,

  output logic         ctx_dec_valid,
  output logic [3:0]   ctx_dec_id,
  output logic [7:0]   stat_event,

  output logic         probe_port_free,
  input  logic         probe_read,
  input  logic [7:0]   probe_row,
  output logic [47:0]  probe_counter
);

  localparam int CTX_LSB   = 68;
  localparam int DECRYPTED = 75;
  localparam int VERDICT   = 112;
  localparam int REPLAY    = 120;
  localparam int OLD       = 121;
  localparam int DUPLICATE = 122;

  typedef enum logic [2:0] {
    CHECK_EMPTY,
    CHECK_READ,
    CHECK_WAIT,
    CHECK_WRITE,
    CHECK_HOLD
  } check_phase_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Input register
  logic         in_valid;
  logic [127:0] in_desc;
  logic [3:0]   in_class;
  logic         in_check;

  assign rel_ready = !in_valid;

  // Check stage
  check_phase_t phase;
  logic [127:0] check_desc;
  logic [3:0]   check_class;
  logic [47:0]  counter;
  logic         check_pass;
  logic         check_leave;

  // Counter installs
  logic         init_valid_q;
  logic         init_pending;
  logic         init_active;
  logic [3:0]   init_ctx;
  logic [47:0]  init_value;
  logic [3:0]   init_row;
  logic         port_free;

  // Output register
  logic         out_load;
  logic         in_to_out;
  logic         in_to_check;

  assign out_load    = !desc_valid || desc_ready;
  assign check_pass  = check_desc[47:0] > counter;
  assign check_leave = (phase == CHECK_WRITE || phase == CHECK_HOLD) && out_load;
  assign port_free   = (phase == CHECK_EMPTY) || check_leave;

  // Releases wait while an install is pending, and a checked release starts
  // only when the previous check has written its counter.
  assign in_to_check = in_valid && in_check && port_free && !init_pending && !init_active;
  assign in_to_out   = in_valid && !in_check && port_free && !init_pending && !init_active &&
                       out_load && !check_leave;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      in_valid <= 1'b0;
    end else if (rel_valid && rel_ready) begin
      in_valid <= 1'b1;
    end else if (in_to_check || in_to_out) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_valid && rel_ready) begin
      in_desc  <= rel_desc;
      in_class <= rel_class;
      in_check <= rel_desc[DECRYPTED] && rel_desc[VERDICT] && !rel_desc[OLD] && !rel_desc[DUPLICATE] &&
                  !rel_desc[REPLAY];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase <= CHECK_EMPTY;
    end else begin
      case (phase)
        CHECK_READ: phase <= CHECK_WAIT;
        CHECK_WAIT: phase <= CHECK_WRITE;
        CHECK_WRITE: begin
          if (in_to_check) begin
            phase <= CHECK_READ;
          end else if (check_leave) begin
            phase <= CHECK_EMPTY;
          end else begin
            phase <= CHECK_HOLD;
          end
        end
        default: begin
          if (in_to_check) begin
            phase <= CHECK_READ;
          end else if (check_leave) begin
            phase <= CHECK_EMPTY;
          end
        end
      endcase
    end
  end

  // A check that waits for the output keeps its result in the replay bit
  always_ff @(posedge clk) begin
    if (in_to_check) begin
      check_desc  <= in_desc;
      check_class <= in_class;
    end else if (phase == CHECK_WRITE) begin
      check_desc[REPLAY] <= !check_pass;
    end
  end

  // PN SRAM, read data registered before the compare
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = {check_desc[CTX_LSB +: 4], check_class};
    sram_wdata = {16'd0, check_desc[47:0]};
    if (init_active) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = {init_ctx, init_row};
      sram_wdata = {16'd0, init_value};
    end else if (phase == CHECK_READ) begin
      sram_ce = 1'b1;
    end else if (phase == CHECK_WRITE) begin
      sram_ce = check_pass;
      sram_we = check_pass;
    end
    if (probe_read) begin
      sram_ce   = 1'b1;
      sram_addr = probe_row;
    end
  end

  rxsec_sram_256x64 u_pn_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  logic [15:0] unused_rdata;

  assign unused_rdata = sram_rdata[63:48];

  always_ff @(posedge clk) begin
    if (phase == CHECK_WAIT) begin
      counter <= sram_rdata[47:0];
    end
  end

  // Early check of the reorder stage: the port is lent only while no check
  // or install can use it in the next cycle, and the reorder stage compares
  // the macro output itself
  assign probe_port_free = !in_valid && (phase == CHECK_EMPTY || phase == CHECK_HOLD) &&
                           !init_pending && !init_active;
  assign probe_counter   = sram_rdata[47:0];

  // Starting PN writes, between checks
  always_ff @(posedge clk) begin
    if (rst_q) begin
      init_valid_q <= 1'b0;
      init_pending <= 1'b0;
      init_active  <= 1'b0;
      pn_init_done <= 1'b0;
      init_row     <= '0;
    end else begin
      init_valid_q <= pn_init_valid;
      pn_init_done <= 1'b0;
      if (pn_init_valid && !init_valid_q) begin
        init_pending <= 1'b1;
      end
      if (init_pending && !init_active && phase != CHECK_READ && phase != CHECK_WAIT &&
          phase != CHECK_WRITE) begin
        init_pending <= 1'b0;
        init_active  <= 1'b1;
        init_row     <= '0;
      end
      if (init_active) begin
        init_row <= init_row + 1'b1;
        if (init_row == 4'd15) begin
          init_active  <= 1'b0;
          pn_init_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pn_init_valid && !init_valid_q) begin
      init_ctx   <= pn_init_ctx;
      init_value <= pn_init_value;
    end
  end

  // Output register. A descriptor that was not decrypted carries context 0.
  logic [127:0] out_next;

  always_comb begin
    out_next = check_leave ? check_desc : in_desc;
    if (phase == CHECK_WRITE) begin
      out_next[REPLAY] = !check_pass;
    end
    if (!out_next[DECRYPTED]) begin
      out_next[CTX_LSB +: 4] = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      desc_valid <= 1'b0;
    end else if (check_leave || in_to_out) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_leave || in_to_out) begin
      desc_data <= out_next;
    end
  end

  // Events for the context counts and statistics
  logic        accepted;
  logic        usable;
  logic [4:0]  verdict;

  assign accepted = desc_valid && desc_ready;
  assign verdict  = desc_data[VERDICT +: 5];
  assign usable   = verdict[0] && !desc_data[REPLAY] && !desc_data[OLD] && !desc_data[DUPLICATE];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctx_dec_valid <= 1'b0;
      stat_event    <= '0;
    end else begin
      ctx_dec_valid <= accepted && desc_data[DECRYPTED];
      stat_event[0] <= accepted;
      stat_event[1] <= accepted && usable;
      stat_event[2] <= accepted && verdict[1];
      stat_event[3] <= accepted && verdict[2];
      stat_event[4] <= accepted && desc_data[REPLAY];
      stat_event[5] <= accepted && verdict[3];
      stat_event[6] <= accepted && verdict[4];
      stat_event[7] <= accepted && (desc_data[OLD] || desc_data[DUPLICATE]);
    end
    ctx_dec_id <= desc_data[CTX_LSB +: 4];
  end

  a_probe_port: assert property (@(posedge clk) disable iff (rst_q !== 1'b0)
    probe_read |-> !init_active && (phase == CHECK_EMPTY || phase == CHECK_HOLD));

endmodule
