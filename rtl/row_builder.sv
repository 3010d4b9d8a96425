// Row of one symbol for the QR passes and the filter
//
// On a request we read the T sample addresses n + lag - d of the active bank,
// one per cycle from d = 0, and quantize the four virtual antennas of each
// word into the row as they return two cycles later. The four symbol
// elements come from the training sequence or the first pass's decisions.
// The row is held until the next request, and a request in mid-row drops
// the reads still in flight. Between rows the unit gate stops the clock of
// every register outside the row itself.

module row_builder #(
  parameter int T = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic        [5:0] lag,
  input  logic        [8:0] len,
  input  logic        [3:0] shift,
  input  logic              blind,
  input  logic        [2:0] tsc,
  input  logic      [147:0] decisions,
  input  logic              row_req,
  input  logic        [7:0] row_n,
  output logic              row_valid,
  output logic [(4*T+4)*16-1:0] row_data,
  output logic              rd_en,
  output logic        [7:0] rd_addr,
  input  logic       [31:0] rd_data_p0,
  input  logic       [31:0] rd_data_p1
);

  localparam logic [1:0] LAST_TAP = 2'(T - 1);

  logic [1:0] return_valid;
  logic       reading;
  logic       unit_clk;

  // Unit gate
  // It opens with the request, so the edge that takes row_req reaches the
  // address, and stays open until the last tap has returned and row_valid
  // is set.
  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (!rst_n || row_req || reading || (return_valid != 2'b00)),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // Sample reads
  // An address at or beyond len is not read, and its elements are written
  // as 0 when its slot comes back.
  logic [8:0] address;
  logic [8:0] first_address;
  logic [8:0] next_address;
  logic       in_range;
  logic [1:0] tap;

  assign first_address = {1'b0, row_n} + {3'b000, lag};
  assign next_address = address - 9'd1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (row_req) begin
      reading <= 1'b1;
    end else if (reading && tap == LAST_TAP) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (row_req) begin
      address <= first_address;
      in_range <= first_address < len;
      tap <= 2'd0;
    end else if (reading) begin
      address <= next_address;
      in_range <= next_address < len;
      tap <= tap + 2'd1;
    end
  end

  assign rd_en = reading && in_range;
  assign rd_addr = address[7:0];

  // Read return, two cycles after the read
  logic [1:0] return_zero;
  logic [1:0] return_tap [2];

  always_ff @(posedge unit_clk) begin
    if (!rst_n || row_req) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], reading};
    end
  end

  always_ff @(posedge unit_clk) begin
    return_zero <= {return_zero[0], !in_range};
    return_tap[0] <= tap;
    return_tap[1] <= return_tap[0];
  end

  // Quantized antennas
  // rne of a 16-bit sample by 0 to 15 bits always fits in 16 bits, so the
  // saturation of q(v) never acts and is left out.
  function automatic logic [15:0] quantize(input logic signed [15:0] sample, input logic [3:0] amount);
    logic signed [16:0] doubled;
    logic signed [16:0] kept;
    logic [16:0] below;
    logic sticky;
    logic up;
    doubled = {sample, 1'b0};
    kept = doubled >>> amount;
    below = ~(17'h1_ffff << amount);
    sticky = |(doubled & below);
    up = kept[0] & (sticky | kept[1]);
    quantize = 16'((kept >>> 1) + signed'({16'd0, up}));
  endfunction

  logic [15:0] antenna [4];

  assign antenna[0] = quantize(rd_data_p0[15:0], shift);
  assign antenna[1] = quantize(rd_data_p0[31:16], shift);
  assign antenna[2] = quantize(rd_data_p1[15:0], shift);
  assign antenna[3] = quantize(rd_data_p1[31:16], shift);

  // Symbols
  // A bit of 1 stands for the symbol -1. Positions outside the training
  // sequence count as +1 in training rows, and the tail positions 0 to 2 as
  // +1 in blind rows.
  logic [25:0] training;
  logic [7:0]  symbol_n;
  logic        symbol_load;
  logic [3:0]  minus;
  logic [15:0] amplitude;

  assign training = saic_pkg::training_symbols(tsc);
  assign amplitude = 16'd1 << (4'd15 - shift);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int position;
      position = int'(symbol_n) - k;
      if (blind) begin
        minus[k] = position >= 3 && position < 148 && decisions[position];
      end else begin
        minus[k] = position >= 61 && position <= 86 && training[position - 61];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (row_req) begin
      symbol_n <= row_n;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      symbol_load <= 1'b0;
    end else begin
      symbol_load <= row_req;
    end
  end

  // Row register, one clock gate per tap and one for the symbols
  for (genvar d = 0; d < T; d++) begin : g_tap
    logic tap_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (return_valid[1] && return_tap[1] == 2'(d)),
      .scan_en (scan_en),
      .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      for (int a = 0; a < 4; a++) begin
        row_data[16*(a*T + d) +: 16] <= return_zero[1] ? 16'd0 : antenna[a];
      end
    end
  end

  logic symbol_clk;

  clock_gate u_symbol_gate (
    .clk     (clk),
    .enable  (symbol_load),
    .scan_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    row_data[16*(4*T)     +: 16] <= minus[1] ? -amplitude : amplitude;
    row_data[16*(4*T + 1) +: 16] <= minus[2] ? -amplitude : amplitude;
    row_data[16*(4*T + 2) +: 16] <= minus[3] ? -amplitude : amplitude;
    row_data[16*(4*T + 3) +: 16] <= minus[0] ? -amplitude : amplitude;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n || row_req) begin
      row_valid <= 1'b0;
    end else if (return_valid[1] && return_tap[1] == LAST_TAP) begin
      row_valid <= 1'b1;
    end
  end

  // Shift 0 would make the amplitude 2^15, which 16 bits cannot hold
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_req && shift == 4'd0))
        else $error("row_builder: row shift of 0");
    end
  end

endmodule
