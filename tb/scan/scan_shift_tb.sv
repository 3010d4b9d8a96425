// Scan shift through every chain of the netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain lengths traced from the netlist
  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 512;
  localparam int CYCLES = LONGEST_CHAIN + PATTERN_BITS;
  localparam realtime PERIOD = 40.0;
  localparam int REPORTED = 4;

  // Design ports
  logic shift_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic [31:0] s_axis_tdata = '0;
  logic [5:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;

  logic [31:0] m_axis_tdata;
  logic [2:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;

  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;

  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  saic_eq dut (
    .core_clk(shift_clk),
    .axi_clk(shift_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clock ports on one 25 MHz clock, low first so that the clock gates
  // take scan_en before the first edge
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  logic pattern [CHAINS][PATTERN_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Runs of 0011, then random bits
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = bit_index < 64 ? bit_index[1] : 1'($urandom);
      end
    end
  end

  // Shift and compare
  // Cycle k starts at a rising edge. The bit driven in cycle k is taken by
  // the first flop at the end of the cycle, so it leaves a chain of L flops
  // in cycle k + L.
  initial begin
    int failed;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) $fatal(1, "chain %0d has no length", chain);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    @(posedge shift_clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'($urandom);
      end

      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - CHAIN_LENGTH[chain];
        if (position < 0 || position >= PATTERN_BITS) continue;
        expected = pattern[chain][position] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED) begin
            $display("chain %0d, bit %0d, cycle %0d: scan_out %b, expected %b",
                     chain, position, cycle, scan_out[chain], expected);
          end
        end
      end
      @(posedge shift_clk);
    end

    // Report by chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches: %s", chain, CHAIN_LENGTH[chain],
               checked[chain], mismatches[chain],
               mismatches[chain] == 0 && checked[chain] == PATTERN_BITS ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || checked[chain] != PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, PATTERN_BITS);
    end
    $finish;
  end

endmodule
