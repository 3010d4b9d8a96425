// Rotator of the QR engine: applies the (c, s) pair of a level to one
// element of R and of the row per cycle. An operation issued in cycle t takes
// x and the level's pair into operand flops, multiplies with R[k][j] from the
// register file in t + 1 and rounds in t + 2, where the new R and x leave for
// the write register and the row buffer. Outside a QR pass the four
// multipliers serve back-substitution and the filter through the share inputs.
module qr_rotator #(
  parameter int T = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               qr_mode,

  input  logic               issue,
  input  logic [$clog2(4*T+4)-1:0] issue_level,
  input  logic signed [15:0] issue_x,
  input  logic signed [15:0] r_operand,
  output logic signed [15:0] r_next,
  output logic signed [15:0] x_next,

  input  logic               cs_valid,
  input  logic [$clog2(4*T+4)-1:0] cs_level,
  input  logic signed [15:0] cs_c,
  input  logic signed [15:0] cs_s,

  input  logic        [63:0] share_a,
  input  logic        [63:0] share_b,
  output logic       [127:0] product
);

  localparam int N = 4 * T + 4;
  localparam int LEVELS = N - 1;
  localparam int LEVEL_BITS = $clog2(N);

  function automatic logic signed [15:0] round14_sat16(input logic signed [32:0] value);
    logic signed [18:0] quotient;
    logic signed [19:0] rounded;
    logic round_up;
    quotient = value[32:14];
    round_up = value[13] && ((value[12:0] != 13'd0) || quotient[0]);
    // zero-extended increment: Verilator 5.046 sign-extends $signed({1'b0, bit})
    rounded = 20'(quotient) + 20'(round_up);
    if (rounded > 20'sd32767) begin
      return 16'sd32767;
    end
    if (rounded < -20'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  // transport from the boundary unit
  logic               transport_valid [2];
  logic [LEVEL_BITS-1:0] transport_level [2];
  logic signed [15:0] transport_c [2];
  logic signed [15:0] transport_s [2];
  logic               operand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid[0] <= 1'b0;
      transport_valid[1] <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      transport_valid[0] <= cs_valid;
      transport_valid[1] <= transport_valid[0];
      operand_valid <= issue;
    end
  end

  // Each stage is a register of its own behind its own gate, since an array
  // written under several gated clocks would be read as one memory.
  for (genvar stage = 0; stage < 2; stage++) begin : g_transport
    logic                  stage_clk;
    logic [LEVEL_BITS-1:0] level_word;
    logic signed    [15:0] c_word;
    logic signed    [15:0] s_word;

    if (stage == 0) begin : g_input
      clock_gate u_gate (
        .clk     (clk),
        .enable  (cs_valid),
        .scan_en (scan_en),
        .gclk    (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        level_word <= cs_level;
        c_word <= cs_c;
        s_word <= cs_s;
      end
    end else begin : g_carry
      clock_gate u_gate (
        .clk     (clk),
        .enable  (transport_valid[stage-1]),
        .scan_en (scan_en),
        .gclk    (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        level_word <= transport_level[stage-1];
        c_word <= transport_c[stage-1];
        s_word <= transport_s[stage-1];
      end
    end

    assign transport_level[stage] = level_word;
    assign transport_c[stage] = c_word;
    assign transport_s[stage] = s_word;
  end

  // one pair per level
  logic signed [15:0] level_c [LEVELS];
  logic signed [15:0] level_s [LEVELS];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic pair_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (transport_valid[1] && transport_level[1] == LEVEL_BITS'(level)),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    // Each level holds its own pair, since an array written under several
    // gated clocks would be read as one memory with mixed write clocks.
    logic signed [15:0] pair_c;
    logic signed [15:0] pair_s;

    always_ff @(posedge pair_clk) begin
      pair_c <= transport_c[1];
      pair_s <= transport_s[1];
    end

    assign level_c[level] = pair_c;
    assign level_s[level] = pair_s;
  end

  // operand flops
  logic signed [15:0] c_operand;
  logic signed [15:0] s_operand;
  logic signed [15:0] x_operand;
  logic               operand_clk;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    c_operand <= level_c[issue_level];
    s_operand <= level_s[issue_level];
    x_operand <= issue_x;
  end

  // multipliers
  logic signed [15:0] mul_a [4];
  logic signed [15:0] mul_b [4];
  logic signed [31:0] product_q [4];

  always_comb begin
    if (qr_mode) begin
      mul_a[0] = c_operand;
      mul_b[0] = r_operand;
      mul_a[1] = s_operand;
      mul_b[1] = x_operand;
      mul_a[2] = c_operand;
      mul_b[2] = x_operand;
      mul_a[3] = s_operand;
      mul_b[3] = r_operand;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        mul_a[lane] = share_a[16*lane +: 16];
        mul_b[lane] = share_b[16*lane +: 16];
      end
    end
  end

  // In a QR pass the lanes load only behind a rotation in the operand flops.
  // Outside it they load on every edge, because the rotator does not see
  // when back-substitution or the filter presents operands.
  logic product_clk;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (operand_valid || !qr_mode),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product_q[lane] <= 32'(mul_a[lane]) * 32'(mul_b[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      product[32*lane +: 32] = product_q[lane];
    end
  end

  // rounding
  logic signed [32:0] r_sum;
  logic signed [32:0] x_sum;

  assign r_sum = 33'(product_q[0]) + 33'(product_q[1]);
  assign x_sum = 33'(product_q[2]) - 33'(product_q[3]);
  assign r_next = round14_sat16(r_sum);
  assign x_next = round14_sat16(x_sum);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && cs_valid) begin
      assert (32'(cs_level) < LEVELS)
        else $error("rotator: pair for level %0d, which has no rotations", cs_level);
    end
    if (rst_n && issue) begin
      assert (qr_mode)
        else $error("rotator: rotation issued outside a QR pass");
    end
  end
`endif

endmodule
