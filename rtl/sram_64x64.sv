module sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;

  // A_DLY must be tied to 1, and BIST is never used
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(req),
    .A_WEN(req & we),
    .A_REN(req & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({6{1'b0}}),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
  );

  // The macro's clock-to-output takes most of the period, so its output
  // goes straight into this flop. The macro changes A_DOUT only on a read,
  // never on a write, so the flop takes the clock only in the cycle after a
  // read.
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_issued <= req & ~we;
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

endmodule
