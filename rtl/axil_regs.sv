// AXI4-Lite registers, event counters and interrupt of the equalizer
module axil_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic  [7:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic  [3:0] s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic  [1:0] s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic  [7:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic  [1:0] s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic  [3:0] cfg_train_shift,
  output logic  [3:0] cfg_blind_shift,
  output logic [11:0] cfg_diag_load,

  input  logic        core_event_mask,
  input  logic        done_toggle,
  input  logic  [1:0] drop_mod4,
  input  logic [31:0] result,
  input  logic [31:0] status
);

  localparam logic [31:0] ID_VALUE = 32'h5341_4943;

  localparam logic [7:0] ID_OFFSET         = 8'h00;
  localparam logic [7:0] CONFIG_OFFSET     = 8'h04;
  localparam logic [7:0] IRQ_ENABLE_OFFSET = 8'h08;
  localparam logic [7:0] IRQ_STATUS_OFFSET = 8'h0C;
  localparam logic [7:0] COUNT_OFFSET      = 8'h10;
  localparam logic [7:0] RESULT_OFFSET     = 8'h14;
  localparam logic [7:0] STATUS_OFFSET     = 8'h18;

  logic        write_ready;
  logic        write_fire;
  logic        read_ready;
  logic        read_fire;
  logic  [1:0] irq_enable;
  logic  [1:0] irq_status;
  logic [15:0] done_count;
  logic [15:0] drop_count;
  logic        done_seen;
  logic  [1:0] drop_sample;
  logic  [1:0] drop_prev;
  logic        drop_hold;
  logic        done_event;
  logic  [1:0] drop_steps;

  // handshakes, one transaction at a time on each channel
  // A ready set at the edge at which the reset is asserted would otherwise
  // stay up for one cycle in reset, and a request taken then is never
  // answered. The readies are therefore gated with the reset.
  assign s_axil_awready = write_ready && rst_n;
  assign s_axil_wready  = write_ready && rst_n;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_arready = read_ready && rst_n;
  assign s_axil_rresp   = 2'b00;

  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign read_fire  = read_ready && s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      read_ready    <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      read_ready <= !read_ready && s_axil_arvalid && !s_axil_rvalid;
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // CONFIG after the strobes, then clamped
  logic [31:0] config_value;
  logic  [3:0] train_written;
  logic  [3:0] blind_written;
  logic [11:0] diag_written;

  assign config_value = {12'd0, cfg_diag_load, cfg_blind_shift, cfg_train_shift};

  always_comb begin
    train_written      = s_axil_wstrb[0] ? s_axil_wdata[3:0] : cfg_train_shift;
    blind_written      = s_axil_wstrb[0] ? s_axil_wdata[7:4] : cfg_blind_shift;
    diag_written[7:0]  = s_axil_wstrb[1] ? s_axil_wdata[15:8] : cfg_diag_load[7:0];
    diag_written[11:8] = s_axil_wstrb[2] ? s_axil_wdata[19:16] : cfg_diag_load[11:8];
    if (train_written < 4'd3) begin
      train_written = 4'd3;
    end else if (train_written > 4'd10) begin
      train_written = 4'd10;
    end
    if (blind_written < 4'd4) begin
      blind_written = 4'd4;
    end else if (blind_written > 4'd10) begin
      blind_written = 4'd10;
    end
    if (diag_written == 12'd0) begin
      diag_written = 12'd1;
    end
  end

  // Core events arrive as a done toggle and a drop count modulo 4, both from
  // core flops. The samples follow them on every edge, resets included, so a
  // reset of either domain alone leaves no difference behind that would count
  // as an event. The core's event mask covers the edges that can see a count
  // or toggle cleared by a core reset, and the drop difference is taken
  // between two samples, so that the drop counter stays a path inside this
  // clock (specification, section Events between the clocks).
  always_ff @(posedge clk) begin
    done_seen   <= done_toggle;
    drop_sample <= drop_mod4;
    drop_prev   <= drop_sample;
    drop_hold   <= core_event_mask | !rst_n;
  end

  assign done_event = rst_n && !core_event_mask && (done_toggle != done_seen);
  assign drop_steps = drop_hold ? 2'd0 : drop_sample - drop_prev;

  // bits that no register holds
  logic unused_write_bits;
  assign unused_write_bits = ^{s_axil_wdata[31:20], s_axil_wstrb[3]};

  // registers
  logic [1:0] irq_clear;

  assign irq_clear = (write_fire && s_axil_awaddr == IRQ_STATUS_OFFSET && s_axil_wstrb[0])
                     ? s_axil_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_train_shift <= 4'd3;
      cfg_blind_shift <= 4'd4;
      cfg_diag_load   <= 12'd64;
      irq_enable      <= '0;
      irq_status      <= '0;
      done_count      <= '0;
      drop_count      <= '0;
      irq             <= 1'b0;
    end else begin
      if (write_fire && s_axil_awaddr == CONFIG_OFFSET) begin
        cfg_train_shift <= train_written;
        cfg_blind_shift <= blind_written;
        cfg_diag_load   <= diag_written;
      end
      if (write_fire && s_axil_awaddr == IRQ_ENABLE_OFFSET && s_axil_wstrb[0]) begin
        irq_enable <= s_axil_wdata[1:0];
      end

      // an event wins over a clear in the same cycle
      irq_status <= (irq_status & ~irq_clear) | {drop_steps != 2'd0, done_event};
      done_count <= done_count + {15'd0, done_event};
      drop_count <= drop_count + {14'd0, drop_steps};
      irq        <= |(irq_status & irq_enable);
    end
  end

  // read data, taken before any write of the same cycle lands
  logic [31:0] read_value;

  always_comb begin
    case (s_axil_araddr)
      ID_OFFSET:         read_value = ID_VALUE;
      CONFIG_OFFSET:     read_value = config_value;
      IRQ_ENABLE_OFFSET: read_value = {30'd0, irq_enable};
      IRQ_STATUS_OFFSET: read_value = {30'd0, irq_status};
      COUNT_OFFSET:      read_value = {drop_count, done_count};
      RESULT_OFFSET:     read_value = result;
      STATUS_OFFSET:     read_value = status;
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
    end else if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
