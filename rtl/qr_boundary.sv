// Givens rotation generation for the QR boundary
//
// We take R[k][k] and x[k], form d = r*r + x*x, normalize it by an even
// shift e and refine a table estimate of 1/sqrt(m) with one Newton step to
// get Y1, from which c, s and the new diagonal rho follow. The pipeline has
// twelve stages and four multipliers, each shared by two stages (M0 and M1
// at stages 1 and 11, M2 at 5 and 9, M3 at 7 and 11), so the issuing
// schedule must never start two rotations 4 or 10 cycles apart.

module qr_boundary (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic        [15:0] in_r,
  input  logic signed [15:0] in_x,
  output logic               out_valid,
  output logic signed [15:0] out_c,
  output logic signed [15:0] out_s,
  output logic        [15:0] out_rho,
  output logic        [15:0] out_y1,
  output logic         [4:0] out_e,
  output logic               out_zero
);

  // Reciprocal square root table. Entry i is round(2^15 / sqrt(Mmid)) with
  // Mmid the middle of [1 + i/32, 1 + (i+1)/32) for i < 32 and of
  // [2 + (i-32)/16, 2 + (i-31)/16) above, evaluated in exact rational and
  // 50-digit decimal arithmetic in Python (no entry is near a tie).
  function automatic logic [14:0] rsqrt_entry(input logic [5:0] index);
    case (index)
      6'd0:    rsqrt_entry = 15'd32515;
      6'd1:    rsqrt_entry = 15'd32026;
      6'd2:    rsqrt_entry = 15'd31558;
      6'd3:    rsqrt_entry = 15'd31111;
      6'd4:    rsqrt_entry = 15'd30682;
      6'd5:    rsqrt_entry = 15'd30270;
      6'd6:    rsqrt_entry = 15'd29874;
      6'd7:    rsqrt_entry = 15'd29494;
      6'd8:    rsqrt_entry = 15'd29127;
      6'd9:    rsqrt_entry = 15'd28774;
      6'd10:   rsqrt_entry = 15'd28434;
      6'd11:   rsqrt_entry = 15'd28105;
      6'd12:   rsqrt_entry = 15'd27787;
      6'd13:   rsqrt_entry = 15'd27480;
      6'd14:   rsqrt_entry = 15'd27183;
      6'd15:   rsqrt_entry = 15'd26895;
      6'd16:   rsqrt_entry = 15'd26617;
      6'd17:   rsqrt_entry = 15'd26346;
      6'd18:   rsqrt_entry = 15'd26084;
      6'd19:   rsqrt_entry = 15'd25830;
      6'd20:   rsqrt_entry = 15'd25583;
      6'd21:   rsqrt_entry = 15'd25342;
      6'd22:   rsqrt_entry = 15'd25109;
      6'd23:   rsqrt_entry = 15'd24882;
      6'd24:   rsqrt_entry = 15'd24660;
      6'd25:   rsqrt_entry = 15'd24445;
      6'd26:   rsqrt_entry = 15'd24235;
      6'd27:   rsqrt_entry = 15'd24031;
      6'd28:   rsqrt_entry = 15'd23831;
      6'd29:   rsqrt_entry = 15'd23637;
      6'd30:   rsqrt_entry = 15'd23447;
      6'd31:   rsqrt_entry = 15'd23262;
      6'd32:   rsqrt_entry = 15'd22992;
      6'd33:   rsqrt_entry = 15'd22646;
      6'd34:   rsqrt_entry = 15'd22315;
      6'd35:   rsqrt_entry = 15'd21999;
      6'd36:   rsqrt_entry = 15'd21695;
      6'd37:   rsqrt_entry = 15'd21404;
      6'd38:   rsqrt_entry = 15'd21124;
      6'd39:   rsqrt_entry = 15'd20855;
      6'd40:   rsqrt_entry = 15'd20596;
      6'd41:   rsqrt_entry = 15'd20346;
      6'd42:   rsqrt_entry = 15'd20106;
      6'd43:   rsqrt_entry = 15'd19873;
      6'd44:   rsqrt_entry = 15'd19649;
      6'd45:   rsqrt_entry = 15'd19431;
      6'd46:   rsqrt_entry = 15'd19221;
      6'd47:   rsqrt_entry = 15'd19018;
      6'd48:   rsqrt_entry = 15'd18821;
      6'd49:   rsqrt_entry = 15'd18630;
      6'd50:   rsqrt_entry = 15'd18444;
      6'd51:   rsqrt_entry = 15'd18264;
      6'd52:   rsqrt_entry = 15'd18090;
      6'd53:   rsqrt_entry = 15'd17920;
      6'd54:   rsqrt_entry = 15'd17755;
      6'd55:   rsqrt_entry = 15'd17594;
      6'd56:   rsqrt_entry = 15'd17438;
      6'd57:   rsqrt_entry = 15'd17285;
      6'd58:   rsqrt_entry = 15'd17137;
      6'd59:   rsqrt_entry = 15'd16992;
      6'd60:   rsqrt_entry = 15'd16851;
      6'd61:   rsqrt_entry = 15'd16714;
      6'd62:   rsqrt_entry = 15'd16579;
      default: rsqrt_entry = 15'd16448;
    endcase
  endfunction

  // Round to nearest even, shift of 1 to 32
  function automatic logic signed [32:0] round_shift(input logic signed [32:0] value,
                                                     input logic [4:0] shift_less_one);
    logic signed [32:0] kept;
    logic [32:0] below;
    logic sticky;
    logic up;
    kept = value >>> shift_less_one;
    below = ~(33'h1_ffff_ffff << shift_less_one);
    sticky = |(value & below);
    up = kept[0] & (sticky | kept[1]);
    round_shift = (kept >>> 1) + signed'({32'd0, up});
  endfunction

  // Stage valid bits, bit k set while a rotation sits in the registers after stage k
  logic [11:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[10:1], in_valid};
      out_valid <= valid[11];
    end
  end

  // Stage clocks
  // The registers after stage k take only the edge at which those after
  // stage k - 1 hold a rotation (in_valid for stage 1), one edge per rotation.
  logic [11:1] stage_load;
  logic [11:1] stage_clk;

  assign stage_load = {valid[10:1], in_valid};

  for (genvar k = 1; k <= 11; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load[k]),
      .scan_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // Operands carried along the pipeline
  logic        [15:0] r_pipe [1:10];
  logic signed [15:0] x_pipe [1:10];
  logic        [15:0] mh_pipe [3:10];
  logic         [3:0] half_e_pipe [3:11];
  logic               zero_pipe [3:11];
  logic        [14:0] y0_pipe [4:9];
  logic        [14:0] y1_pipe [10:11];

  logic        [15:0] mh_next;
  logic         [3:0] half_e_next;
  logic               zero_next;
  logic        [14:0] y0_next;
  logic        [14:0] y1_next;

  // Every stage register is a variable of its own, since an array written
  // under several gated clocks would be read as one memory with mixed write
  // clocks.
  for (genvar k = 1; k <= 10; k++) begin : g_operand
    logic        [15:0] r_word;
    logic signed [15:0] x_word;

    if (k == 1) begin : g_input
      always_ff @(posedge stage_clk[k]) begin
        r_word <= in_r;
        x_word <= in_x;
      end
    end else begin : g_carry
      always_ff @(posedge stage_clk[k]) begin
        r_word <= r_pipe[k-1];
        x_word <= x_pipe[k-1];
      end
    end

    assign r_pipe[k] = r_word;
    assign x_pipe[k] = x_word;
  end

  for (genvar k = 3; k <= 10; k++) begin : g_mantissa
    logic [15:0] mh_word;

    if (k == 3) begin : g_input
      always_ff @(posedge stage_clk[k]) begin
        mh_word <= mh_next;
      end
    end else begin : g_carry
      always_ff @(posedge stage_clk[k]) begin
        mh_word <= mh_pipe[k-1];
      end
    end

    assign mh_pipe[k] = mh_word;
  end

  for (genvar k = 3; k <= 11; k++) begin : g_exponent
    logic [3:0] half_e_word;
    logic       zero_word;

    if (k == 3) begin : g_input
      always_ff @(posedge stage_clk[k]) begin
        half_e_word <= half_e_next;
        zero_word <= zero_next;
      end
    end else begin : g_carry
      always_ff @(posedge stage_clk[k]) begin
        half_e_word <= half_e_pipe[k-1];
        zero_word <= zero_pipe[k-1];
      end
    end

    assign half_e_pipe[k] = half_e_word;
    assign zero_pipe[k] = zero_word;
  end

  for (genvar k = 4; k <= 9; k++) begin : g_estimate
    logic [14:0] y0_word;

    if (k == 4) begin : g_input
      always_ff @(posedge stage_clk[k]) begin
        y0_word <= y0_next;
      end
    end else begin : g_carry
      always_ff @(posedge stage_clk[k]) begin
        y0_word <= y0_pipe[k-1];
      end
    end

    assign y0_pipe[k] = y0_word;
  end

  for (genvar k = 10; k <= 11; k++) begin : g_refined
    logic [14:0] y1_word;

    if (k == 10) begin : g_input
      always_ff @(posedge stage_clk[k]) begin
        y1_word <= y1_next;
      end
    end else begin : g_carry
      always_ff @(posedge stage_clk[k]) begin
        y1_word <= y1_pipe[k-1];
      end
    end

    assign y1_pipe[k] = y1_word;
  end

  // Shared multipliers
  // Each one takes the operands of the one stage that holds a rotation this
  // cycle. A product register loads only in the cycles of its two stages and
  // is read by the stage after the one that used it.
  logic        [15:0] m0_a;
  logic        [15:0] m0_b;
  logic signed [15:0] m1_a;
  logic signed [15:0] m1_b;
  logic signed [15:0] m2_a;
  logic signed [15:0] m2_b;
  logic        [15:0] m3_a;
  logic        [15:0] m3_b;
  logic        [31:0] m0_product;
  logic signed [31:0] m1_product;
  logic signed [31:0] m2_product;
  logic        [31:0] m3_product;
  logic        [14:0] a_value;
  logic signed [15:0] eps;

  always_comb begin
    if (valid[10]) begin
      m0_a = r_pipe[10];
      m0_b = {1'b0, y1_pipe[10]};
      m1_a = x_pipe[10];
      m1_b = {1'b0, y1_pipe[10]};
      m3_a = mh_pipe[10];
      m3_b = {1'b0, y1_pipe[10]};
    end else begin
      m0_a = in_r;
      m0_b = in_r;
      m1_a = in_x;
      m1_b = in_x;
      m3_a = mh_pipe[6];
      m3_b = {1'b0, a_value};
    end
    if (valid[8]) begin
      m2_a = {1'b0, y0_pipe[8]};
      m2_b = eps;
    end else begin
      m2_a = {1'b0, y0_pipe[4]};
      m2_b = {1'b0, y0_pipe[4]};
    end
  end

  // Product clocks
  logic m01_clk;
  logic m2_clk;
  logic m3_clk;

  clock_gate u_m01_gate (
    .clk     (clk),
    .enable  (in_valid || valid[10]),
    .scan_en (scan_en),
    .gclk    (m01_clk)
  );

  clock_gate u_m2_gate (
    .clk     (clk),
    .enable  (valid[4] || valid[8]),
    .scan_en (scan_en),
    .gclk    (m2_clk)
  );

  clock_gate u_m3_gate (
    .clk     (clk),
    .enable  (valid[6] || valid[10]),
    .scan_en (scan_en),
    .gclk    (m3_clk)
  );

  always_ff @(posedge m01_clk) begin
    m0_product <= m0_a * m0_b;
    m1_product <= m1_a * m1_b;
  end

  always_ff @(posedge m2_clk) begin
    m2_product <= m2_a * m2_b;
  end

  always_ff @(posedge m3_clk) begin
    m3_product <= m3_a * m3_b;
  end

  // Stage 2: sum of squares
  logic [30:0] d;

  always_ff @(posedge stage_clk[2]) begin
    d <= m0_product[30:0] + m1_product[30:0];
  end

  // Stage 3: even normalization
  // A zero d keeps the default shift of 30, which is the e of the zero case.
  logic [31:0] d_word;

  assign d_word = {1'b0, d};
  assign zero_next = d == '0;

  always_comb begin
    half_e_next = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (d_word[2*pair +: 2] != 2'b00) begin
        half_e_next = 4'(15 - pair);
      end
    end
    mh_next = 16'((d_word << {half_e_next, 1'b0}) >> 16);
  end

  // Stage 4: table
  logic [5:0] table_index;

  assign table_index = mh_pipe[3][15] ? {1'b1, mh_pipe[3][14:10]} : {1'b0, mh_pipe[3][13:9]};
  assign y0_next = rsqrt_entry(table_index);

  // Stage 6: a = rne(Y0*Y0, 15)
  always_ff @(posedge stage_clk[6]) begin
    a_value <= 15'(round_shift(33'(m2_product), 5'd14));
  end

  // Stage 8: b = rne(mh*a, 14) and eps
  // The Newton correction stays within +-505 for every mh, so 16 bits hold eps.
  logic signed [18:0] b_value;

  assign b_value = 19'(round_shift(signed'({1'b0, m3_product}), 5'd13));

  always_ff @(posedge stage_clk[8]) begin
    eps <= 16'(19'sd32768 - b_value);
  end

  // Stage 10: Y1 = min(32767, Y0 + rne(Y0*eps, 16))
  logic signed [16:0] correction;
  logic signed [17:0] y1_sum;

  assign correction = 17'(round_shift(33'(m2_product), 5'd15));
  assign y1_sum = signed'({3'b000, y0_pipe[9]}) + 18'(correction);
  assign y1_next = (y1_sum > 18'sd32767) ? 15'd32767 : y1_sum[14:0];

  // Stage 12: c, s and rho
  logic signed [32:0] c_rounded;
  logic signed [32:0] s_rounded;
  logic signed [32:0] rho_rounded;
  logic        [4:0]  c_shift;
  logic        [4:0]  rho_shift;

  assign c_shift = 5'd15 - {1'b0, half_e_pipe[11]};
  assign rho_shift = 5'd13 + {1'b0, half_e_pipe[11]};
  assign c_rounded = round_shift(signed'({1'b0, m0_product}), c_shift);
  assign s_rounded = round_shift(33'(m1_product), c_shift);
  assign rho_rounded = round_shift(signed'({1'b0, m3_product}), rho_shift);

  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (valid[11]),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_e <= {half_e_pipe[11], 1'b0};
    out_zero <= zero_pipe[11];
    if (zero_pipe[11]) begin
      out_c <= 16'sd16384;
      out_s <= '0;
      out_rho <= '0;
      out_y1 <= 16'd32767;
    end else begin
      out_c <= c_rounded[15:0];
      out_s <= s_rounded[15:0];
      out_rho <= (rho_rounded > 33'sd32767) ? 16'd32767 : rho_rounded[15:0];
      out_y1 <= {1'b0, y1_pipe[11]};
    end
  end

  // Multiplier sharing and input range
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && valid[10]))
        else $error("qr_boundary: M0, M1 claimed by stages 1 and 11");
      assert (!(valid[4] && valid[8]))
        else $error("qr_boundary: M2 claimed by stages 5 and 9");
      assert (!(valid[6] && valid[10]))
        else $error("qr_boundary: M3 claimed by stages 7 and 11");
      assert (!(in_valid && in_r[15]))
        else $error("qr_boundary: in_r above 32767");
      assert (!valid[11] || zero_pipe[11]
              || (c_rounded[32:15] == {18{c_rounded[15]}} && s_rounded[32:15] == {18{s_rounded[15]}}))
        else $error("qr_boundary: c or s beyond 16 bits");
    end
  end

endmodule
