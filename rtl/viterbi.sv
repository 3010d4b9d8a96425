// Viterbi detector of the equalizer, with reliabilities.
// In mode 0 we take y[3..147] at most every fourth cycle and run the
// 8-state trellis one butterfly a cycle. The four branch metrics of a
// butterfly are formed in two registered steps ahead of the loop, and the
// add-compare-select loop takes two cycles on 26-bit metrics held modulo
// 2^26. Each symbol's eight decision bits go to the survivor store, and the
// traceback from state 0 fills the decision register. In mode 1 we take
// y[3..147] again, form the residuals with the decided symbols and send the
// soft values of the data symbols, four to a word.
module viterbi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic  [1:0]  mode,
  input  logic  [3:0]  shift,
  input  logic [47:0]  g,

  input  logic         y_valid,
  output logic         y_ready,
  input  logic [15:0]  y_data,

  output logic         sv_req,
  output logic         sv_we,
  output logic  [7:0]  sv_addr,
  output logic  [7:0]  sv_wdata,
  input  logic  [7:0]  sv_rdata,

  output logic [147:0] decisions,

  output logic         soft_valid,
  input  logic         soft_ready,
  output logic [31:0]  soft_data,
  output logic         soft_last,

  output logic         done
);

  localparam logic [7:0] SYMBOLS     = 8'd145;
  localparam logic [7:0] LAST_SYMBOL = 8'd147;
  localparam logic [7:0] LAST_READ   = 8'd6;
  localparam logic [7:0] TRACE_BITS  = 8'd142;
  localparam logic [4:0] LAST_WORD   = 5'd28;

  // Path metrics modulo 2^26: two candidates never differ by 2^25 or more
  // (specification, section Viterbi detector).
  localparam int METRIC_WIDTH = 26;
  localparam logic [METRIC_WIDTH-1:0] START_METRIC = METRIC_WIDTH'(1 << 24);

  typedef enum logic [1:0] {
    IDLE,
    PREP,
    RUN,
    TRACE
  } state_t;

  // saturation to 16 bits
  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    logic signed [15:0] result;
    if (value > 19'sd32767) begin
      result = 16'sd32767;
    end else if (value < -19'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // P_k from U[4T+k-1] and the row shift
  function automatic logic signed [15:0] channel_product(input logic signed [15:0] u_value,
                                                        input logic [3:0] row_shift);
    logic signed [15:0] result;
    logic signed [15:0] quotient;
    logic         [3:0] k;
    logic               round_bit;
    logic               sticky;
    logic               round_up;
    if (row_shift <= 4'd3) begin
      result = sat16(19'(u_value) * 19'sd2);
    end else if (row_shift == 4'd4) begin
      result = u_value;
    end else begin
      k = row_shift - 4'd4;
      quotient = u_value >>> k;
      round_bit = u_value[k - 4'd1];
      sticky = (16'(u_value) & ((16'd1 << (k - 4'd1)) - 16'd1)) != 16'd0;
      round_up = round_bit & (sticky | quotient[0]);
      result = quotient + {15'd0, round_up};
    end
    return result;
  endfunction

  // A a0 - P1 a1 - P2 a2 of pattern v = {a0, a1, a2, a3}, a bit of 1 for
  // the symbol -1; the P3 term is added apart
  function automatic logic signed [18:0] expected_base(input logic [3:1] v,
                                                      input logic [3:0] amplitude_shift,
                                                      input logic signed [15:0] p1,
                                                      input logic signed [15:0] p2);
    logic signed [18:0] amplitude;
    logic signed [18:0] sum;
    amplitude = 19'sd1 <<< amplitude_shift;
    sum = v[3] ? -amplitude : amplitude;
    sum = v[2] ? sum + 19'(p1) : sum - 19'(p1);
    sum = v[1] ? sum + 19'(p2) : sum - 19'(p2);
    return sum;
  endfunction

  // control
  state_t      state;
  logic        reliability;
  logic  [3:0] prep_step;
  logic  [7:0] y_count;
  logic        accept;
  logic  [7:1] stage;
  logic        start_load;

  // pass settings
  logic  [3:0] row_shift;
  logic  [3:0] amplitude_shift;
  logic [47:0] channel;

  // channel terms
  logic signed [15:0] p1;
  logic signed [15:0] p2;
  logic signed [15:0] p3;
  logic signed [35:0] lam_base;
  logic        [30:0] e2 [16];

  // multipliers
  logic signed [15:0] operand_a0;
  logic signed [15:0] operand_b0;
  logic signed [15:0] operand_a1;
  logic signed [15:0] operand_b1;
  logic signed [31:0] product0;
  logic signed [31:0] product1;

  // symbol terms
  logic signed [31:0] p1y;
  logic signed [32:0] term_t0;
  logic signed [32:0] term_t1;
  logic signed [32:0] term_u0;
  logic signed [32:0] term_u1;

  // butterflies: b forms the branch metrics, c the candidates, d compares
  // and writes
  logic               valid_b;
  logic               valid_c;
  logic               valid_d;
  logic         [1:0] index_b;
  logic         [1:0] index_c;
  logic         [1:0] index_d;
  logic signed [21:0] mu [4];
  logic [METRIC_WIDTH-1:0] candidate [4];
  logic [METRIC_WIDTH-1:0] metric [8];
  logic [METRIC_WIDTH-1:0] metric_held;
  logic               [1:0] decision;
  logic [METRIC_WIDTH-1:0] metric_new [2];
  logic               [7:0] survivor;
  logic               [7:0] symbol_n;

  // traceback
  logic   [7:0] trace_addr;
  logic         trace_issue;
  logic   [2:0] read_pipe;
  logic   [2:0] trace_state;
  logic   [7:0] trace_count;
  logic [144:0] decided;

  // reliabilities
  logic         [3:0] window;
  logic signed [15:0] y_hold;
  logic         [7:1] sign_pipe;
  logic signed [32:0] acc_a;
  logic signed [32:0] acc_b;
  logic signed [32:0] acc_c;
  logic signed [32:0] finished;
  logic signed [32:0] projection;
  logic signed [35:0] lam;
  logic               mag_negative;
  logic               mag_large;
  logic         [6:0] mag_floor;
  logic               mag_up;
  logic         [7:0] soft_n;
  logic         [1:0] byte_count;
  logic        [23:0] word_low;
  logic         [4:0] word_count;

  // output buffer
  logic [31:0] fifo_data [2];
  logic  [1:0] fifo_last;
  logic        fifo_write;
  logic        fifo_read;
  logic  [1:0] fifo_count;
  logic        fifo_push;
  logic [31:0] fifo_push_data;
  logic        fifo_pop;

  // input handshake: one symbol every four cycles through the trellis, one
  // every two cycles for the reliabilities
  assign y_ready = (state == RUN) && (y_count != SYMBOLS)
                   && (reliability ? (!stage[1] && fifo_count != 2'd2)
                                   : !(stage[1] || stage[2] || stage[3]));
  assign accept = y_valid && y_ready;
  assign start_load = (state == IDLE) && start;

  // Unit gate for the registers without a gate of their own. It opens with
  // the start pulse, so the first edge of the pass reaches them, and stays
  // open until the done pulse, the symbol pipeline, the survivor request and
  // the soft words have all cleared.
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (start || state != IDLE || done || stage != '0 || sv_req || soft_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // expected value shared by the table fill and the residuals
  logic         [3:0] ev_pattern;
  logic signed [15:0] ev_first;
  logic signed [15:0] ev_second;
  logic signed [15:0] residual;

  // In the preparation the two patterns of a step differ in a3 alone.
  logic signed [18:0] ev_base;

  assign ev_pattern = (state == PREP) ? {prep_step[2:0] - 3'd3, 1'b0} : window;
  assign ev_base    = expected_base(ev_pattern[3:1], amplitude_shift, p1, p2);
  assign ev_first   = sat16(ev_pattern[0] ? ev_base + 19'(p3) : ev_base - 19'(p3));
  assign ev_second  = sat16(ev_base + 19'(p3));
  assign residual   = sat16(19'(y_hold) - 19'(ev_first));

  // control
  // These flops stay on the free clock. prep_step and state launch the
  // operand preparation, the detector's deepest path, and behind the unit
  // gate synthesis timed that path from a later clock and grew the
  // detector by some 700 cells.
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (!rst_n) begin
      state       <= IDLE;
      reliability <= 1'b0;
      prep_step   <= '0;
      y_count     <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            reliability <= (mode == 2'd1);
            prep_step   <= '0;
            y_count     <= '0;
            state       <= PREP;
          end
        end

        PREP: begin
          prep_step <= prep_step + 4'd1;
          if (prep_step == 4'd15) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (accept) begin
            y_count <= y_count + 8'd1;
          end
          if (trace_start) begin
            state <= TRACE;
          end
          if (reliability && fifo_pop && soft_last) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        TRACE: begin
          if (read_pipe[2] && trace_count == TRACE_BITS - 8'd1) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pass settings, taken at the start
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (start_load),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    row_shift       <= shift;
    amplitude_shift <= 4'd15 - shift;
    channel         <= g;
  end

  // Preparation. P1 to P3 are formed one a step in steps 0 to 2 and shift
  // into place. Squares leave the multipliers two cycles after their
  // operands.
  logic        products_clk;
  logic [15:0] channel_word;

  always_comb begin
    case (prep_step[1:0])
      2'd0:    channel_word = channel[15:0];
      2'd1:    channel_word = channel[31:16];
      default: channel_word = channel[47:32];
    endcase
  end

  clock_gate u_products_gate (
    .clk     (clk),
    .enable  (state == PREP && prep_step <= 4'd2),
    .scan_en (scan_en),
    .gclk    (products_clk)
  );

  always_ff @(posedge products_clk) begin
    p1 <= p2;
    p2 <= p3;
    p3 <= channel_product(channel_word, row_shift);
  end

  logic lam_base_clk;

  clock_gate u_lam_base_gate (
    .clk     (clk),
    .enable  (state == PREP && (prep_step == 4'd0 || prep_step >= 4'd13)),
    .scan_en (scan_en),
    .gclk    (lam_base_clk)
  );

  // P1^2, P2^2 and P3^2 are added in steps 13 to 15.
  always_ff @(posedge lam_base_clk) begin
    if (prep_step == 4'd0) begin
      lam_base <= 36'sd1 <<< (2 * amplitude_shift + 2);
    end else begin
      lam_base <= lam_base + (36'(prep_step == 4'd14 ? product1 : product0) <<< 2);
    end
  end

  // E2 table, one pair of patterns per step
  for (genvar k = 0; k < 8; k++) begin : g_table
    logic [30:0] even;
    logic [30:0] odd;
    logic        pair_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (state == PREP && prep_step == 4'(k + 5)),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      even <= product0[30:0];
      odd  <= product1[30:0];
    end

    assign e2[2 * k]     = even;
    assign e2[2 * k + 1] = odd;
  end

  // symbol pipeline, stage k is k cycles after the symbol is taken
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], accept};
    end
  end

  // multiplier operands
  logic operand_a_load;
  logic operand_b_load;
  logic operand_a_clk;
  logic operand_b_clk;

  assign operand_a_load = (state == PREP && prep_step >= 4'd3 && prep_step <= 4'd12)
                          || (!reliability && (accept || stage[1]))
                          || (reliability && (stage[1] || stage[2]));
  assign operand_b_load = (state == PREP && prep_step >= 4'd3 && prep_step <= 4'd12)
                          || (!reliability && accept)
                          || (reliability && stage[1]);

  clock_gate u_operand_a_gate (
    .clk     (clk),
    .enable  (operand_a_load),
    .scan_en (scan_en),
    .gclk    (operand_a_clk)
  );

  clock_gate u_operand_b_gate (
    .clk     (clk),
    .enable  (operand_b_load),
    .scan_en (scan_en),
    .gclk    (operand_b_clk)
  );

  always_ff @(posedge operand_a_clk) begin
    if (state == PREP && prep_step <= 4'd10) begin
      operand_a0 <= ev_first;
    end else if (state == PREP && prep_step == 4'd11) begin
      operand_a0 <= p1;
    end else if (state == PREP) begin
      operand_a0 <= p3;
    end else if (!reliability && accept) begin
      operand_a0 <= p1;
    end else if (reliability && stage[1]) begin
      operand_a0 <= p1;
    end else begin
      operand_a0 <= p3;
    end
  end

  always_ff @(posedge operand_b_clk) begin
    if (state == PREP && prep_step <= 4'd10) begin
      operand_b0 <= ev_first;
      operand_a1 <= ev_second;
      operand_b1 <= ev_second;
    end else if (state == PREP && prep_step == 4'd11) begin
      operand_b0 <= p1;
      operand_a1 <= p2;
      operand_b1 <= p2;
    end else if (state == PREP) begin
      operand_b0 <= p3;
      operand_a1 <= p2;
      operand_b1 <= p2;
    end else if (!reliability) begin
      operand_b0 <= y_data;
      operand_a1 <= p2;
      operand_b1 <= y_data;
    end else begin
      operand_b0 <= residual;
      operand_a1 <= p2;
      operand_b1 <= residual;
    end
  end

  // Products
  // A product changes only on the edge after one of its operands loads, so
  // it takes the clock only then. The operand_b loads are a subset of the
  // operand_a loads.
  logic product0_due;
  logic product1_due;
  logic product0_clk;
  logic product1_clk;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      product0_due <= 1'b0;
      product1_due <= 1'b0;
    end else begin
      product0_due <= operand_a_load;
      product1_due <= operand_b_load;
    end
  end

  clock_gate u_product0_gate (
    .clk     (clk),
    .enable  (product0_due),
    .scan_en (scan_en),
    .gclk    (product0_clk)
  );

  clock_gate u_product1_gate (
    .clk     (clk),
    .enable  (product1_due),
    .scan_en (scan_en),
    .gclk    (product1_clk)
  );

  always_ff @(posedge product0_clk) begin
    product0 <= operand_a0 * operand_b0;
  end

  always_ff @(posedge product1_clk) begin
    product1 <= operand_a1 * operand_b1;
  end

  // Symbol terms. P1 y leaves the first multiplier in stage 2 and P3 y in
  // stage 3, while P2 y and y stay until the next symbol is taken. The u
  // terms are a3 P3 y - a0 A y for a0 = +1 and a3 = +1 or -1.
  logic signed [32:0] amplitude_y;
  logic               p1y_clk;
  logic               terms_clk;

  assign amplitude_y = 33'(operand_b0) <<< amplitude_shift;

  clock_gate u_p1y_gate (
    .clk     (clk),
    .enable  (stage[2] && !reliability),
    .scan_en (scan_en),
    .gclk    (p1y_clk)
  );

  always_ff @(posedge p1y_clk) begin
    p1y <= product0;
  end

  clock_gate u_terms_gate (
    .clk     (clk),
    .enable  (stage[3] && !reliability),
    .scan_en (scan_en),
    .gclk    (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    term_t0   <= 33'(p1y) + 33'(product1);
    term_t1   <= 33'(p1y) - 33'(product1);
    term_u0   <= 33'(product0) - amplitude_y;
    term_u1   <= -33'(product0) - amplitude_y;
  end

  // Butterflies 0 to 3 follow each other, starting the cycle after the
  // symbol terms are loaded.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      index_b <= '0;
      index_c <= '0;
      index_d <= '0;
    end else begin
      valid_b <= (stage[3] && !reliability) || (valid_b && index_b != 2'd3);
      index_b <= (stage[3] && !reliability) ? 2'd0 : index_b + 2'(valid_b);
      valid_c <= valid_b;
      index_c <= index_b;
      valid_d <= valid_c;
      index_d <= index_c;
    end
  end

  // mu[v] = rne(E2[v] + 2 (a1 P1 y + a2 P2 y + a3 P3 y - a0 A y), 12) with
  // v = {a0, j, a3}. The bits of j are a1 and a2, so the P1 and P2 part is
  // +t0, +t1, -t1 or -t0, and the u terms of a0 = -1 are the negated ones
  // of a0 = +1 with a3 flipped. The sum takes the half, 2^11, as well, so
  // a sum whose low 12 bits are 0 was a tie, and clearing bit 0 of the
  // quotient then rounds it to even.
  logic signed [32:0] t_selected;
  logic signed [33:0] metric_sum [4];
  logic               mu_clk;

  assign t_selected = (index_b[1] ^ index_b[0]) ? term_t1 : term_t0;

  // A negated term is added as its complement plus one.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic        [3:0] v;
      logic signed [32:0] u_selected;
      logic        [33:0] t_term;
      logic        [33:0] u_term;
      v = {k[1], index_b, k[0]};
      u_selected = (k[1] ^ k[0]) ? term_u1 : term_u0;
      t_term = {34{index_b[1]}} ^ (34'(t_selected) <<< 1);
      u_term = {34{k[1]}} ^ (34'(u_selected) <<< 1);
      metric_sum[k] = 34'({3'b000, e2[v]}) + t_term + u_term + 34'(index_b[1]) + 34'(k[1]) + 34'd2048;
    end
  end

  clock_gate u_mu_gate (
    .clk     (clk),
    .enable  (valid_b),
    .scan_en (scan_en),
    .gclk    (mu_clk)
  );

  always_ff @(posedge mu_clk) begin
    for (int k = 0; k < 4; k++) begin
      mu[k] <= {metric_sum[k][33:13], metric_sum[k][12] & (metric_sum[k][11:0] != 12'd0)};
    end
  end

  // Candidates of butterfly j from states 2j and 2j+1. Butterfly 2 reads
  // the old metric of state 4 from the holding register, since butterfly 0
  // of the same symbol has already written the new one.
  logic [METRIC_WIDTH-1:0] read_even;
  logic [METRIC_WIDTH-1:0] read_odd;
  logic                    candidate_clk;

  always_comb begin
    case (index_c)
      2'd0: begin
        read_even = metric[0];
        read_odd  = metric[1];
      end
      2'd1: begin
        read_even = metric[2];
        read_odd  = metric[3];
      end
      2'd2: begin
        read_even = metric_held;
        read_odd  = metric[5];
      end
      default: begin
        read_even = metric[6];
        read_odd  = metric[7];
      end
    endcase
  end

  clock_gate u_candidate_gate (
    .clk     (clk),
    .enable  (valid_c),
    .scan_en (scan_en),
    .gclk    (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] <= (k[0] ? read_odd : read_even) + METRIC_WIDTH'(mu[k]);
    end
  end

  // Compare by the sign of the modular difference. The candidate of the
  // predecessor whose a_{n-3} is -1 wins only when it is smaller, so a tie
  // keeps the other.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [METRIC_WIDTH-1:0] difference;
      difference = candidate[2 * b + 1] - candidate[2 * b];
      decision[b] = difference[METRIC_WIDTH-1];
      metric_new[b] = decision[b] ? candidate[2 * b + 1] : candidate[2 * b];
    end
  end

  // Metrics of states j and j+4, written by butterfly j or loaded at a start
  for (genvar j = 0; j < 4; j++) begin : g_metric
    logic [METRIC_WIDTH-1:0] low;
    logic [METRIC_WIDTH-1:0] high;
    logic                    pair_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (start_load || (valid_d && index_d == 2'(j))),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      if (start_load) begin
        low  <= (j == 0) ? '0 : START_METRIC;
        high <= START_METRIC;
      end else begin
        low  <= metric_new[0];
        high <= metric_new[1];
      end
    end

    assign metric[j]     = low;
    assign metric[j + 4] = high;
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (valid_d && index_d == 2'd0),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    metric_held <= metric[4];
  end

  // decision bits of the symbol, bit s for state s
  always_ff @(posedge unit_clk) begin
    if (valid_d) begin
      survivor[{1'b0, index_d}] <= decision[0];
      survivor[{1'b1, index_d}] <= decision[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      symbol_n <= '0;
    end else if (start_load) begin
      symbol_n <= 8'd3;
    end else if (valid_d && index_d == 2'd3) begin
      symbol_n <= symbol_n + 8'd1;
    end
  end

  // survivor store, written per symbol and read back by the traceback
  assign trace_issue = (state == TRACE) && (trace_addr >= LAST_READ);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sv_req   <= 1'b0;
      sv_we    <= 1'b0;
      sv_addr  <= '0;
      sv_wdata <= '0;
    end else if (valid_d && index_d == 2'd3) begin
      sv_req   <= 1'b1;
      sv_we    <= 1'b1;
      sv_addr  <= symbol_n;
      sv_wdata <= {decision[1], survivor[6:4], decision[0], survivor[2:0]};
    end else if (trace_issue) begin
      sv_req   <= 1'b1;
      sv_we    <= 1'b0;
      sv_addr  <= trace_addr;
    end else begin
      sv_req   <= 1'b0;
      sv_we    <= 1'b0;
    end
  end

  // traceback
  logic trace_start;
  logic decided_clk;

  assign trace_start = (state == RUN) && valid_d && index_d == 2'd3 && symbol_n == LAST_SYMBOL;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      trace_addr  <= '0;
      read_pipe   <= '0;
      trace_state <= '0;
      trace_count <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], trace_issue};
      if (trace_start) begin
        trace_addr  <= LAST_SYMBOL;
        trace_state <= '0;
        trace_count <= '0;
      end else begin
        if (trace_issue) begin
          trace_addr <= trace_addr - 8'd1;
        end
        // the word read at address n holds a_{n-3} of each state after n
        if (read_pipe[2]) begin
          trace_state <= {trace_state[1:0], sv_rdata[trace_state]};
          trace_count <= trace_count + 8'd1;
        end
      end
    end
  end

  // The clear at the start leaves 0 in the three tail bits above the 142
  // decisions shifted in.
  clock_gate u_decided_gate (
    .clk     (clk),
    .enable  (trace_start || read_pipe[2]),
    .scan_en (scan_en),
    .gclk    (decided_clk)
  );

  always_ff @(posedge decided_clk) begin
    if (trace_start) begin
      decided <= '0;
    end else begin
      decided <= {decided[143:0], sv_rdata[trace_state]};
    end
  end

  assign decisions = {decided, 3'b000};

  // residuals: the window holds a_m down to a_{m-3} after symbol m is taken
  logic [255:0] decision_table;
  logic         decision_bit;
  logic         y_hold_clk;

  assign decision_table = {108'd0, decisions};
  assign decision_bit   = decision_table[y_count + 8'd3];

  // The sign pipeline stops while the unit gate is shut. Its taps are read
  // only in stages 5 and 7 of a symbol, and every edge of a pass reaches it.
  always_ff @(posedge unit_clk) begin
    if (start_load) begin
      window <= '0;
    end else if (accept && reliability) begin
      window <= {decision_bit, window[3:1]};
    end
    sign_pipe <= {sign_pipe[6:1], window[1]};
  end

  clock_gate u_y_hold_gate (
    .clk     (clk),
    .enable  (accept && reliability),
    .scan_en (scan_en),
    .gclk    (y_hold_clk)
  );

  always_ff @(posedge y_hold_clk) begin
    y_hold <= y_data;
  end

  // projection of the residuals for n = m - 3, in transposed form
  logic accumulate_clk;
  logic projection_clk;
  logic lam_clk;

  clock_gate u_accumulate_gate (
    .clk     (clk),
    .enable  (reliability && stage[3]),
    .scan_en (scan_en),
    .gclk    (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    finished <= acc_a;
    acc_a    <= acc_b - 33'(product1);
    acc_b    <= acc_c - 33'(product0);
    acc_c    <= 33'(operand_b0) <<< amplitude_shift;
  end

  clock_gate u_projection_gate (
    .clk     (clk),
    .enable  (reliability && stage[4]),
    .scan_en (scan_en),
    .gclk    (projection_clk)
  );

  always_ff @(posedge projection_clk) begin
    projection <= finished - 33'(product0);
  end

  clock_gate u_lam_gate (
    .clk     (clk),
    .enable  (reliability && stage[5]),
    .scan_en (scan_en),
    .gclk    (lam_clk)
  );

  always_ff @(posedge lam_clk) begin
    lam <= sign_pipe[5] ? lam_base - (36'(projection) <<< 2)
                        : lam_base + (36'(projection) <<< 2);
  end

  // mag = min(127, max(0, rne(lam, 26 - 2 sh))). The shift is even and
  // fixed for a pass, so each row shift takes its own bits: the seven of
  // the floor and the round bit, the sticky bits below them, and the bits
  // above, any of which makes the value too large.
  logic [7:0] lam_field;
  logic       lam_sticky;
  logic       lam_above;

  always_comb begin
    case (row_shift)
      4'd3: begin
        lam_field  = lam[26:19];
        lam_sticky = lam[18:0] != '0;
        lam_above  = lam[34:27] != '0;
      end
      4'd4: begin
        lam_field  = lam[24:17];
        lam_sticky = lam[16:0] != '0;
        lam_above  = lam[34:25] != '0;
      end
      4'd5: begin
        lam_field  = lam[22:15];
        lam_sticky = lam[14:0] != '0;
        lam_above  = lam[34:23] != '0;
      end
      4'd6: begin
        lam_field  = lam[20:13];
        lam_sticky = lam[12:0] != '0;
        lam_above  = lam[34:21] != '0;
      end
      4'd7: begin
        lam_field  = lam[18:11];
        lam_sticky = lam[10:0] != '0;
        lam_above  = lam[34:19] != '0;
      end
      4'd8: begin
        lam_field  = lam[16:9];
        lam_sticky = lam[8:0] != '0;
        lam_above  = lam[34:17] != '0;
      end
      4'd9: begin
        lam_field  = lam[14:7];
        lam_sticky = lam[6:0] != '0;
        lam_above  = lam[34:15] != '0;
      end
      default: begin
        lam_field  = lam[12:5];
        lam_sticky = lam[4:0] != '0;
        lam_above  = lam[34:13] != '0;
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (stage[6] && reliability) begin
      mag_negative <= lam[35];
      mag_large    <= !lam[35] && lam_above;
      mag_floor    <= lam_field[7:1];
      mag_up       <= lam_field[0] & (lam_sticky | lam_field[1]);
    end
  end

  logic [7:0] magnitude;
  logic [7:0] soft_value;
  logic       data_symbol;

  always_comb begin
    if (mag_negative) begin
      magnitude = 8'd0;
    end else if (mag_large || (mag_floor == 7'd127 && mag_up)) begin
      magnitude = 8'd127;
    end else begin
      magnitude = {1'b0, mag_floor} + 8'(mag_up);
    end
    soft_value = sign_pipe[7] ? -magnitude : magnitude;
    data_symbol = (soft_n >= 8'd3 && soft_n <= 8'd60) || (soft_n >= 8'd87 && soft_n <= 8'd144);
  end

  // packing, first value in bits 7:0
  logic word_clk;

  assign fifo_push      = stage[7] && reliability && data_symbol && byte_count == 2'd3;
  assign fifo_push_data = {soft_value, word_low};

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      soft_n     <= '0;
      byte_count <= '0;
      word_count <= '0;
    end else if (start_load) begin
      soft_n     <= '0;
      byte_count <= '0;
      word_count <= '0;
    end else if (stage[7] && reliability) begin
      soft_n <= soft_n + 8'd1;
      if (data_symbol) begin
        byte_count <= byte_count + 2'd1;
        if (byte_count == 2'd3) begin
          word_count <= word_count + 5'd1;
        end
      end
    end
  end

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (stage[7] && reliability && data_symbol),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_low <= {soft_value, word_low[23:8]};
  end

  // Two words are enough: between the check at y_ready and the push, at
  // most one more word can complete from the four symbols in flight.
  assign fifo_pop   = soft_valid && soft_ready;
  assign soft_valid = fifo_count != 2'd0;
  assign soft_data  = fifo_data[fifo_read];
  assign soft_last  = fifo_last[fifo_read];

  for (genvar w = 0; w < 2; w++) begin : g_fifo
    logic [31:0] entry;
    logic        entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (fifo_push && fifo_write == 1'(w)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fifo_push_data;
    end

    assign fifo_data[w] = entry;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      fifo_last  <= '0;
      fifo_write <= 1'b0;
      fifo_read  <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_last[fifo_write] <= (word_count == LAST_WORD);
        fifo_write            <= ~fifo_write;
      end
      if (fifo_pop) begin
        fifo_read <= ~fifo_read;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (start) begin
        assert (state == IDLE) else $error("viterbi: start while busy");
        assert (mode <= 2'd1) else $error("viterbi: mode %0d", mode);
        assert (shift >= 4'd3 && shift <= 4'd10) else $error("viterbi: shift %0d", shift);
      end
      if (stage[3] && !reliability) begin
        assert (!valid_b || index_b == 2'd3) else $error("viterbi: symbol taken within four cycles");
      end
      assert (!(fifo_push && fifo_count == 2'd2 && !fifo_pop)) else $error("viterbi: soft buffer overflow");
    end
  end
`endif

endmodule
