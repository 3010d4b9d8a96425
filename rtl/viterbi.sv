// Viterbi detector of the equalizer, with reliabilities.
// In mode 0 we take y[3..147] at most every second cycle, run the 8-state
// trellis with the compare in one cycle and the metric update in the next,
// write each symbol's eight decision bits to the survivor store and trace
// back from state 0 into the decision register. In mode 1 we take y[3..147]
// again, form the residuals with the decided symbols and send the soft
// values of the data symbols, four to a word.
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

  // Path metrics are kept exact and never normalized. A branch metric lies
  // between -6.25 x 2^18 and 7.25 x 2^18, so after 145 symbols and the start
  // metric 2^24 every metric is within +-2^29. One more bit is kept as margin.
  localparam int METRIC_WIDTH = 31;
  localparam int WIDE_WIDTH   = METRIC_WIDTH + 2;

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

  // ev of pattern v = {a0, a1, a2, a3}, a bit of 1 for the symbol -1
  function automatic logic signed [15:0] expected(input logic [3:0] v,
                                                 input logic [3:0] amplitude_shift,
                                                 input logic signed [15:0] p1,
                                                 input logic signed [15:0] p2,
                                                 input logic signed [15:0] p3);
    logic signed [18:0] amplitude;
    logic signed [18:0] sum;
    amplitude = 19'sd1 <<< amplitude_shift;
    sum = v[3] ? -amplitude : amplitude;
    sum = v[2] ? sum + 19'(p1) : sum - 19'(p1);
    sum = v[1] ? sum + 19'(p2) : sum - 19'(p2);
    sum = v[0] ? sum + 19'(p3) : sum - 19'(p3);
    return sat16(sum);
  endfunction

  // control
  state_t      state;
  logic        reliability;
  logic  [3:0] row_shift;
  logic  [3:0] amplitude_shift;
  logic [47:0] channel;
  logic  [3:0] prep_step;
  logic  [7:0] y_count;
  logic        accept;
  logic  [7:1] stage;

  // channel terms
  logic signed [15:0] p1;
  logic signed [15:0] p2;
  logic signed [15:0] p3;
  logic        [31:0] e2_half [16];
  logic signed [35:0] lam_base;

  // multipliers
  logic signed [15:0] operand_a0;
  logic signed [15:0] operand_b0;
  logic signed [15:0] operand_a1;
  logic signed [15:0] operand_b1;
  logic signed [31:0] product0;
  logic signed [31:0] product1;

  // trellis
  logic signed [32:0]    partial [4];
  logic signed [32:0]    branch_sum [8];
  logic signed [21:0]    mu [16];
  logic          [7:0]   survivor;
  logic signed [METRIC_WIDTH-1:0] metric [8];
  logic          [7:0]   symbol_n;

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

  // input handshake
  assign y_ready = (state == RUN) && !stage[1] && (y_count != SYMBOLS)
                   && (!reliability || fifo_count != 2'd2);
  assign accept = y_valid && y_ready;

  // expected value shared by the table fill and the residuals
  logic         [3:0] ev_pattern;
  logic signed [15:0] ev_first;
  logic signed [15:0] ev_second;
  logic signed [15:0] residual;

  assign ev_pattern = (state == PREP) ? {prep_step[2:0] - 3'd1, 1'b0} : window;
  assign ev_first   = expected(ev_pattern, amplitude_shift, p1, p2, p3);
  assign ev_second  = expected({prep_step[2:0] - 3'd1, 1'b1}, amplitude_shift, p1, p2, p3);
  assign residual   = sat16(19'(y_hold) - 19'(ev_first));

  // control and preparation
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (!rst_n) begin
      state           <= IDLE;
      reliability     <= 1'b0;
      row_shift       <= 4'd4;
      amplitude_shift <= 4'd11;
      channel         <= '0;
      prep_step       <= '0;
      y_count         <= '0;
      p1              <= '0;
      p2              <= '0;
      p3              <= '0;
      lam_base        <= '0;
      for (int v = 0; v < 16; v++) begin
        e2_half[v] <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            reliability     <= (mode == 2'd1);
            row_shift       <= shift;
            amplitude_shift <= 4'd15 - shift;
            channel         <= g;
            prep_step       <= '0;
            y_count         <= '0;
            state           <= PREP;
          end
        end

        // Squares leave the multipliers two cycles after their operands. The
        // table keeps E2 + 2^11, the half of the rounding of mu.
        PREP: begin
          prep_step <= prep_step + 4'd1;
          if (prep_step == 4'd0) begin
            p1       <= channel_product(channel[15:0], row_shift);
            p2       <= channel_product(channel[31:16], row_shift);
            p3       <= channel_product(channel[47:32], row_shift);
            lam_base <= 36'sd1 <<< (2 * amplitude_shift + 2);
          end
          if (prep_step >= 4'd3 && prep_step <= 4'd10) begin
            e2_half[{prep_step[2:0] - 3'd3, 1'b0}] <= 32'(product0) + 32'd2048;
            e2_half[{prep_step[2:0] - 3'd3, 1'b1}] <= 32'(product1) + 32'd2048;
          end
          if (prep_step == 4'd11) begin
            lam_base <= lam_base + (36'(product0) <<< 2) + (36'(product1) <<< 2);
          end
          if (prep_step == 4'd12) begin
            lam_base <= lam_base + (36'(product0) <<< 2);
            state    <= RUN;
          end
        end

        RUN: begin
          if (accept) begin
            y_count <= y_count + 8'd1;
          end
          if (!reliability && stage[6] && symbol_n == LAST_SYMBOL) begin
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

  // symbol pipeline, stage k is k cycles after the symbol is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:1], accept};
    end
  end

  // multiplier operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_a0 <= '0;
      operand_b0 <= '0;
      operand_a1 <= '0;
      operand_b1 <= '0;
    end else if (state == PREP && prep_step >= 4'd1 && prep_step <= 4'd8) begin
      operand_a0 <= ev_first;
      operand_b0 <= ev_first;
      operand_a1 <= ev_second;
      operand_b1 <= ev_second;
    end else if (state == PREP && prep_step == 4'd9) begin
      operand_a0 <= p1;
      operand_b0 <= p1;
      operand_a1 <= p2;
      operand_b1 <= p2;
    end else if (state == PREP && prep_step == 4'd10) begin
      operand_a0 <= p3;
      operand_b0 <= p3;
      operand_a1 <= '0;
      operand_b1 <= '0;
    end else if (!reliability && accept) begin
      operand_a0 <= p1;
      operand_b0 <= y_data;
      operand_a1 <= p2;
      operand_b1 <= y_data;
    end else if (!reliability && stage[1]) begin
      operand_a0 <= p3;
    end else if (reliability && stage[1]) begin
      operand_a0 <= p1;
      operand_b0 <= residual;
      operand_a1 <= p2;
      operand_b1 <= residual;
    end else if (reliability && stage[2]) begin
      operand_a0 <= p3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
    end else begin
      product0 <= operand_a0 * operand_b0;
      product1 <= operand_a1 * operand_b1;
    end
  end

  // branch metric terms
  logic signed [32:0] amplitude_y;
  assign amplitude_y = 33'(operand_b0) <<< amplitude_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        partial[j] <= '0;
      end
      for (int j = 0; j < 8; j++) begin
        branch_sum[j] <= '0;
      end
    end else begin
      // P1 y + a2 P2 y - a0 A y, with a1 = +1, index {a0, a2}
      if (stage[2] && !reliability) begin
        for (int j = 0; j < 4; j++) begin
          partial[j] <= 33'(product0)
                        + (j[0] ? -33'(product1) : 33'(product1))
                        + (j[1] ? amplitude_y : -amplitude_y);
        end
      end

      // plus a3 P3 y, index {a0, a2, a3}
      if (stage[3] && !reliability) begin
        for (int j = 0; j < 8; j++) begin
          branch_sum[j] <= partial[j >> 1] + (j[0] ? -33'(product0) : 33'(product0));
        end
      end
    end
  end

  // mu[v] = rne(E2[v] + 2 (a1 P1 y + a2 P2 y + a3 P3 y - a0 A y), 12). With
  // the half already added, a sum whose low 12 bits are 0 was a tie, and
  // clearing bit 0 of the quotient then rounds it to even.
  logic signed [33:0] metric_sum [16];

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      logic [3:0] v_bits;
      logic [2:0] j_plus;
      logic [2:0] j_minus;
      logic signed [33:0] twice;
      v_bits = 4'(v);
      j_plus = {v_bits[3], v_bits[1], v_bits[0]};
      j_minus = ~j_plus;
      if (v_bits[2]) begin
        twice = -(34'(branch_sum[j_minus]) <<< 1);
      end else begin
        twice = 34'(branch_sum[j_plus]) <<< 1;
      end
      metric_sum[v] = 34'($signed({2'b00, e2_half[v]})) + twice;
    end
  end

  logic [15:0] mu_low_bit;

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      mu_low_bit[v] = metric_sum[v][12] & (metric_sum[v][11:0] != 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 16; v++) begin
        mu[v] <= '0;
      end
    end else if (stage[4] && !reliability) begin
      for (int v = 0; v < 16; v++) begin
        mu[v] <= {metric_sum[v][33:13], mu_low_bit[v]};
      end
    end
  end

  // compare: transition v = {s, x} leaves state {s[1:0], x}, and a tie
  // goes to the predecessor whose a_{n-3} is +1
  logic signed [WIDE_WIDTH-1:0] metric_difference [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      metric_difference[s] = WIDE_WIDTH'(metric[(2 * s) & 6]) - WIDE_WIDTH'(metric[(2 * s + 1) & 7])
                             + WIDE_WIDTH'(mu[2 * s]) - WIDE_WIDTH'(mu[2 * s + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor <= '0;
    end else if (stage[5] && !reliability) begin
      for (int s = 0; s < 8; s++) begin
        survivor[s] <= metric_difference[s] > 0;
      end
    end
  end

  // select and add
  logic signed [METRIC_WIDTH-1:0] metric_kept [8];
  logic signed             [21:0] mu_kept [8];
  logic signed [METRIC_WIDTH-1:0] metric_next [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      metric_kept[s] = metric[((2 * s) & 6) | int'(survivor[s])];
      mu_kept[s] = mu[2 * s + int'(survivor[s])];
      metric_next[s] = metric_kept[s] + METRIC_WIDTH'(mu_kept[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        metric[s] <= '0;
      end
      symbol_n <= '0;
    end else if (state == IDLE && start) begin
      metric[0] <= '0;
      for (int s = 1; s < 8; s++) begin
        metric[s] <= METRIC_WIDTH'(1 << 24);
      end
      symbol_n <= 8'd3;
    end else if (stage[6] && !reliability) begin
      for (int s = 0; s < 8; s++) begin
        metric[s] <= metric_next[s];
      end
      symbol_n <= symbol_n + 8'd1;
    end
  end

  // survivor store, written per symbol and read back by the traceback
  assign trace_issue = (state == TRACE) && (trace_addr >= LAST_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_req   <= 1'b0;
      sv_we    <= 1'b0;
      sv_addr  <= '0;
      sv_wdata <= '0;
    end else if (stage[6] && !reliability) begin
      sv_req   <= 1'b1;
      sv_we    <= 1'b1;
      sv_addr  <= symbol_n;
      sv_wdata <= survivor;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_addr  <= '0;
      read_pipe   <= '0;
      trace_state <= '0;
      trace_count <= '0;
      decided     <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], trace_issue};
      if (state == RUN && stage[6] && !reliability && symbol_n == LAST_SYMBOL) begin
        trace_addr  <= LAST_SYMBOL;
        trace_state <= '0;
        trace_count <= '0;
        decided     <= '0;
      end else begin
        if (trace_issue) begin
          trace_addr <= trace_addr - 8'd1;
        end
        // the word read at address n holds a_{n-3} of each state after n
        if (read_pipe[2]) begin
          trace_state <= {trace_state[1:0], sv_rdata[trace_state]};
          trace_count <= trace_count + 8'd1;
          decided     <= {decided[143:0], sv_rdata[trace_state]};
        end
      end
    end
  end

  assign decisions = {decided, 3'b000};

  // residuals: the window holds a_m down to a_{m-3} after symbol m is taken
  logic [255:0] decision_table;
  logic         decision_bit;
  assign decision_table = {108'd0, decisions};
  assign decision_bit   = decision_table[y_count + 8'd3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window    <= '0;
      y_hold    <= '0;
      sign_pipe <= '0;
    end else begin
      if (state == IDLE && start) begin
        window <= '0;
      end else if (accept && reliability) begin
        window <= {decision_bit, window[3:1]};
        y_hold <= y_data;
      end
      sign_pipe <= {sign_pipe[6:1], window[1]};
    end
  end

  // projection of the residuals for n = m - 3, in transposed form
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_a      <= '0;
      acc_b      <= '0;
      acc_c      <= '0;
      finished   <= '0;
      projection <= '0;
      lam        <= '0;
    end else if (reliability) begin
      if (stage[3]) begin
        finished <= acc_a;
        acc_a    <= acc_b - 33'(product1);
        acc_b    <= acc_c - 33'(product0);
        acc_c    <= 33'(operand_b0) <<< amplitude_shift;
      end
      if (stage[4]) begin
        projection <= finished - 33'(product0);
      end
      if (stage[5]) begin
        lam <= sign_pipe[5] ? lam_base - (36'(projection) <<< 2)
                            : lam_base + (36'(projection) <<< 2);
      end
    end
  end

  // mag = min(127, max(0, rne(lam, 26 - 2 sh)))
  logic  [4:0] soft_shift;
  logic [35:0] low_mask;
  logic signed [35:0] lam_floor;
  logic        lam_round;
  logic        lam_sticky;

  always_comb begin
    case (row_shift)
      4'd3:    soft_shift = 5'd20;
      4'd4:    soft_shift = 5'd18;
      4'd5:    soft_shift = 5'd16;
      4'd6:    soft_shift = 5'd14;
      4'd7:    soft_shift = 5'd12;
      4'd8:    soft_shift = 5'd10;
      4'd9:    soft_shift = 5'd8;
      default: soft_shift = 5'd6;
    endcase
  end

  assign low_mask   = (36'd1 << (soft_shift - 5'd1)) - 36'd1;
  assign lam_floor  = lam >>> soft_shift;
  assign lam_round  = lam[6'(soft_shift) - 6'd1];
  assign lam_sticky = (lam & low_mask) != 36'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_negative <= 1'b0;
      mag_large    <= 1'b0;
      mag_floor    <= '0;
      mag_up       <= 1'b0;
    end else if (stage[6] && reliability) begin
      mag_negative <= lam_floor < 0;
      mag_large    <= lam_floor > 36'sd127;
      mag_floor    <= lam_floor[6:0];
      mag_up       <= lam_round & (lam_sticky | lam_floor[0]);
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
  assign fifo_push      = stage[7] && reliability && data_symbol && byte_count == 2'd3;
  assign fifo_push_data = {soft_value, word_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_n     <= '0;
      byte_count <= '0;
      word_low   <= '0;
      word_count <= '0;
    end else if (state == IDLE && start) begin
      soft_n     <= '0;
      byte_count <= '0;
      word_count <= '0;
    end else if (stage[7] && reliability) begin
      soft_n <= soft_n + 8'd1;
      if (data_symbol) begin
        byte_count <= byte_count + 2'd1;
        word_low   <= {soft_value, word_low[23:8]};
        if (byte_count == 2'd3) begin
          word_count <= word_count + 5'd1;
        end
      end
    end
  end

  // Two words are enough: between the check at y_ready and the push, at
  // most one more word can complete from the four symbols in flight.
  assign fifo_pop   = soft_valid && soft_ready;
  assign soft_valid = fifo_count != 2'd0;
  assign soft_data  = fifo_data[fifo_read];
  assign soft_last  = fifo_last[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_data[0] <= '0;
      fifo_data[1] <= '0;
      fifo_last    <= '0;
      fifo_write   <= 1'b0;
      fifo_read    <= 1'b0;
      fifo_count   <= '0;
    end else begin
      if (fifo_push) begin
        fifo_data[fifo_write] <= fifo_push_data;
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
  localparam logic signed [WIDE_WIDTH-1:0] METRIC_LIMIT = WIDE_WIDTH'(1) <<< (METRIC_WIDTH - 1);

  logic signed [WIDE_WIDTH-1:0] metric_wide [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      metric_wide[s] = WIDE_WIDTH'(metric_kept[s]) + WIDE_WIDTH'(mu_kept[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (start) begin
        assert (state == IDLE) else $error("viterbi: start while busy");
        assert (mode <= 2'd1) else $error("viterbi: mode %0d", mode);
        assert (shift >= 4'd3 && shift <= 4'd10) else $error("viterbi: shift %0d", shift);
      end
      if (stage[6] && !reliability) begin
        for (int s = 0; s < 8; s++) begin
          assert (metric_wide[s] < METRIC_LIMIT && metric_wide[s] >= -METRIC_LIMIT)
            else $error("viterbi: path metric overflow");
        end
      end
      assert (!(fifo_push && fifo_count == 2'd2 && !fifo_pop)) else $error("viterbi: soft buffer overflow");
    end
  end
`endif

endmodule
