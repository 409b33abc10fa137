// Scan shift through every chain of the stitched netlist. Each chain gets its
// own pseudo-random stream on scan_in; every flop starts unknown, so the first
// known bit on scan_out gives the chain's length, and every later bit must be
// the input delayed by that length, inverted or not for the whole chain.
`timescale 1ns/1ps
`ifndef RXSEC_DUT
`define RXSEC_DUT rxsec
`endif
module rxsec_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic         rx_tready;
  logic [63:0]  pt_tdata;
  logic [7:0]   pt_tkeep;
  logic [15:0]  pt_tuser;
  logic         pt_tlast;
  logic         pt_tvalid;
  logic [127:0] desc_data;
  logic         desc_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  `RXSEC_DUT dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .rx_tdata   (64'h0),
    .rx_tkeep   (8'h0),
    .rx_tuser   (4'h0),
    .rx_tlast   (1'b0),
    .rx_tvalid  (1'b0),
    .rx_tready  (rx_tready),
    .pt_tdata   (pt_tdata),
    .pt_tkeep   (pt_tkeep),
    .pt_tuser   (pt_tuser),
    .pt_tlast   (pt_tlast),
    .pt_tvalid  (pt_tvalid),
    .pt_tready  (1'b1),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (10'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks from the tester, in phase, 100 MHz
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  int unsigned cycles;
  int unsigned expected_flops;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] lfsr [CHAINS];

  initial begin
    int errors;
    int total;
    int shortest;
    int longest;

    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $error("SCAN FAIL: +flops=N (scan flops in the netlist) not given");
      $finish;
    end
    cycles = 2 * (expected_flops / CHAINS) + 64;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5677 + 32'h9e37_79b9 * chain;

    // Drive after the falling edge, sample before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
      #4;
      seen[cycle] = scan_out;
    end

    errors = 0;
    total = 0;
    shortest = MAX_LENGTH;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic polarity;
      length = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) begin
          length = cycle;
          break;
        end
      end
      if (length < 1) begin
        $display("SCAN FAIL chain %0d: no known output, or output known before any shift (%0d)", chain, length);
        errors++;
        continue;
      end
      polarity = seen[length][chain] ^ sent[0][chain];
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ polarity)) begin
          $display("SCAN FAIL chain %0d: bit %0d out is %b, expected %b", chain, cycle,
                   seen[cycle][chain], sent[cycle - length][chain] ^ polarity);
          errors++;
          break;
        end
      end
      $display("scan chain %0d: length %0d, %s, %0d bits shifted through", chain, length,
               polarity ? "inverting" : "not inverting", cycles - length);
      total += length;
      shortest = (length < shortest) ? length : shortest;
      longest = (length > longest) ? length : longest;
    end

    if (total != expected_flops) begin
      $display("SCAN FAIL: chains hold %0d flops, the netlist has %0d scan flops", total, expected_flops);
      errors++;
    end
    if (longest - shortest > 1) begin
      $display("SCAN FAIL: chain lengths %0d to %0d differ by more than one", shortest, longest);
      errors++;
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d flops, lengths %0d to %0d", CHAINS, total, shortest, longest);
    else
      $error("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
