// The bench's SRAM models against the kit's, on random accesses

// The models' checks stay off here, since random accesses break the enable rules.
package saic_eq_tb_pkg;
  bit core_running = 1'b0;
endpackage

module sram_pair #(
  parameter int ADDRESS_BITS = 8,
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic bist_on,
  output int   mismatches
);

  logic                    men;
  logic                    wen;
  logic                    ren;
  logic [ADDRESS_BITS-1:0] addr;
  logic [WIDTH-1:0]        din;
  logic [WIDTH-1:0]        bm;
  logic                    bist_men;
  logic                    bist_wen;
  logic                    bist_ren;
  logic [ADDRESS_BITS-1:0] bist_addr;
  logic [WIDTH-1:0]        bist_din;
  logic [WIDTH-1:0]        bist_bm;
  wire  [WIDTH-1:0]        own_dout;
  wire  [WIDTH-1:0]        kit_dout;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word = '0;
    for (int k = 0; k < WIDTH; k += 32) word = (word << 32) | WIDTH'($urandom());
    return word;
  endfunction

  function automatic logic [WIDTH-1:0] random_mask();
    case ($urandom_range(3))
      0: return '0;
      1: return random_word();
      default: return '1;
    endcase
  endfunction

  initial begin
    mismatches = 0;
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    addr = '0;
    din = '0;
    bm = '1;
    {bist_men, bist_wen, bist_ren} = 3'b000;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
  end

  // A small address range makes reads hit written words often.
  always @(negedge clk) begin
    men <= $urandom_range(3) != 0;
    wen <= $urandom_range(2) == 0;
    ren <= $urandom_range(1) == 0;
    addr <= ADDRESS_BITS'($urandom_range(15));
    din <= random_word();
    bm <= random_mask();
    bist_men <= $urandom_range(1) == 0;
    bist_wen <= $urandom_range(1) == 0;
    bist_ren <= $urandom_range(1) == 0;
    bist_addr <= ADDRESS_BITS'($urandom_range(15));
    bist_din <= random_word();
    bist_bm <= random_mask();
  end

  // The BIST clock is the same clock, so that the BIST multiplexer adds no edge.
`define SRAM_PINS(dout) .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), \
    .A_DOUT(dout), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_on), .A_BIST_MEN(bist_men), \
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm)

  if (WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_own (`SRAM_PINS(own_dout));
    kit_RM_IHPSG13_1P_256x32_c2_bm_bist u_kit (`SRAM_PINS(kit_dout));
  end else if (WIDTH == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_own (`SRAM_PINS(own_dout));
    kit_RM_IHPSG13_1P_64x64_c2_bm_bist u_kit (`SRAM_PINS(kit_dout));
  end else begin : g_256x16
    RM_IHPSG13_1P_256x16_c2_bm_bist u_own (`SRAM_PINS(own_dout));
    kit_RM_IHPSG13_1P_256x16_c2_bm_bist u_kit (`SRAM_PINS(kit_dout));
  end

`undef SRAM_PINS

  always @(negedge clk) begin
    if (own_dout !== kit_dout) begin
      mismatches++;
      if (mismatches <= 5)
        $display("MISMATCH %m at %0t: A_DOUT %h, the kit's %h", $time, own_dout, kit_dout);
    end
  end

endmodule

module sram_compare_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic bist_on = 1'b0;
  int   mismatches [3];

  always #5 clk = ~clk;

  sram_pair #(.ADDRESS_BITS(8), .WIDTH(32)) u_256x32 (.clk(clk), .bist_on(bist_on), .mismatches(mismatches[0]));
  sram_pair #(.ADDRESS_BITS(6), .WIDTH(64)) u_64x64 (.clk(clk), .bist_on(bist_on), .mismatches(mismatches[1]));
  sram_pair #(.ADDRESS_BITS(8), .WIDTH(16)) u_256x16 (.clk(clk), .bist_on(bist_on), .mismatches(mismatches[2]));

  // The functional port alone first, as the design uses it, then with the BIST port in charge at times
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (CYCLES) @(negedge clk);
    repeat (CYCLES) begin
      @(negedge clk);
      if ($urandom_range(63) == 0) bist_on <= ~bist_on;
    end
    @(negedge clk);
    if (mismatches[0] + mismatches[1] + mismatches[2] != 0) begin
      $display("SRAM COMPARE FAIL: %0d, %0d and %0d mismatches (256x32, 64x64, 256x16)",
               mismatches[0], mismatches[1], mismatches[2]);
    end else begin
      $display("SRAM COMPARE PASS: %0d cycles on each size", 2 * CYCLES);
    end
    $finish;
  end

endmodule
