module saic_eq #(
  parameter int T = 2
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [5:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int N = 4 * T + 4;

  // resets
  logic core_rst_sync_n;
  logic axi_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  // Core reset delayed by one and by two cycles. The first lets the drop
  // count and the done toggle hold in the first cycle of a core reset; the
  // second is the event mask that the register side reads (specification,
  // section Events between the clocks).
  logic core_reset_late;
  logic core_event_mask;

  always_ff @(posedge core_clk) begin
    core_reset_late <= ~core_rst_sync_n;
    core_event_mask <= core_reset_late;
  end

  // registers
  logic  [3:0] cfg_train_shift;
  logic  [3:0] cfg_blind_shift;
  logic [11:0] cfg_diag_load;
  logic        done_toggle;
  logic  [1:0] drop_mod4;
  logic [31:0] result;
  logic [31:0] status;

  axil_regs u_axil_regs (
    .clk             (axi_clk),
    .rst_n           (axi_rst_sync_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .irq             (irq),
    .cfg_train_shift (cfg_train_shift),
    .cfg_blind_shift (cfg_blind_shift),
    .cfg_diag_load   (cfg_diag_load),
    .core_event_mask (core_event_mask),
    .done_toggle     (done_toggle),
    .drop_mod4       (drop_mod4),
    .result          (result),
    .status          (status)
  );

  // sample input
  logic  [3:0] sbuf_wr_en;
  logic  [7:0] sbuf_wr_addr;
  logic [31:0] sbuf_wr_data;
  logic  [1:0] bank_full;
  logic  [1:0] bank_release;
  logic  [5:0] desc_slot;
  logic  [5:0] desc_tsc;
  logic [17:0] desc_len;
  logic  [7:0] desc_train_shift;
  logic  [7:0] desc_blind_shift;
  logic [23:0] desc_diag_load;
  logic        receiving;
  logic        finishing;

  sample_in u_sample_in (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .reset_late       (core_reset_late),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .cfg_train_shift  (cfg_train_shift),
    .cfg_blind_shift  (cfg_blind_shift),
    .cfg_diag_load    (cfg_diag_load),
    .wr_en            (sbuf_wr_en),
    .wr_addr          (sbuf_wr_addr),
    .wr_data          (sbuf_wr_data),
    .bank_full        (bank_full),
    .bank_release     (bank_release),
    .desc_slot        (desc_slot),
    .desc_tsc         (desc_tsc),
    .desc_len         (desc_len),
    .desc_train_shift (desc_train_shift),
    .desc_blind_shift (desc_blind_shift),
    .desc_diag_load   (desc_diag_load),
    .drop_mod4        (drop_mod4),
    .receiving        (receiving),
    .finishing        (finishing)
  );

  // sample buffers, read by the bank under processing
  logic        bank_select;
  logic        corr_rd_en;
  logic  [7:0] corr_rd_addr;
  logic        row_rd_en;
  logic  [7:0] row_rd_addr;
  logic        sbuf_rd_en;
  logic  [7:0] sbuf_rd_addr;
  logic [31:0] sbuf_rd_data_p0_b0;
  logic [31:0] sbuf_rd_data_p1_b0;
  logic [31:0] sbuf_rd_data_p0_b1;
  logic [31:0] sbuf_rd_data_p1_b1;
  logic [31:0] sbuf_rd_data_p0;
  logic [31:0] sbuf_rd_data_p1;

  assign sbuf_rd_en   = corr_rd_en | row_rd_en;
  assign sbuf_rd_addr = corr_rd_en ? corr_rd_addr : row_rd_addr;

  sbuf_ram u_sbuf_p0_b0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (sbuf_wr_en[0]),
    .wr_addr (sbuf_wr_addr),
    .wr_data (sbuf_wr_data),
    .rd_en   (sbuf_rd_en & ~bank_select),
    .rd_addr (sbuf_rd_addr),
    .rd_data (sbuf_rd_data_p0_b0)
  );

  sbuf_ram u_sbuf_p1_b0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (sbuf_wr_en[1]),
    .wr_addr (sbuf_wr_addr),
    .wr_data (sbuf_wr_data),
    .rd_en   (sbuf_rd_en & ~bank_select),
    .rd_addr (sbuf_rd_addr),
    .rd_data (sbuf_rd_data_p1_b0)
  );

  sbuf_ram u_sbuf_p0_b1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (sbuf_wr_en[2]),
    .wr_addr (sbuf_wr_addr),
    .wr_data (sbuf_wr_data),
    .rd_en   (sbuf_rd_en & bank_select),
    .rd_addr (sbuf_rd_addr),
    .rd_data (sbuf_rd_data_p0_b1)
  );

  sbuf_ram u_sbuf_p1_b1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .wr_en   (sbuf_wr_en[3]),
    .wr_addr (sbuf_wr_addr),
    .wr_data (sbuf_wr_data),
    .rd_en   (sbuf_rd_en & bank_select),
    .rd_addr (sbuf_rd_addr),
    .rd_data (sbuf_rd_data_p1_b1)
  );

  // A bank is either filling or handed over, never both. The check waits for
  // a known reset, since a four-state run starts with it unknown.
  assert property (@(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1)
                   !((sbuf_wr_en[0] | sbuf_wr_en[1]) && sbuf_rd_en && !bank_select));
  assert property (@(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1)
                   !((sbuf_wr_en[2] | sbuf_wr_en[3]) && sbuf_rd_en && bank_select));

  assign sbuf_rd_data_p0 = bank_select ? sbuf_rd_data_p0_b1 : sbuf_rd_data_p0_b0;
  assign sbuf_rd_data_p1 = bank_select ? sbuf_rd_data_p1_b1 : sbuf_rd_data_p1_b0;

  // phase control
  logic        corr_start;
  logic        corr_done;
  logic  [5:0] corr_lag;
  logic  [5:0] lag;
  logic  [8:0] len;
  logic  [2:0] tsc;
  logic  [2:0] slot;
  logic  [3:0] row_shift;
  logic        row_blind;
  logic [11:0] diag_load;
  logic        qr_start;
  logic  [7:0] qr_first_n;
  logic  [7:0] qr_rows;
  logic        qr_done;
  logic        bs_start;
  logic        bs_done;
  logic        zero_diag;
  logic [15:0] residual;
  logic        flt_start;
  logic        flt_done;
  logic        vit_start;
  logic  [1:0] vit_mode;
  logic        vit_done;
  logic        region_free;
  logic        busy;

  eq_control u_eq_control (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .reset_late       (core_reset_late),
    .scan_en          (scan_en),
    .bank_full        (bank_full),
    .bank_release     (bank_release),
    .desc_slot        (desc_slot),
    .desc_tsc         (desc_tsc),
    .desc_len         (desc_len),
    .desc_train_shift (desc_train_shift),
    .desc_blind_shift (desc_blind_shift),
    .desc_diag_load   (desc_diag_load),
    .bank_select      (bank_select),
    .corr_start       (corr_start),
    .corr_done        (corr_done),
    .corr_lag         (corr_lag),
    .lag              (lag),
    .len              (len),
    .tsc              (tsc),
    .slot             (slot),
    .row_shift        (row_shift),
    .row_blind        (row_blind),
    .diag_load        (diag_load),
    .qr_start         (qr_start),
    .qr_first_n       (qr_first_n),
    .qr_rows          (qr_rows),
    .qr_done          (qr_done),
    .bs_start         (bs_start),
    .bs_done          (bs_done),
    .zero_diag        (zero_diag),
    .residual         (residual),
    .flt_start        (flt_start),
    .flt_done         (flt_done),
    .vit_start        (vit_start),
    .vit_mode         (vit_mode),
    .vit_done         (vit_done),
    .region_free      (region_free),
    .done_toggle      (done_toggle),
    .busy             (busy),
    .result           (result)
  );

  // correlation and timing search
  logic        xc_req;
  logic        xc_we;
  logic  [5:0] xc_addr;
  logic [63:0] xc_wdata;
  logic [63:0] xc_rdata;

  correlator u_correlator (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .start      (corr_start),
    .tsc        (tsc),
    .len        (len),
    .rd_en      (corr_rd_en),
    .rd_addr    (corr_rd_addr),
    .rd_data_p0 (sbuf_rd_data_p0),
    .rd_data_p1 (sbuf_rd_data_p1),
    .xc_req     (xc_req),
    .xc_we      (xc_we),
    .xc_addr    (xc_addr),
    .xc_wdata   (xc_wdata),
    .xc_rdata   (xc_rdata),
    .done       (corr_done),
    .lag        (corr_lag)
  );

  sram_64x64 u_xcorr_ram (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (xc_req),
    .we      (xc_we),
    .addr    (xc_addr),
    .wdata   (xc_wdata),
    .rdata   (xc_rdata)
  );

  // rows
  logic [147:0]    decisions;
  logic            row_req;
  logic [7:0]      row_n;
  logic            row_valid;
  logic [N*16-1:0] row_data;

  row_builder #(.T(T)) u_row_builder (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .lag        (lag),
    .len        (len),
    .shift      (row_shift),
    .blind      (row_blind),
    .tsc        (tsc),
    .decisions  (decisions),
    .row_req    (row_req),
    .row_n      (row_n),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .rd_en      (row_rd_en),
    .rd_addr    (row_rd_addr),
    .rd_data_p0 (sbuf_rd_data_p0),
    .rd_data_p1 (sbuf_rd_data_p1)
  );

  // QR engine, back-substitution and filter
  logic [(N-1)*16-1:0] u;
  logic                y_valid;
  logic                y_ready;
  logic [15:0]         y_data;

  eq_solver #(.T(T)) u_eq_solver (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .qr_start   (qr_start),
    .qr_first_n (qr_first_n),
    .qr_rows    (qr_rows),
    .diag_load  (diag_load),
    .qr_done    (qr_done),
    .bs_start   (bs_start),
    .bs_done    (bs_done),
    .u          (u),
    .zero_diag  (zero_diag),
    .residual   (residual),
    .flt_start  (flt_start),
    .row_req    (row_req),
    .row_n      (row_n),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .y_valid    (y_valid),
    .y_ready    (y_ready),
    .y_data     (y_data),
    .flt_done   (flt_done)
  );

  // detector
  logic        sv_req;
  logic        sv_we;
  logic  [7:0] sv_addr;
  logic  [7:0] sv_wdata;
  logic  [7:0] sv_rdata;
  logic [15:0] surv_rdata;
  logic        soft_valid;
  logic        soft_ready;
  logic [31:0] soft_data;
  logic        soft_last;

  viterbi u_viterbi (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .start      (vit_start),
    .mode       (vit_mode),
    .shift      (row_shift),
    .g          (u[(N-1)*16-1 -: 48]),
    .y_valid    (y_valid),
    .y_ready    (y_ready),
    .y_data     (y_data),
    .sv_req     (sv_req),
    .sv_we      (sv_we),
    .sv_addr    (sv_addr),
    .sv_wdata   (sv_wdata),
    .sv_rdata   (sv_rdata),
    .decisions  (decisions),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .soft_data  (soft_data),
    .soft_last  (soft_last),
    .done       (vit_done)
  );

  // only the low byte of a survivor word is used
  sram_256x16 u_surv_ram (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (sv_req),
    .we      (sv_we),
    .addr    (sv_addr),
    .wdata   ({8'h00, sv_wdata}),
    .rdata   (surv_rdata)
  );

  assign sv_rdata = surv_rdata[7:0];

  // soft store and output stream
  logic        sr_req;
  logic        sr_we;
  logic  [7:0] sr_addr;
  logic [31:0] sr_wdata;
  logic [31:0] sr_rdata;
  logic  [2:0] regions_used;

  soft_out u_soft_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .wr_valid      (soft_valid),
    .wr_ready      (soft_ready),
    .wr_data       (soft_data),
    .wr_last       (soft_last),
    .wr_slot       (slot),
    .region_free   (region_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .sr_req        (sr_req),
    .sr_we         (sr_we),
    .sr_addr       (sr_addr),
    .sr_wdata      (sr_wdata),
    .sr_rdata      (sr_rdata),
    .regions_used  (regions_used)
  );

  sram_256x32 u_soft_ram (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (sr_req),
    .we      (sr_we),
    .addr    (sr_addr),
    .wdata   (sr_wdata),
    .rdata   (sr_rdata)
  );

  // core status, a register so the register side reads a flop
  // A burst counts in banks_full from the edge of its tlast, when it leaves
  // receiving, through its finish to its release. A bank being finished is
  // not full and the other may be, so the count stays within two.
  logic [1:0] banks_full_count;
  assign banks_full_count = {1'b0, bank_full[0]} + {1'b0, bank_full[1]} + {1'b0, finishing};

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      status <= '0;
    end else begin
      status <= {25'd0, receiving, regions_used, banks_full_count, busy};
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
