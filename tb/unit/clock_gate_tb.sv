// Unit testbench of clock_gate around the kit's gating cell
module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   errors = 0;

  clock_gate dut (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // 143 MHz
  always #3.4965 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // A flop on the gated clock must count exactly the edges whose enable
  // or scan enable was 1, and the gated clock must never be high while
  // the clock is low.
  int gated_edges = 0;
  int expected_edges = 0;

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    if (enable || scan_en) begin
      expected_edges <= expected_edges + 1;
    end
  end

  always @(gclk) begin
    if (gclk === 1'b1 && clk !== 1'b1) begin
      fail("gated clock high while the clock is low");
    end
  end

  logic [31:0] random_state = 32'd5;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    // enable from a flop, changing just after the edge
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      #0.3;
      random_state = xorshift(random_state);
      enable = random_state[3];
      scan_en = cycle >= 300 ? random_state[7] : 1'b0;
    end

    // enable changing while the clock is high must not cut the pulse
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(posedge clk);
      #1.5;
      enable = ~enable;
    end

    @(posedge clk);
    #0.3;
    enable = 1'b0;
    scan_en = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    $display("clock_gate: %0d gated edges, %0d expected", gated_edges, expected_edges);
    if (gated_edges != expected_edges) begin
      fail("gated edge count differs");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
