// Four-state reset check: after both resets every control output of the
// block is known, with all registers and memories starting unknown.
`timescale 1ns/1ps
`ifndef RXSEC_DUT
`define RXSEC_DUT rxsec
`endif
module rxsec_xcheck_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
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
  logic         pt_tready = 1'b1;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         desc_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  int           errors = 0;

  `RXSEC_DUT dut (.*);

  always #0.37035 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // Control outputs
  task automatic check_controls(input string when);
    if ($isunknown({rx_tready, pt_tvalid, desc_valid, reg_ack, scan_out})) begin
      $display("XCHECK FAIL %s: rx_tready=%b pt_tvalid=%b desc_valid=%b reg_ack=%b scan_out=%h",
               when, rx_tready, pt_tvalid, desc_valid, reg_ack, scan_out);
      errors++;
    end
    if (pt_tvalid === 1'b1 && $isunknown({pt_tlast, pt_tkeep, pt_tuser})) begin
      $display("XCHECK FAIL %s: pt sideband unknown while valid", when);
      errors++;
    end
  endtask

  initial begin
    // Reset both domains for 40 ns, twice the minimum
    #40;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Reset reaches every unit within a few core cycles
    repeat (40) @(posedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check_controls($sformatf("cycle %0d after reset", cycle));
    end

    // One register read of CAPABILITY
    @(posedge reg_clk);
    reg_addr <= 10'h000;
    reg_req <= 1'b1;
    fork
      begin
        while (reg_ack !== 1'b1) begin
          @(posedge reg_clk);
          if ($isunknown(reg_ack)) begin
            $display("XCHECK FAIL reg_ack unknown during an access");
            errors++;
            break;
          end
        end
        if ($isunknown(reg_rdata)) begin
          $display("XCHECK FAIL reg_rdata unknown at reg_ack");
          errors++;
        end
      end
      begin
        repeat (40) @(posedge reg_clk);
        $display("XCHECK FAIL no reg_ack within 40 reg_clk cycles");
        errors++;
      end
    join_any
    disable fork;
    reg_req <= 1'b0;

    repeat (50) @(negedge clk) check_controls("after a register read");

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL, %0d errors", errors);
    $finish;
  end

endmodule
