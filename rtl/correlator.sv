// Correlates the burst with its 26 training symbols at lags 0 to 63, four
// lags at a time. Each group of lags reads 29 addresses, both phases at once,
// and adds or subtracts every sample in 16 accumulators, four lags by four
// antennas. The search then reads the 64 words back, sums the four squares of
// each with one multiplier and keeps the first lag of largest energy.
// The small registers share a unit clock gate that is open from start to
// done, and every wide group has a gate of its own.
module correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  tsc,
  input  logic [8:0]  len,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data_p0,
  input  logic [31:0] rd_data_p1,
  output logic        xc_req,
  output logic        xc_we,
  output logic [5:0]  xc_addr,
  output logic [63:0] xc_wdata,
  input  logic [63:0] xc_rdata,
  output logic        done,
  output logic [5:0]  lag
);

  localparam int LAGS = 4;
  localparam int ANTENNAS = 4;
  localparam int TERMS = 26;
  localparam int GROUP_READS = TERMS + LAGS - 1;
  localparam logic [7:0] FIRST_ADDR = 8'd61;

  // What lag j does with a sample: add it, subtract it, start the sum with
  // it, or end the sum with it.
  typedef struct packed {
    logic add;
    logic sub;
    logic first;
    logic last;
  } term_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] antenna;
  } square_t;

  logic        busy;
  logic        unit_clk;
  logic [2:0]  tsc_held;
  logic [8:0]  len_held;

  logic [3:0]  group;
  logic [4:0]  index;
  logic [31:0] training;
  term_t       term_issue;
  logic        in_range;

  term_t       term_delay [2];
  logic        range_delay [2];
  logic        read_delay [2];
  logic signed [15:0] sample [ANTENNAS];
  term_t       term_lag [LAGS];

  logic        lag_done;
  logic [1:0]  lag_done_index;
  logic [5:0]  write_lag;

  logic        searching;
  logic [7:0]  search_count;
  square_t     square_delay [3];
  square_t     square_operand;
  square_t     square_product;
  square_t     square_energy;
  logic signed [15:0] operand;
  logic signed [31:0] square;
  logic [31:0] product;
  logic [32:0] energy;
  logic [32:0] best_energy;
  logic [5:0]  best_lag;
  logic [5:0]  compare_lag;

  function automatic logic [15:0] round_sum(input logic signed [20:0] sum);
    logic round_up;
    round_up = sum[4] & ((|sum[3:0]) | sum[5]);
    round_sum = sum[20:5] + {15'd0, round_up};
  endfunction

  // unit gate for the small registers
  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (!rst_n || start || busy),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // run control
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start && !busy) begin
      tsc_held <= tsc;
      len_held <= len;
    end
  end

  // reads 61 + 4G to 89 + 4G for group G
  logic read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (!rst_n || (start && !busy) || rd_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= FIRST_ADDR;
      group <= 4'd0;
      index <= 5'd0;
    end else if (start && !busy) begin
      rd_en <= 1'b1;
      rd_addr <= FIRST_ADDR;
      group <= 4'd0;
      index <= 5'd0;
    end else begin
      if (index == 5'(GROUP_READS - 1)) begin
        index <= 5'd0;
        group <= group + 4'd1;
        rd_addr <= rd_addr - 8'(GROUP_READS - 1 - LAGS);
        if (group == 4'd15) begin
          rd_en <= 1'b0;
        end
      end else begin
        index <= index + 5'd1;
        rd_addr <= rd_addr + 8'd1;
      end
    end
  end

  // terms of lag 0 for the address being read
  assign training = {6'd0, saic_pkg::training_symbols(tsc_held)};
  assign in_range = {1'b0, rd_addr} < len_held;

  always_comb begin
    term_issue.add = rd_en & (index < 5'(TERMS));
    term_issue.sub = term_issue.add & training[index];
    term_issue.first = rd_en & (index == 5'd0);
    term_issue.last = rd_en & (index == 5'(TERMS - 1));
  end

  // wait for the read data
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      term_delay[0] <= '0;
      term_delay[1] <= '0;
      read_delay[0] <= 1'b0;
      read_delay[1] <= 1'b0;
    end else begin
      term_delay[0] <= term_issue;
      term_delay[1] <= term_delay[0];
      read_delay[0] <= rd_en;
      read_delay[1] <= read_delay[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    range_delay[0] <= in_range;
    range_delay[1] <= range_delay[0];
  end

  // Addresses at or beyond the burst length read as 0. The samples load
  // with every read that returns, since lags 1 to 3 use the last three
  // reads of a group as well.
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (read_delay[1]),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample[0] <= range_delay[1] ? rd_data_p0[15:0] : 16'sd0;
    sample[1] <= range_delay[1] ? rd_data_p0[31:16] : 16'sd0;
    sample[2] <= range_delay[1] ? rd_data_p1[15:0] : 16'sd0;
    sample[3] <= range_delay[1] ? rd_data_p1[31:16] : 16'sd0;
  end

  // Because reads never pause within a run, lag j needs the terms that
  // lag 0 had j samples earlier.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      for (int j = 0; j < LAGS; j++) begin
        term_lag[j] <= '0;
      end
    end else begin
      term_lag[0] <= term_delay[1];
      for (int j = 1; j < LAGS; j++) begin
        term_lag[j] <= term_lag[j-1];
      end
    end
  end

  // accumulators, one gate per lag
  // A lag's sums hold while its term has no add, so add is the load enable.
  // Every lag is a register of its own, since an array written under several
  // gated clocks would be read as one memory with mixed write clocks.
  logic signed [20:0] acc [LAGS][ANTENNAS];

  for (genvar j = 0; j < LAGS; j++) begin : g_lag
    logic lag_clk;
    logic signed [20:0] sum [ANTENNAS];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (term_lag[j].add),
      .scan_en (scan_en),
      .gclk    (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        sum[a] <= (term_lag[j].first ? 21'sd0 : sum[a])
                + ((21'(sample[a]) & {21{term_lag[j].add}}) ^ {21{term_lag[j].sub}})
                + 21'(term_lag[j].sub);
      end
    end

    for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
      assign acc[j][a] = sum[a];
    end
  end

  // A finished lag holds its sums for four cycles, so we round and write
  // it in the next one. The sum of 26 samples stays below 2^20 in size,
  // which makes the rounded value fit 16 bits with no saturation.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      lag_done <= 1'b0;
      lag_done_index <= 2'd0;
    end else begin
      lag_done <= 1'b0;
      for (int j = 0; j < LAGS; j++) begin
        if (term_lag[j].last) begin
          lag_done <= 1'b1;
          lag_done_index <= 2'(j);
        end
      end
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (lag_done),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      xc_wdata[16*a +: 16] <= round_sum(acc[lag_done_index][a]);
    end
  end

  // store port, written during correlation and read during the search
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      xc_req <= 1'b0;
      xc_we <= 1'b0;
      xc_addr <= 6'd0;
      write_lag <= 6'd0;
    end else if (lag_done) begin
      xc_req <= 1'b1;
      xc_we <= 1'b1;
      xc_addr <= write_lag;
      write_lag <= write_lag + 6'd1;
    end else if (searching) begin
      xc_req <= (search_count[1:0] == 2'd0);
      xc_we <= 1'b0;
      xc_addr <= search_count[7:2];
    end else begin
      xc_req <= 1'b0;
      xc_we <= 1'b0;
    end
  end

  // search, one antenna per cycle
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_count <= 8'd0;
    end else if (lag_done && write_lag == 6'd63) begin
      searching <= 1'b1;
      search_count <= 8'd0;
    end else if (searching) begin
      search_count <= search_count + 8'd1;
      if (search_count == 8'd255) begin
        searching <= 1'b0;
      end
    end
  end

  // The word read with antenna 0 stays on xc_rdata for the next four
  // cycles, which take one antenna each.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        square_delay[s] <= '0;
      end
      square_operand <= '0;
      square_product <= '0;
      square_energy <= '0;
    end else begin
      square_delay[0].valid <= searching;
      square_delay[0].antenna <= search_count[1:0];
      square_delay[1] <= square_delay[0];
      square_delay[2] <= square_delay[1];
      square_operand <= square_delay[2];
      square_product <= square_operand;
      square_energy <= square_product;
    end
  end

  // squaring pipeline, each stage on the valid of the one before
  logic operand_clk;
  logic product_clk;
  logic energy_clk;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (square_delay[2].valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (square_operand.valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  clock_gate u_energy_gate (
    .clk     (clk),
    .enable  (square_product.valid),
    .scan_en (scan_en),
    .gclk    (energy_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= xc_rdata[16*square_delay[2].antenna +: 16];
  end

  // multiply in a stage of its own
  assign square = operand * operand;

  always_ff @(posedge product_clk) begin
    product <= square;
  end

  always_ff @(posedge energy_clk) begin
    energy <= (square_product.antenna == 2'd0 ? 33'd0 : energy) + {1'b0, product};
  end

  // lag count
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      compare_lag <= 6'd0;
      done <= 1'b0;
    end else if (start && !busy) begin
      compare_lag <= 6'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (square_energy.valid && square_energy.antenna == 2'd3) begin
        compare_lag <= compare_lag + 6'd1;
        if (compare_lag == 6'd63) begin
          done <= 1'b1;
        end
      end
    end
  end

  // Strictly greater, so a tie keeps the smaller lag. The best energy and
  // lag are cleared at every start, so they have no reset.
  logic best_clear;
  logic best_update;
  logic best_clk;

  assign best_clear = start && !busy;
  assign best_update = square_energy.valid && square_energy.antenna == 2'd3 && energy > best_energy;

  clock_gate u_best_gate (
    .clk     (clk),
    .enable  (best_clear || best_update),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (best_clear) begin
      best_energy <= 33'd0;
      best_lag <= 6'd0;
    end else begin
      best_energy <= energy;
      best_lag <= compare_lag;
    end
  end

  assign lag = best_lag;

endmodule
