// Unit testbench of the memory wrappers sram_256x32, sram_64x64, sram_256x16 and sbuf_ram
module sram_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  int   errors = 0;

  // 143 MHz
  always #3.4965 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  logic [31:0] random_state = 32'd9;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // one request per cycle to every memory, from flops
  logic        req;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic        sbuf_wr_en;
  logic        sbuf_rd_en;
  logic [31:0] rdata_256x32;
  logic [63:0] rdata_64x64;
  logic [15:0] rdata_256x16;
  logic [31:0] rdata_sbuf;

  sram_256x32 u_sram_256x32 (
    .clk(clk),
    .scan_en(scan_en),
    .req(req),
    .we(we),
    .addr(addr),
    .wdata(wdata[31:0]),
    .rdata(rdata_256x32)
  );

  sram_64x64 u_sram_64x64 (
    .clk(clk),
    .scan_en(scan_en),
    .req(req),
    .we(we),
    .addr(addr[5:0]),
    .wdata(wdata),
    .rdata(rdata_64x64)
  );

  sram_256x16 u_sram_256x16 (
    .clk(clk),
    .scan_en(scan_en),
    .req(req),
    .we(we),
    .addr(addr),
    .wdata(wdata[15:0]),
    .rdata(rdata_256x16)
  );

  sbuf_ram u_sbuf (
    .clk(clk),
    .scan_en(scan_en),
    .wr_en(sbuf_wr_en),
    .wr_addr(addr),
    .wr_data(wdata[63:32]),
    .rd_en(sbuf_rd_en),
    .rd_addr(addr),
    .rd_data(rdata_sbuf)
  );

  assign sbuf_wr_en = req & we;
  assign sbuf_rd_en = req & ~we;

  // reference contents and the value each rdata must hold
  logic [31:0] memory_256x32 [256];
  logic [63:0] memory_64x64 [64];
  logic [15:0] memory_256x16 [256];
  logic [31:0] memory_sbuf [256];
  logic [1:0]  read_pending;
  logic [7:0]  read_addr [2];
  logic [31:0] read_256x32 [2];
  logic [63:0] read_64x64 [2];
  logic [15:0] read_256x16 [2];
  logic [31:0] read_sbuf [2];
  logic        expect_valid = 1'b0;
  logic [31:0] expect_256x32;
  logic [63:0] expect_64x64;
  logic [15:0] expect_256x16;
  logic [31:0] expect_sbuf;
  int          reads = 0;
  int          writes = 0;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    read_pending = 2'd0;

    // fill every word once, then mix reads, writes and idle cycles
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(posedge clk);
      #1;

      // data of a read presented two cycles ago
      if (read_pending[1]) begin
        expect_valid = 1'b1;
        expect_256x32 = read_256x32[1];
        expect_64x64 = read_64x64[1];
        expect_256x16 = read_256x16[1];
        expect_sbuf = read_sbuf[1];
      end
      if (expect_valid) begin
        if (rdata_256x32 !== expect_256x32 || rdata_64x64 !== expect_64x64
            || rdata_256x16 !== expect_256x16 || rdata_sbuf !== expect_sbuf) begin
          fail($sformatf("read data differs, address %0d", read_addr[1]));
        end
      end

      read_pending[1] = read_pending[0];
      read_addr[1] = read_addr[0];
      read_256x32[1] = read_256x32[0];
      read_64x64[1] = read_64x64[0];
      read_256x16[1] = read_256x16[0];
      read_sbuf[1] = read_sbuf[0];
      read_pending[0] = 1'b0;

      random_state = xorshift(random_state);
      if (cycle < 256) begin
        req = 1'b1;
        we = 1'b1;
        addr = 8'(cycle);
      end else begin
        req = random_state[2:0] != 3'd0;
        we = random_state[4:3] == 2'd0;
        addr = random_state[15:8];
      end
      wdata = {xorshift(random_state ^ 32'h1234), xorshift(random_state)};
      if (req && we) begin
        memory_256x32[addr] = wdata[31:0];
        memory_64x64[addr[5:0]] = wdata;
        memory_256x16[addr] = wdata[15:0];
        memory_sbuf[addr] = wdata[63:32];
        writes++;
      end
      if (req && !we) begin
        read_pending[0] = 1'b1;
        read_addr[0] = addr;
        read_256x32[0] = memory_256x32[addr];
        read_64x64[0] = memory_64x64[addr[5:0]];
        read_256x16[0] = memory_256x16[addr];
        read_sbuf[0] = memory_sbuf[addr];
        reads++;
      end
    end

    $display("sram: %0d writes, %0d reads", writes, reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
