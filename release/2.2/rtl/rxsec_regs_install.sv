// Key install controller and per-context outstanding counts. An install holds
// the context at the parser, waits until none of its MPDUs is left in the
// block, has the key schedule write the round keys, has the replay check write
// the starting PN, and only then marks the context installed and releases it.
module rxsec_regs_install
  import rxsec_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                start,
  input  logic [3:0]          start_ctx,
  input  logic                start_gcmp,
  output logic                busy,

  output logic [CONTEXTS-1:0] ctx_valid,
  output logic [CONTEXTS-1:0] ctx_gcmp,
  output logic [CONTEXTS-1:0] hold_ctx,
  input  logic                ctx_inc_valid,
  input  logic [3:0]          ctx_inc_id,
  input  logic                ctx_dec_valid,
  input  logic [3:0]          ctx_dec_id,

  output logic                flush_req,
  output logic [3:0]          flush_ctx,
  output logic                ks_start,
  output logic                ks_gcmp,
  output logic [3:0]          ks_ctx,
  input  logic                ks_done,
  output logic                pn_init_valid,
  output logic [3:0]          pn_init_ctx,
  input  logic                pn_init_done
);

  // Enough for 16 tags and 512 reorder slots
  localparam int COUNT_W = 10;

  typedef enum logic [2:0] {
    INSTALL_IDLE,
    INSTALL_HOLD,
    INSTALL_DRAIN,
    INSTALL_KEYS,
    INSTALL_PN
  } install_state_t;

  install_state_t      state;
  logic [3:0]          install_ctx;
  logic                install_gcmp;
  logic [CONTEXTS-1:0][COUNT_W-1:0] outstanding;
  logic                drained;

  // Outstanding decrypted MPDUs per context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_count
    logic increment;
    logic decrement;

    assign increment = ctx_inc_valid && (ctx_inc_id == 4'(c));
    assign decrement = ctx_dec_valid && (ctx_dec_id == 4'(c));

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding[c] <= '0;
      end else if (increment && !decrement) begin
        outstanding[c] <= outstanding[c] + COUNT_W'(1);
      end else if (decrement && !increment) begin
        outstanding[c] <= outstanding[c] - COUNT_W'(1);
      end
    end
  end

  // An allocation in this cycle counts as outstanding already
  assign drained = (outstanding[install_ctx] == '0) && !(ctx_inc_valid && (ctx_inc_id == install_ctx));

  // Install sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INSTALL_IDLE;
      ctx_valid <= '0;
      ctx_gcmp <= '0;
      hold_ctx <= '0;
      flush_req <= 1'b0;
      ks_start <= 1'b0;
      pn_init_valid <= 1'b0;
      install_ctx <= 4'd0;
      install_gcmp <= 1'b0;
    end else begin
      ks_start <= 1'b0;
      pn_init_valid <= 1'b0;
      case (state)
        INSTALL_IDLE: begin
          if (start) begin
            state <= INSTALL_HOLD;
            install_ctx <= start_ctx;
            install_gcmp <= start_gcmp;
            hold_ctx[start_ctx] <= 1'b1;
            ctx_valid[start_ctx] <= 1'b0;
            ctx_gcmp[start_ctx] <= 1'b0;
            flush_req <= 1'b1;
          end
        end
        INSTALL_HOLD: begin
          state <= INSTALL_DRAIN;
        end
        INSTALL_DRAIN: begin
          if (drained) begin
            state <= INSTALL_KEYS;
            flush_req <= 1'b0;
            ks_start <= 1'b1;
          end
        end
        INSTALL_KEYS: begin
          if (ks_done) begin
            state <= INSTALL_PN;
            pn_init_valid <= 1'b1;
          end
        end
        INSTALL_PN: begin
          if (pn_init_done) begin
            state <= INSTALL_IDLE;
            ctx_valid[install_ctx] <= 1'b1;
            ctx_gcmp[install_ctx] <= install_gcmp;
            hold_ctx[install_ctx] <= 1'b0;
          end
        end
        default: begin
          state <= INSTALL_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != INSTALL_IDLE);
  assign flush_ctx = install_ctx;
  assign ks_ctx = install_ctx;
  assign ks_gcmp = install_gcmp;
  assign pn_init_ctx = install_ctx;

endmodule
