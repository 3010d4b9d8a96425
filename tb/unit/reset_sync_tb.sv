// Unit testbench of reset_sync
module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  int   errors = 0;
  int   edges = 0;

  reset_sync dut (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_n)
  );

  // 143 MHz
  always #3.4965 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // In function mode the output may change only on a rising edge.
  logic settled_value;

  always @(posedge clk) begin
    edges <= edges + 1;
    #0.5;
    settled_value = rst_out_n;
  end

  always @(rst_out_n) begin
    if (edges > 0 && !test_mode && clk !== 1'b1) begin
      fail("rst_out_n changed away from a rising edge");
    end
  end

  always @(negedge clk) begin
    if (!test_mode && rst_out_n !== settled_value) begin
      fail("rst_out_n not stable through the cycle");
    end
  end

  // Asserts the pin at an offset into the cycle (in 0.1 ns), holds it for a number of
  // edges and checks on which edges the output falls and rises.
  task automatic pulse(input int offset_tenths, input int length);
    int start_edge;
    @(posedge clk);
    repeat (offset_tenths) #0.1;
    rst_in_n = 1'b0;
    start_edge = edges;
    @(posedge clk);
    #1;
    if (rst_out_n !== 1'b0) begin
      fail("rst_out_n not low after the first edge of reset");
    end
    repeat (length - 1) @(posedge clk);
    repeat (offset_tenths) #0.1;
    rst_in_n = 1'b1;
    start_edge = edges;
    // low through two more edges, high after the third
    for (int count = 1; count <= 3; count++) begin
      @(posedge clk);
      #1;
      if (count < 3 && rst_out_n !== 1'b0) begin
        fail($sformatf("rst_out_n high %0d edges after release", count));
      end
      if (count == 3 && rst_out_n !== 1'b1) begin
        fail("rst_out_n still low three edges after release");
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    if (rst_out_n !== 1'b0) begin
      fail("rst_out_n not low at power-up reset");
    end
    #2;
    rst_in_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    if (rst_out_n !== 1'b1) begin
      fail("rst_out_n not released");
    end

    pulse(3, 4);
    pulse(30, 4);
    pulse(65, 9);
    pulse(17, 20);

    // test mode passes the pin straight through
    repeat (4) @(posedge clk);
    test_mode = 1'b1;
    #1.3;
    rst_in_n = 1'b0;
    #0.1;
    if (rst_out_n !== 1'b0) begin
      fail("test mode does not pass the reset");
    end
    #2.2;
    rst_in_n = 1'b1;
    #0.1;
    if (rst_out_n !== 1'b1) begin
      fail("test mode does not pass the release");
    end
    repeat (4) @(posedge clk);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
