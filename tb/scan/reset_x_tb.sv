// Control outputs known from reset on, in four states
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 6.993;
  localparam realtime QUARTER = CORE_PERIOD / 4;
  localparam int RESET_AXI_CYCLES = 16;
  localparam int IDLE_EDGES = 3;
  localparam int RUN_CORE_CYCLES = 800;
  localparam int HANDSHAKE_CYCLES = 32;
  localparam int IRQ_AXI_CYCLES = 64;
  localparam int REPORTED = 8;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h5341_4943;

  // Design ports
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic [5:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;

  logic [31:0] m_axis_tdata;
  logic [2:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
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
  logic s_axil_bready = 1'b1;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic irq;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  saic_eq dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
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

  // Clocks from time 0, axi_clk rising on every other core_clk rising edge
  // Both change in one statement list, so that neither clock is a scheduling
  // region behind the other.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  int failures = 0;
  int unknown_samples [string];
  int idle_faults [string];
  bit core_checked = 1'b0;
  bit axi_checked = 1'b0;
  bit in_reset = 1'b1;
  int samples_in_reset = 0;
  int samples_after_reset = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORTED) $display("%t: %s", $realtime, message);
  endtask

  // Checks at every falling edge of core_clk
  task automatic check_known(input string name, input logic [7:0] value, input bit checked);
    if (!checked || !$isunknown(value)) return;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      fail($sformatf("%s is unknown %s", name, in_reset ? "in reset" : "after reset"));
    end
    unknown_samples[name]++;
  endtask

  task automatic check_idle(input string name, input logic value, input bit checked);
    if (!checked || !in_reset || value === 1'b0) return;
    if (!idle_faults.exists(name)) begin
      idle_faults[name] = 0;
      fail($sformatf("%s is %b in reset", name, value));
    end
    idle_faults[name]++;
  endtask

  always @(negedge core_clk) begin
    if (core_checked && axi_checked) begin
      if (in_reset) samples_in_reset++;
      else samples_after_reset++;
    end
    if (scan_out !== 8'h00) fail($sformatf("scan_out is %b with test_mode at 0", scan_out));

    check_known("s_axis_tready", s_axis_tready, core_checked);
    check_known("m_axis_tvalid", m_axis_tvalid, core_checked);
    check_known("m_axis_tlast", m_axis_tlast, core_checked);
    check_known("m_axis_tuser", m_axis_tuser, core_checked);
    check_known("s_axil_awready", s_axil_awready, axi_checked);
    check_known("s_axil_wready", s_axil_wready, axi_checked);
    check_known("s_axil_bvalid", s_axil_bvalid, axi_checked);
    check_known("s_axil_bresp", s_axil_bresp, axi_checked);
    check_known("s_axil_arready", s_axil_arready, axi_checked);
    check_known("s_axil_rvalid", s_axil_rvalid, axi_checked);
    check_known("s_axil_rresp", s_axil_rresp, axi_checked);
    check_known("irq", irq, axi_checked);

    check_idle("s_axis_tready", s_axis_tready, core_checked);
    check_idle("m_axis_tvalid", m_axis_tvalid, core_checked);
    check_idle("s_axil_awready", s_axil_awready, axi_checked);
    check_idle("s_axil_wready", s_axil_wready, axi_checked);
    check_idle("s_axil_bvalid", s_axil_bvalid, axi_checked);
    check_idle("s_axil_arready", s_axil_arready, axi_checked);
    check_idle("s_axil_rvalid", s_axil_rvalid, axi_checked);
    check_idle("irq", irq, axi_checked);
  end

  // Idle within three edges of each domain's clock after the assertion
  initial begin
    repeat (IDLE_EDGES) @(posedge core_clk);
    core_checked = 1'b1;
  end

  initial begin
    repeat (IDLE_EDGES) @(posedge axi_clk);
    axi_checked = 1'b1;
  end

  // Ports sampled at the falling edge, so as they stand at the next rising edge
  logic awready_seen, wready_seen, bvalid_seen, arready_seen, rvalid_seen, tready_seen;
  logic [31:0] rdata_seen;

  always @(negedge core_clk) begin
    awready_seen = s_axil_awready;
    wready_seen = s_axil_wready;
    bvalid_seen = s_axil_bvalid;
    arready_seen = s_axil_arready;
    rvalid_seen = s_axil_rvalid;
    rdata_seen = s_axil_rdata;
    tready_seen = s_axis_tready;
  end

  // AXI4-Lite accesses, with bready and rready held at 1
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;

    @(posedge axi_clk);
    #(QUARTER);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    for (int cycle = 0; s_axil_awvalid || s_axil_wvalid; cycle++) begin
      if (cycle == HANDSHAKE_CYCLES) begin
        fail($sformatf("write of 0x%02h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      @(posedge axi_clk);
      address_taken = s_axil_awvalid && awready_seen === 1'b1;
      data_taken = s_axil_wvalid && wready_seen === 1'b1;
      #(QUARTER);
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end

    for (int cycle = 0; ; cycle++) begin
      if (cycle == HANDSHAKE_CYCLES) begin
        fail($sformatf("no response to the write of 0x%02h", address));
        return;
      end
      @(posedge axi_clk);
      if (bvalid_seen === 1'b1) return;
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    bit taken;

    data = 'x;
    @(posedge axi_clk);
    #(QUARTER);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    for (int cycle = 0; s_axil_arvalid; cycle++) begin
      if (cycle == HANDSHAKE_CYCLES) begin
        fail($sformatf("read of 0x%02h not taken", address));
        s_axil_arvalid = 1'b0;
        return;
      end
      @(posedge axi_clk);
      taken = arready_seen === 1'b1;
      #(QUARTER);
      if (taken) s_axil_arvalid = 1'b0;
    end

    for (int cycle = 0; ; cycle++) begin
      if (cycle == HANDSHAKE_CYCLES) begin
        fail($sformatf("no data for the read of 0x%02h", address));
        return;
      end
      @(posedge axi_clk);
      if (rvalid_seen === 1'b1) begin
        data = rdata_seen;
        return;
      end
    end
  endtask

  // A burst of a few transfers, too short to be accepted
  task automatic short_burst(input int transfers);
    for (int transfer = 0; transfer < transfers; transfer++) begin
      @(posedge core_clk);
      #(QUARTER);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 32'h0001_0001 * (transfer + 1);
      s_axis_tlast = transfer == transfers - 1;
      for (int cycle = 0; ; cycle++) begin
        if (cycle == HANDSHAKE_CYCLES) begin
          fail("sample stream stalled");
          s_axis_tvalid = 1'b0;
          return;
        end
        @(posedge core_clk);
        if (tready_seen === 1'b1) break;
      end
    end
    #(QUARTER);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic wait_irq(input logic level);
    for (int cycle = 0; cycle < IRQ_AXI_CYCLES; cycle++) begin
      @(posedge axi_clk);
      if (irq === level) begin
        $display("%t: irq at %b", $realtime, level);
        return;
      end
    end
    fail($sformatf("irq did not go to %b", level));
  endtask

  // Reset, then a little traffic
  initial begin
    logic [31:0] id;

    $timeformat(-9, 3, " ns", 12);

    repeat (RESET_AXI_CYCLES) @(posedge axi_clk);
    #(QUARTER);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(negedge core_clk);
    in_reset = 1'b0;

    fork
      begin
        repeat (RUN_CORE_CYCLES) @(posedge core_clk);
      end
      begin
        repeat (20) @(posedge axi_clk);
        axi_read(ADDR_ID, id);
        if (id !== ID_VALUE) fail($sformatf("ID reads %h", id));
        else $display("%t: ID reads %h", $realtime, id);
        axi_write(ADDR_IRQ_ENABLE, 32'h3);

        // The first burst after reset is discarded and the second dropped
        short_burst(2);
        short_burst(3);
        wait_irq(1'b1);
        axi_write(ADDR_IRQ_STATUS, 32'h3);
        wait_irq(1'b0);
      end
    join
    @(negedge core_clk);

    $display("%0d samples in reset and %0d after it, at falling edges of core_clk",
             samples_in_reset, samples_after_reset);
    foreach (unknown_samples[name]) $display("%s unknown in %0d samples", name, unknown_samples[name]);
    foreach (idle_faults[name]) $display("%s not idle in reset in %0d samples", name, idle_faults[name]);
    if (failures != 0) begin
      $error("%0d faults", failures);
      $display("RESET X FAIL: %0d faults", failures);
    end else begin
      $display("RESET X PASS: control outputs known for %0d core cycles after reset", RUN_CORE_CYCLES);
    end
    $finish;
  end

endmodule
