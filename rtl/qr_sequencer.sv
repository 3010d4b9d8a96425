// Control of a QR pass over the static modulo schedule in qr_schedule_pkg.
// A slot counter walks the row period, and each slot issues the boundary and
// rotator operations of the tables for the row in flight with the listed
// age. Rotated row elements wait in a buffer of the rows in flight, and R is
// written back through the register file.
module qr_sequencer #(
  parameter int T = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic             [7:0] first_n,
  input  logic             [7:0] rows,
  input  logic            [11:0] diag_load,
  output logic                   done,
  output logic                   busy,
  output logic            [15:0] residual,

  output logic                   row_req,
  output logic             [7:0] row_n,
  input  logic                   row_valid,
  input  logic [(4*T+4)*16-1:0]  row_data,

  output logic                   rf_load,
  output logic            [15:0] rf_diag,
  output logic             [1:0] rd_en,
  output logic             [7:0] rd_row,
  output logic             [7:0] rd_col,
  output logic             [1:0] wr_en,
  output logic             [7:0] wr_row,
  output logic             [7:0] wr_col,
  output logic            [31:0] wr_data,

  output logic                   bnd_valid,
  output logic signed     [15:0] bnd_x,
  input  logic                   bnd_out_valid,
  input  logic            [15:0] bnd_rho,

  output logic                   rot_issue,
  output logic [$clog2(4*T+4)-1:0] rot_level,
  output logic signed     [15:0] rot_x,
  input  logic signed     [15:0] rot_r_next,
  input  logic signed     [15:0] rot_x_next,
  output logic                   cs_valid,
  output logic [$clog2(4*T+4)-1:0] cs_level
);

  localparam int N = 4 * T + 4;
  localparam int P = qr_schedule_pkg::period(T);
  localparam int MAX_AGE = qr_schedule_pkg::max_age(T);
  localparam int DEPTH = MAX_AGE + 1;
  localparam int SLOT_BITS = $clog2(P);
  localparam int DEPTH_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int BOUNDARY_DELAY = 13;
  localparam int COLUMN_BITS = $clog2(N);

  function automatic logic [DEPTH_BITS-1:0] row_slot(input logic [DEPTH_BITS-1:0] current,
                                                     input logic [2:0] age);
    int value;
    value = int'(current) - int'(age);
    if (value < 0) begin
      value = value + DEPTH;
    end
    return value[DEPTH_BITS-1:0];
  endfunction

  // schedule tables
  // The tables are padded to a power of two, so a slot past the period reads
  // as no operation.
  localparam int SLOTS = 2 ** SLOT_BITS;

  logic  [7:0] boundary_rom [SLOTS];
  logic [11:0] rotator_rom [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_rom
    if (s < P) begin : g_entry
      assign boundary_rom[s] = qr_schedule_pkg::boundary_op(T, s);
      assign rotator_rom[s] = qr_schedule_pkg::rotator_op(T, s);
    end else begin : g_pad
      assign boundary_rom[s] = '0;
      assign rotator_rom[s] = '0;
    end
  end

  // pass state
  typedef enum logic [1:0] {
    IDLE,
    WAIT_ROW,
    RUN
  } state_t;

  state_t                state;
  logic [SLOT_BITS-1:0]  slot;
  logic            [8:0] period_count;
  logic [DEPTH_BITS-1:0] period_slot;
  logic            [7:0] row_count;
  logic            [7:0] base_n;
  logic           [11:0] diag_value;
  logic                  row_start;
  logic                  finish;

  assign row_start = (state == RUN) && (slot == '0) && (period_count < 9'(row_count));

  // busy is its own flop because it selects the multiplier operands of the rotator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (state == IDLE && start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      period_count <= '0;
      period_slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_ROW;
          end
          slot <= '0;
          period_count <= '0;
          period_slot <= '0;
        end
        WAIT_ROW: begin
          if (!row_req && row_valid) begin
            state <= RUN;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
          if (slot == SLOT_BITS'(P - 1)) begin
            slot <= '0;
            period_count <= period_count + 9'd1;
            period_slot <= (period_slot == DEPTH_BITS'(DEPTH - 1)) ? '0 : period_slot + 1'b1;
          end else begin
            slot <= slot + 1'b1;
          end
        end
      endcase
    end
  end

  logic pass_clk;

  clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (state == IDLE && start),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    row_count <= rows;
    base_n <= first_n;
    diag_value <= diag_load;
  end

  // register file load and row requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_load <= 1'b0;
      row_req <= 1'b0;
    end else begin
      rf_load <= (state == IDLE) && start;
      row_req <= ((state == IDLE) && start)
              || (row_start && (period_count + 9'd1 < 9'(row_count)));
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      row_n <= first_n;
    end else if (row_start) begin
      row_n <= base_n + period_count[7:0] + 8'd1;
    end
  end

  assign rf_diag = {4'd0, diag_value};

  // operation lookup
  logic                  boundary_live;
  logic [COLUMN_BITS-1:0] boundary_level_next;
  logic            [2:0] boundary_age;
  logic            [9:0] boundary_row_next;
  logic                  rotator_live;
  logic [COLUMN_BITS-1:0] rotator_level_next;
  logic [COLUMN_BITS-1:0] rotator_column_next;
  logic            [2:0] rotator_age;
  logic            [9:0] rotator_row_next;

  always_comb begin
    boundary_level_next = boundary_rom[slot][3 +: COLUMN_BITS];
    boundary_age = boundary_rom[slot][2:0];
    boundary_row_next = 10'(period_count) - 10'(boundary_age);
    boundary_live = (state == RUN) && boundary_rom[slot][7]
                 && (period_count >= 9'(boundary_age))
                 && (boundary_row_next < 10'(row_count));

    rotator_level_next = rotator_rom[slot][7 +: COLUMN_BITS];
    rotator_column_next = rotator_rom[slot][3 +: COLUMN_BITS];
    rotator_age = rotator_rom[slot][2:0];
    rotator_row_next = 10'(period_count) - 10'(rotator_age);
    rotator_live = (state == RUN) && rotator_rom[slot][11]
                && (period_count >= 9'(rotator_age))
                && (rotator_row_next < 10'(row_count));
  end

  // issue registers
  logic                  boundary_issue;
  logic [COLUMN_BITS-1:0] boundary_level;
  logic [DEPTH_BITS-1:0] boundary_slot;
  logic            [7:0] boundary_row;
  logic                  boundary_last;
  logic                  rotator_issue;
  logic [COLUMN_BITS-1:0] rotator_level;
  logic [COLUMN_BITS-1:0] rotator_column;
  logic [DEPTH_BITS-1:0] rotator_slot;
  logic            [7:0] rotator_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_issue <= 1'b0;
      rotator_issue <= 1'b0;
    end else begin
      boundary_issue <= boundary_live;
      rotator_issue <= rotator_live;
    end
  end

  always_ff @(posedge clk) begin
    boundary_level <= boundary_level_next;
    boundary_slot <= row_slot(period_slot, boundary_age);
    boundary_row <= boundary_row_next[7:0];
    boundary_last <= (boundary_row_next == 10'(row_count) - 10'd1);
    rotator_level <= rotator_level_next;
    rotator_column <= rotator_column_next;
    rotator_slot <= row_slot(period_slot, rotator_age);
    rotator_row <= rotator_row_next[7:0];
  end

  assign rd_en = {rotator_issue, boundary_issue};
  assign rd_row = {4'(rotator_level), 4'(boundary_level)};
  assign rd_col = {4'(rotator_column), 4'(boundary_level)};

  // row buffer
  logic signed [15:0] buffer [DEPTH][N];
  logic signed [15:0] x_boundary;
  logic signed [15:0] x_rotator;

  assign x_boundary = buffer[boundary_slot][boundary_level];
  assign x_rotator = buffer[rotator_slot][rotator_column];

  // boundary operand and delay line
  logic                  boundary_valid_d [1:BOUNDARY_DELAY];
  logic [COLUMN_BITS-1:0] boundary_level_d [1:BOUNDARY_DELAY];
  logic                  boundary_last_d [1:BOUNDARY_DELAY];
  logic            [7:0] boundary_row_d [1:BOUNDARY_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= BOUNDARY_DELAY; stage++) begin
        boundary_valid_d[stage] <= 1'b0;
      end
    end else begin
      boundary_valid_d[1] <= boundary_issue;
      for (int stage = 2; stage <= BOUNDARY_DELAY; stage++) begin
        boundary_valid_d[stage] <= boundary_valid_d[stage-1];
      end
    end
  end

  // A stage of the delay line is read only while its valid is set, so each
  // stage takes the clock only when the stage before it holds an operation.
  // At 12 operations in a 70-cycle row this pays even for five flops.
  for (genvar stage = 1; stage <= BOUNDARY_DELAY; stage++) begin : g_boundary_stage
    logic                   shift_in;
    logic                   stage_clk;
    logic [COLUMN_BITS-1:0] level;
    logic                   last;
    logic             [7:0] row;

    if (stage == 1) begin : g_first
      assign shift_in = boundary_issue;
    end else begin : g_next
      assign shift_in = boundary_valid_d[stage-1];
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (shift_in),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    if (stage == 1) begin : g_load
      always_ff @(posedge stage_clk) begin
        level <= boundary_level;
        last <= boundary_last;
        row <= boundary_row;
      end
    end else begin : g_shift
      always_ff @(posedge stage_clk) begin
        level <= boundary_level_d[stage-1];
        last <= boundary_last_d[stage-1];
        row <= boundary_row_d[stage-1];
      end
    end

    assign boundary_level_d[stage] = level;
    assign boundary_last_d[stage] = last;
    assign boundary_row_d[stage] = row;
  end

  // x is 0 between operations, which is what back-substitution feeds the
  // boundary unit. The gate opens for an operation and the cycle after it,
  // which clears x again, and in a core reset, which lasts at least two
  // cycles and so leaves x at 0.
  logic x_clk;

  clock_gate u_x_gate (
    .clk     (clk),
    .enable  (boundary_issue || boundary_valid_d[1] || !rst_n),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    bnd_x <= (boundary_issue) ? x_boundary : 16'sd0;
  end

  assign bnd_valid = boundary_valid_d[1];

  // boundary results
  logic rho_write;

  assign rho_write = boundary_valid_d[BOUNDARY_DELAY];
  assign cs_valid = rho_write && (boundary_level_d[BOUNDARY_DELAY] != COLUMN_BITS'(N - 1));
  assign cs_level = boundary_level_d[BOUNDARY_DELAY];
  assign finish = rho_write
               && (boundary_level_d[BOUNDARY_DELAY] == COLUMN_BITS'(N - 1))
               && boundary_last_d[BOUNDARY_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  logic residual_clk;

  clock_gate u_residual_gate (
    .clk     (clk),
    .enable  (rho_write && (boundary_level_d[BOUNDARY_DELAY] == COLUMN_BITS'(N - 1))),
    .scan_en (scan_en),
    .gclk    (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= bnd_rho;
  end

  // rotator issue and delay line
  logic                  rotator_valid_d [1:2];
  logic [COLUMN_BITS-1:0] rotator_level_d [1:2];
  logic [COLUMN_BITS-1:0] rotator_column_d [1:2];
  logic [DEPTH_BITS-1:0] rotator_slot_d [1:2];
  logic            [7:0] rotator_row_d [1:2];

  assign rot_issue = rotator_issue;
  assign rot_level = rotator_level;
  assign rot_x = x_rotator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotator_valid_d[1] <= 1'b0;
      rotator_valid_d[2] <= 1'b0;
    end else begin
      rotator_valid_d[1] <= rotator_issue;
      rotator_valid_d[2] <= rotator_valid_d[1];
    end
  end

  always_ff @(posedge clk) begin
    rotator_level_d[1] <= rotator_level;
    rotator_column_d[1] <= rotator_column;
    rotator_slot_d[1] <= rotator_slot;
    rotator_row_d[1] <= rotator_row;
    rotator_level_d[2] <= rotator_level_d[1];
    rotator_column_d[2] <= rotator_column_d[1];
    rotator_slot_d[2] <= rotator_slot_d[1];
    rotator_row_d[2] <= rotator_row_d[1];
  end

  // buffer writes, a clock gate for each element
  // A rotated element wins over a row load of the same element.
  for (genvar depth = 0; depth < DEPTH; depth++) begin : g_depth
    for (genvar element = 0; element < N; element++) begin : g_element
      logic load;
      logic rotate;
      logic element_clk;

      assign load = row_start && period_slot == DEPTH_BITS'(depth);
      assign rotate = rotator_valid_d[2] && rotator_slot_d[2] == DEPTH_BITS'(depth)
                   && rotator_column_d[2] == COLUMN_BITS'(element);

      clock_gate u_gate (
        .clk     (clk),
        .enable  (load || rotate),
        .scan_en (scan_en),
        .gclk    (element_clk)
      );

      // Each element is a register of its own, since an array written
      // under several gated clocks would be read as one memory with mixed
      // write clocks.
      logic signed [15:0] word;

      always_ff @(posedge element_clk) begin
        if (rotate) begin
          word <= rot_x_next;
        end else begin
          word <= row_data[16*element +: 16];
        end
      end

      assign buffer[depth][element] = word;
    end
  end

  // rotated R write register
  logic               r_write;
  logic [COLUMN_BITS-1:0] r_write_row;
  logic [COLUMN_BITS-1:0] r_write_column;
  logic signed [15:0] r_write_data;
  logic         [7:0] r_write_pass_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_write <= 1'b0;
    end else begin
      r_write <= rotator_valid_d[2];
    end
  end

  logic r_write_clk;

  clock_gate u_r_write_gate (
    .clk     (clk),
    .enable  (rotator_valid_d[2]),
    .scan_en (scan_en),
    .gclk    (r_write_clk)
  );

  always_ff @(posedge r_write_clk) begin
    r_write_row <= rotator_level_d[2];
    r_write_column <= rotator_column_d[2];
    r_write_data <= rot_r_next;
    r_write_pass_row <= rotator_row_d[2];
  end

  assign wr_en = {rho_write, r_write};
  assign wr_row = {4'(boundary_level_d[BOUNDARY_DELAY]), 4'(r_write_row)};
  assign wr_col = {4'(boundary_level_d[BOUNDARY_DELAY]), 4'(r_write_column)};
  assign wr_data = {bnd_rho, r_write_data};

`ifndef SYNTHESIS
  // Hazard checks. Every element, R entry and coefficient pair carries the
  // row (and for elements the level) that last wrote it, and every consumer
  // checks that it sees exactly the producer the dependence table names.
  localparam int LOADED = -1;
  localparam int LATENCY = qr_schedule_pkg::row_latency(T);

  int buffer_row_tag [DEPTH][N];
  int buffer_level_tag [DEPTH][N];
  int r_tag [N][N];
  int pair_tag [N];
  int pair_row_d [BOUNDARY_DELAY+1:BOUNDARY_DELAY+2];
  int pair_level_d [BOUNDARY_DELAY+1:BOUNDARY_DELAY+2];
  logic pair_valid_d [BOUNDARY_DELAY+1:BOUNDARY_DELAY+2];

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_d[BOUNDARY_DELAY+1] <= 1'b0;
      pair_valid_d[BOUNDARY_DELAY+2] <= 1'b0;
    end else begin
      if (row_start) begin
        assert (row_valid)
          else $error("sequencer: row %0d taken while row_valid is 0", period_count);
      end
      if (boundary_issue) begin
        assert (buffer_row_tag[boundary_slot][boundary_level] == int'(boundary_row)
                && buffer_level_tag[boundary_slot][boundary_level] == int'(boundary_level) - 1)
          else $error("sequencer: B(%0d,%0d) takes x from row %0d level %0d",
                      boundary_row, boundary_level,
                      buffer_row_tag[boundary_slot][boundary_level],
                      buffer_level_tag[boundary_slot][boundary_level]);
        assert (r_tag[boundary_level][boundary_level] == int'(boundary_row) - 1)
          else $error("sequencer: B(%0d,%0d) reads R written by row %0d",
                      boundary_row, boundary_level, r_tag[boundary_level][boundary_level]);
      end
      if (rotator_issue) begin
        assert (buffer_row_tag[rotator_slot][rotator_column] == int'(rotator_row)
                && buffer_level_tag[rotator_slot][rotator_column] == int'(rotator_level) - 1)
          else $error("sequencer: Q(%0d,%0d,%0d) takes x from row %0d level %0d",
                      rotator_row, rotator_level, rotator_column,
                      buffer_row_tag[rotator_slot][rotator_column],
                      buffer_level_tag[rotator_slot][rotator_column]);
        assert (r_tag[rotator_level][rotator_column] == int'(rotator_row) - 1)
          else $error("sequencer: Q(%0d,%0d,%0d) reads R written by row %0d",
                      rotator_row, rotator_level, rotator_column,
                      r_tag[rotator_level][rotator_column]);
        assert (pair_tag[rotator_level] == int'(rotator_row))
          else $error("sequencer: Q(%0d,%0d,%0d) uses the pair of row %0d",
                      rotator_row, rotator_level, rotator_column, pair_tag[rotator_level]);
      end
      if (rho_write) begin
        assert (bnd_out_valid)
          else $error("sequencer: boundary result missing for level %0d",
                      boundary_level_d[BOUNDARY_DELAY]);
      end
      if (finish) begin
        assert (int'(period_count) * P + int'(slot) == (int'(row_count) - 1) * P + LATENCY)
          else $error("sequencer: pass ends %0d cycles after the last row start, not %0d",
                      int'(period_count) * P + int'(slot) - (int'(row_count) - 1) * P, LATENCY);
      end
      if (r_write && rho_write) begin
        assert (r_write_row != boundary_level_d[BOUNDARY_DELAY]
                || r_write_column != boundary_level_d[BOUNDARY_DELAY])
          else $error("sequencer: two writes to R[%0d][%0d]", r_write_row, r_write_column);
      end
      if (row_start && rotator_valid_d[2]) begin
        assert (rotator_slot_d[2] != period_slot)
          else $error("sequencer: rotated element lands in the buffer row being loaded");
      end
      if (state == RUN) begin
        assert (32'(boundary_rom[slot][6:3]) < N && 32'(rotator_rom[slot][10:7]) < N
                && 32'(rotator_rom[slot][6:3]) < N)
          else $error("sequencer: schedule entry of slot %0d out of range", slot);
      end
      if (state == IDLE && start) begin
        assert (rows != 8'd0)
          else $error("sequencer: pass of zero rows");
      end
      if (start) begin
        assert (state == IDLE)
          else $error("sequencer: start during a pass");
      end

      if (rf_load) begin
        for (int row = 0; row < N; row++) begin
          for (int column = 0; column < N; column++) begin
            r_tag[row][column] <= LOADED;
          end
          pair_tag[row] <= LOADED;
        end
      end
      if (r_write) begin
        r_tag[r_write_row][r_write_column] <= int'(r_write_pass_row);
      end
      if (rho_write) begin
        r_tag[boundary_level_d[BOUNDARY_DELAY]][boundary_level_d[BOUNDARY_DELAY]] <=
          int'(boundary_row_d[BOUNDARY_DELAY]);
      end
      if (row_start) begin
        for (int element = 0; element < N; element++) begin
          buffer_row_tag[period_slot][element] <= int'(period_count);
          buffer_level_tag[period_slot][element] <= LOADED;
        end
      end
      if (rotator_valid_d[2]) begin
        buffer_row_tag[rotator_slot_d[2]][rotator_column_d[2]] <= int'(rotator_row_d[2]);
        buffer_level_tag[rotator_slot_d[2]][rotator_column_d[2]] <= int'(rotator_level_d[2]);
      end
      if (pair_valid_d[BOUNDARY_DELAY+2]) begin
        pair_tag[pair_level_d[BOUNDARY_DELAY+2]] <= pair_row_d[BOUNDARY_DELAY+2];
      end
      pair_valid_d[BOUNDARY_DELAY+2] <= pair_valid_d[BOUNDARY_DELAY+1];
      pair_level_d[BOUNDARY_DELAY+2] <= pair_level_d[BOUNDARY_DELAY+1];
      pair_row_d[BOUNDARY_DELAY+2] <= pair_row_d[BOUNDARY_DELAY+1];
      pair_valid_d[BOUNDARY_DELAY+1] <= cs_valid;
      pair_level_d[BOUNDARY_DELAY+1] <= int'(cs_level);
      pair_row_d[BOUNDARY_DELAY+1] <= int'(boundary_row_d[BOUNDARY_DELAY]);
    end
  end
`endif

endmodule
