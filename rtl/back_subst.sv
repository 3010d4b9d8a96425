// Back-substitution for u from the triangle R, bottom row first. We first
// send every diagonal entry through the boundary unit for its reciprocal
// square root (three cycles apart, a spacing that never collides on its
// multipliers), then read each row right to left on the third read port.
// The products run on the rotator's lanes 0 and 1, and a read waits until
// the U it multiplies is known. The control and index registers sit behind a
// unit clock gate that is open from start until one cycle after done.
module back_subst #(
  parameter int T = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  done,
  output logic                  busy,

  output logic                  rd_en,
  output logic            [3:0] rd_row,
  output logic            [3:0] rd_col,
  input  logic           [15:0] rd_data,

  output logic                  recip_valid,
  input  logic                  recip_out_valid,
  input  logic           [15:0] recip_y1,
  input  logic            [3:0] recip_half_e,
  input  logic                  recip_zero,

  output logic           [63:0] mul_a,
  output logic           [63:0] mul_b,
  input  logic           [63:0] product,

  output logic [(4*T+3)*16-1:0] u,
  output logic                  zero_diag
);

  localparam int N = 4 * T + 4;
  localparam int UNKNOWNS = N - 1;
  localparam int RECIP_SPACING = 3;
  localparam int INDEX_BITS = $clog2(N);

  function automatic logic signed [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end
    if (value < -40'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // rne(acc, 16 - half_e) as a left shift by half_e and a fixed rounding at bit 16
  function automatic logic signed [15:0] scale_acc(input logic signed [39:0] acc,
                                                   input logic [3:0] half_e);
    logic signed [54:0] shifted;
    logic signed [38:0] quotient;
    logic round_up;
    shifted = 55'(acc) <<< half_e;
    quotient = shifted[54:16];
    round_up = shifted[15] && ((shifted[14:0] != 15'd0) || quotient[0]);
    // zero-extended increment: Verilator 5.046 sign-extends $signed({1'b0, bit})
    return sat16(40'(quotient) + 40'(round_up));
  endfunction

  function automatic logic signed [15:0] round14_sat16(input logic signed [31:0] value);
    logic signed [17:0] quotient;
    logic round_up;
    quotient = value[31:14];
    round_up = value[13] && ((value[12:0] != 13'd0) || quotient[0]);
    // zero-extended increment: Verilator 5.046 sign-extends $signed({1'b0, bit})
    return sat16(40'(quotient) + 40'(round_up));
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    RECIP,
    SOLVE,
    DRAIN
  } state_t;

  state_t state;

  // reciprocal storage
  logic        [15:0] recip_y1_q [UNKNOWNS];
  logic         [3:0] recip_half_e_q [UNKNOWNS];
  logic [UNKNOWNS-1:0] recip_ready;
  logic [INDEX_BITS-1:0] recip_issue_count;
  logic         [1:0] recip_gap;
  logic [INDEX_BITS-1:0] recip_result_row;

  // solve state
  logic [INDEX_BITS-1:0] solve_row;
  logic [INDEX_BITS-1:0] solve_column;
  logic signed [15:0] u_q [UNKNOWNS];
  logic [UNKNOWNS-1:0] u_ready;
  logic               read_allowed;
  logic               read_issue;
  logic               rd_recip;

  // product pipeline
  logic               read_valid;
  logic               read_first;
  logic [INDEX_BITS-1:0] read_column;
  logic               read_last;
  logic [INDEX_BITS-1:0] read_row;
  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_last;
  logic [INDEX_BITS-1:0] multiply_row;
  logic signed [15:0] u_operand;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [INDEX_BITS-1:0] product_row;
  logic signed [39:0] acc;
  logic               acc_complete;
  logic [INDEX_BITS-1:0] acc_row;
  logic signed [15:0] an;
  logic        [15:0] y1_operand;
  logic               scale_valid;
  logic [INDEX_BITS-1:0] scale_row;
  logic               solve_valid;
  logic [INDEX_BITS-1:0] solve_result_row;
  logic signed [31:0] lane0_product;
  logic signed [31:0] lane1_product;

  // Unit gate
  // The first idle cycle after done still loads the start values of the
  // counters, so the gate stays open one cycle longer than busy. It also
  // opens for the first cycle after a reset, which loads them as well.
  logic unit_clk;
  logic finishing;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (!rst_n || start || busy || finishing),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      finishing <= 1'b1;
    end else begin
      finishing <= done;
    end
  end

  // busy is its own flop because it selects the multiplier and boundary operands
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (state == IDLE && start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // a read waits for its row's reciprocal and for the U it multiplies
  always_comb begin
    read_allowed = recip_ready[solve_row];
    if (solve_column != INDEX_BITS'(N - 1)) begin
      read_allowed = read_allowed
                  && (u_ready[solve_column] || (solve_valid && solve_result_row == solve_column));
    end
    read_issue = (state == SOLVE) && read_allowed;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rd_en <= 1'b0;
      rd_recip <= 1'b0;
      recip_valid <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      recip_valid <= rd_en && rd_recip;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RECIP;
          end
          recip_issue_count <= '0;
          recip_gap <= '0;
          solve_row <= INDEX_BITS'(N - 2);
          solve_column <= INDEX_BITS'(N - 1);
        end
        RECIP: begin
          if (recip_gap == '0) begin
            rd_en <= 1'b1;
            rd_recip <= 1'b1;
            rd_row <= 4'(INDEX_BITS'(N - 2) - recip_issue_count);
            rd_col <= 4'(INDEX_BITS'(N - 2) - recip_issue_count);
            recip_gap <= 2'(RECIP_SPACING - 1);
            recip_issue_count <= recip_issue_count + INDEX_BITS'(1);
            if (recip_issue_count == INDEX_BITS'(UNKNOWNS - 1)) begin
              state <= SOLVE;
            end
          end else begin
            recip_gap <= recip_gap - 2'd1;
          end
        end
        SOLVE: begin
          if (read_issue) begin
            rd_en <= 1'b1;
            rd_recip <= 1'b0;
            rd_row <= 4'(solve_row);
            rd_col <= 4'(solve_column);
            if (solve_column == solve_row + INDEX_BITS'(1)) begin
              solve_column <= INDEX_BITS'(N - 1);
              solve_row <= solve_row - INDEX_BITS'(1);
              if (solve_row == INDEX_BITS'(0)) begin
                state <= DRAIN;
              end
            end else begin
              solve_column <= solve_column - INDEX_BITS'(1);
            end
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // reciprocals, in the order issued
  always_ff @(posedge unit_clk) begin
    if (state == IDLE) begin
      recip_result_row <= INDEX_BITS'(N - 2);
    end else if (recip_out_valid && !recip_ready[0]) begin
      recip_result_row <= recip_result_row - INDEX_BITS'(1);
    end
  end

  for (genvar row = 0; row < UNKNOWNS; row++) begin : g_recip
    logic recip_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (state != IDLE && recip_out_valid && !recip_ready[0]
                && recip_result_row == INDEX_BITS'(row)),
      .scan_en (scan_en),
      .gclk    (recip_clk)
    );

    // Each row holds its own reciprocal, since an array written under
    // several gated clocks would be read as one memory with mixed write
    // clocks.
    logic [15:0] y1_word;
    logic  [3:0] half_e_word;

    always_ff @(posedge recip_clk) begin
      y1_word <= recip_y1;
      half_e_word <= recip_half_e;
    end

    assign recip_y1_q[row] = y1_word;
    assign recip_half_e_q[row] = half_e_word;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      recip_ready <= '0;
      zero_diag <= 1'b0;
    end else if (state == IDLE && start) begin
      recip_ready <= '0;
      zero_diag <= 1'b0;
    end else if (busy && recip_out_valid && !recip_ready[0]) begin
      recip_ready[recip_result_row] <= 1'b1;
      if (recip_zero) begin
        zero_diag <= 1'b1;
      end
    end
  end

  assign lane0_product = product[31:0];
  assign lane1_product = product[63:32];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      acc_complete <= 1'b0;
      scale_valid <= 1'b0;
      solve_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
      multiply_valid <= read_valid;
      product_valid <= multiply_valid;
      acc_complete <= product_valid && product_last;
      scale_valid <= acc_complete;
      solve_valid <= scale_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_issue) begin
      read_column <= solve_column;
      read_first <= (solve_column == INDEX_BITS'(N - 1));
      read_last <= (solve_column == solve_row + INDEX_BITS'(1));
      read_row <= solve_row;
    end
    multiply_first <= read_first;
    multiply_last <= read_last;
    multiply_row <= read_row;
    product_first <= multiply_first;
    product_last <= multiply_last;
    product_row <= multiply_row;
    acc_row <= product_row;
    scale_row <= acc_row;
    solve_result_row <= scale_row;
  end

  // gated operand, accumulator and scaling registers
  logic operand_clk;
  logic acc_clk;
  logic scale_clk;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (acc_complete),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge operand_clk) begin
    u_operand <= (read_first) ? 16'sd2048 : u_q[read_column];
  end

  always_ff @(posedge acc_clk) begin
    acc <= (product_first) ? 40'(lane0_product) : acc - 40'(lane0_product);
  end

  always_ff @(posedge scale_clk) begin
    an <= scale_acc(acc, recip_half_e_q[acc_row]);
    y1_operand <= recip_y1_q[acc_row];
  end

  // U registers
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      u_ready <= '0;
      done <= 1'b0;
    end else begin
      done <= solve_valid && (solve_result_row == INDEX_BITS'(0));
      if (state == IDLE && start) begin
        u_ready <= '0;
      end else if (solve_valid) begin
        u_ready[solve_result_row] <= 1'b1;
      end
    end
  end

  for (genvar row = 0; row < UNKNOWNS; row++) begin : g_u
    logic u_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (solve_valid && solve_result_row == INDEX_BITS'(row)),
      .scan_en (scan_en),
      .gclk    (u_clk)
    );

    logic signed [15:0] u_word;

    always_ff @(posedge u_clk) begin
      u_word <= round14_sat16(lane1_product);
    end

    assign u_q[row] = u_word;
  end

  always_comb begin
    for (int i = 0; i < UNKNOWNS; i++) begin
      u[16*i +: 16] = u_q[i];
    end
  end

  // multiplier lanes
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    mul_a[15:0] = rd_data;
    mul_b[15:0] = u_operand;
    mul_a[31:16] = an;
    mul_b[31:16] = y1_operand;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && acc_complete) begin
      assert (recip_ready[acc_row])
        else $error("back_subst: reciprocal of row %0d not ready", acc_row);
    end
    if (rst_n && start) begin
      assert (state == IDLE)
        else $error("back_subst: start while busy");
    end
  end
`endif

endmodule
