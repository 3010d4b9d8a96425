module sbuf_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [7:0] addr;

  assign addr = wr_en ? wr_addr : rd_addr;

  sram_256x32 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .req(wr_en | rd_en),
    .we(wr_en),
    .addr(addr),
    .wdata(wr_data),
    .rdata(rd_data)
  );

endmodule
