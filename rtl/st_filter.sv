// Space-time filter y[n] = w . x(n) for symbols 3 to 147. Each row from the
// row builder is held in a register that shifts down by four elements per
// cycle, so the rotator's four lanes take T cycles per symbol. Outputs wait
// in a two-entry queue while the detector stalls. The control registers
// sit behind a unit clock gate that is open from start until done clears.
module st_filter #(
  parameter int T = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  output logic              busy,

  output logic              row_req,
  output logic        [7:0] row_n,
  input  logic              row_valid,
  input  logic [4*T*16-1:0] row_data,
  input  logic [4*T*16-1:0] w,

  output logic       [63:0] mul_a,
  output logic       [63:0] mul_b,
  input  logic      [127:0] product,

  output logic              y_valid,
  input  logic              y_ready,
  output logic       [15:0] y_data
);

  localparam int TAPS = 4 * T;
  localparam int FIRST_N = 3;
  localparam int LAST_N = 147;
  localparam int SYMBOLS = LAST_N - FIRST_N + 1;
  localparam int QUEUE_DEPTH = 2;
  localparam int PHASE_BITS = (T > 1) ? $clog2(T) : 1;

  function automatic logic signed [15:0] round11_sat16(input logic signed [35:0] value);
    logic signed [24:0] quotient;
    logic signed [25:0] rounded;
    logic round_up;
    quotient = value[35:11];
    round_up = value[10] && ((value[9:0] != 10'd0) || quotient[0]);
    // zero-extended increment: Verilator 5.046 sign-extends $signed({1'b0, bit})
    rounded = 26'(quotient) + 26'(round_up);
    if (rounded > 26'sd32767) begin
      return 16'sd32767;
    end
    if (rounded < -26'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  // requests
  // The next row is requested in the cycle the current one is taken, and
  // row_n always holds the symbol of the next request.
  logic       waiting;
  logic       first_request;
  logic       just_requested;
  logic       computing;
  logic [PHASE_BITS-1:0] phase;
  logic       row_free;
  logic       take;
  logic [1:0] in_flight;
  logic [1:0] queue_count;
  logic       credit;
  logic [7:0] taken_count;
  logic [7:0] sent_count;

  assign busy = waiting || computing || (in_flight != 2'd0) || (queue_count != 2'd0);
  assign row_free = !computing || (phase == PHASE_BITS'(T - 1));
  assign credit = (32'(in_flight) + 32'(queue_count)) < QUEUE_DEPTH;
  assign take = waiting && !first_request && !just_requested && row_valid && row_free && credit;
  assign row_req = first_request || (take && (taken_count != 8'(SYMBOLS - 1)));

  // unit gate
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (!rst_n || start || busy || done),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      first_request <= 1'b0;
      just_requested <= 1'b0;
    end else begin
      first_request <= start && !busy;
      just_requested <= row_req;
      if (start && !busy) begin
        waiting <= 1'b1;
      end else if (take && (taken_count == 8'(SYMBOLS - 1))) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start && !busy) begin
      row_n <= 8'(FIRST_N);
    end else if (row_req) begin
      row_n <= row_n + 8'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start && !busy) begin
      taken_count <= '0;
    end else if (take) begin
      taken_count <= taken_count + 8'd1;
    end
  end

  // row register and multiply phases
  logic signed [15:0] row_q [TAPS];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      computing <= 1'b0;
      phase <= '0;
    end else if (take) begin
      computing <= 1'b1;
      phase <= '0;
    end else if (computing) begin
      if (phase == PHASE_BITS'(T - 1)) begin
        computing <= 1'b0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  // The last four elements only load, the others load and shift, so each
  // part has its own clock gate. Every element is a register of its own,
  // since an array written under two gated clocks would be read as one
  // memory with mixed write clocks.
  logic shift_clk;
  logic load_clk;

  if (TAPS > 4) begin : g_shift
    clock_gate u_gate (
      .clk     (clk),
      .enable  (take || computing),
      .scan_en (scan_en),
      .gclk    (shift_clk)
    );
  end else begin : g_no_shift
    assign shift_clk = 1'b0;
  end

  clock_gate u_load_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  for (genvar i = 0; i < TAPS; i++) begin : g_row
    logic signed [15:0] word;

    if (i < TAPS - 4) begin : g_shifted
      always_ff @(posedge shift_clk) begin
        if (take) begin
          word <= row_data[16*i +: 16];
        end else begin
          word <= row_q[i+4];
        end
      end
    end else begin : g_loaded
      always_ff @(posedge load_clk) begin
        word <= row_data[16*i +: 16];
      end
    end

    assign row_q[i] = word;
  end

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    for (int lane = 0; lane < 4; lane++) begin
      mul_a[16*lane +: 16] = row_q[lane];
      mul_b[16*lane +: 16] = w[16*(4*int'(phase) + lane) +: 16];
    end
  end

  // accumulation
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [35:0] product_sum;
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [35:0] sum_q;
  logic signed [35:0] acc;
  logic               acc_complete;
  logic signed [15:0] y_next;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      acc_complete <= 1'b0;
    end else begin
      product_valid <= computing;
      sum_valid <= product_valid;
      acc_complete <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    product_first <= (phase == '0);
    product_last <= (phase == PHASE_BITS'(T - 1));
    sum_first <= product_first;
    sum_last <= product_last;
  end

  always_comb begin
    product_sum = '0;
    for (int lane = 0; lane < 4; lane++) begin
      product_sum = product_sum + 36'($signed(product[32*lane +: 32]));
    end
  end

  logic sum_clk;
  logic acc_clk;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= product_sum;
  end

  always_ff @(posedge acc_clk) begin
    acc <= (sum_first) ? sum_q : acc + sum_q;
  end

  assign y_next = round11_sat16(acc);

  // output queue
  logic signed [15:0] queue [QUEUE_DEPTH];
  logic               queue_head;
  logic               queue_tail;
  logic               pop;

  assign y_valid = (queue_count != 2'd0);
  assign y_data = queue[queue_head];
  assign pop = y_valid && y_ready;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      in_flight <= '0;
      sent_count <= '0;
      done <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(acc_complete) - 2'(pop);
      in_flight <= in_flight + 2'(take) - 2'(acc_complete);
      if (acc_complete) begin
        queue_tail <= !queue_tail;
      end
      if (pop) begin
        queue_head <= !queue_head;
      end
      done <= pop && (sent_count == 8'(SYMBOLS - 1));
      if (start && !busy) begin
        sent_count <= '0;
      end else if (pop) begin
        sent_count <= sent_count + 8'd1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (acc_complete && queue_tail == 1'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic signed [15:0] word;

    always_ff @(posedge entry_clk) begin
      word <= y_next;
    end

    assign queue[entry] = word;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (!busy)
        else $error("st_filter: start while busy");
    end
  end
`endif

endmodule
