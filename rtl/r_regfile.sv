// Triangle R of the QR engine in flops, three read ports and two write ports
//
// The upper triangle of R is held as N(N+1)/2 words of 16 bits. A read
// address presented in one cycle returns the stored word in the port's
// operand flop at the end of that cycle, with no bypass, so it sees the
// writes of earlier cycles only. A load puts the diagonal value on every
// diagonal entry and clears the rest.

module r_regfile #(
  parameter int T = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [15:0] diag_value,
  input  logic  [2:0] rd_en,
  input  logic [11:0] rd_row,
  input  logic [11:0] rd_col,
  output logic [47:0] rd_data,
  input  logic  [1:0] wr_en,
  input  logic  [7:0] wr_row,
  input  logic  [7:0] wr_col,
  input  logic [31:0] wr_data
);

  localparam int N = 4 * T + 4;

  // Square view of the triangle
  // Entries below the diagonal and beyond N read as constant 0, so the read
  // mux is a full 16 by 16 tree that synthesis trims to the stored words.
  logic [15:0] entry [16][16];

  for (genvar row = 0; row < 16; row++) begin : g_row
    for (genvar col = 0; col < 16; col++) begin : g_col
      if (row < N && col < N && col >= row) begin : g_stored
        logic [15:0] word;
        logic        hit0;
        logic        hit1;
        logic        word_clk;

        // Write decode
        assign hit0 = wr_en[0] && wr_row[3:0] == 4'(row) && wr_col[3:0] == 4'(col);
        assign hit1 = wr_en[1] && wr_row[7:4] == 4'(row) && wr_col[7:4] == 4'(col);

        clock_gate u_gate (
          .clk     (clk),
          .enable  (load || hit0 || hit1),
          .scan_en (scan_en),
          .gclk    (word_clk)
        );

        // The gate opens only for a load or a write, so the last arm is
        // never taken. It repeats port 0, so the entries off the diagonal,
        // which port 1 never writes, share one data path.
        always_ff @(posedge word_clk) begin
          if (load) begin
            word <= (row == col) ? diag_value : 16'd0;
          end else if (hit0) begin
            word <= wr_data[15:0];
          end else if (hit1) begin
            word <= wr_data[31:16];
          end else begin
            word <= wr_data[15:0];
          end
        end

        assign entry[row][col] = word;

        always_ff @(posedge clk) begin
          if (rst_n) begin
            assert (!(hit0 && hit1))
              else $error("r_regfile: two writes to R[%0d][%0d]", row, col);
          end
        end
      end else begin : g_empty
        assign entry[row][col] = 16'd0;
      end
    end
  end

  // Read ports
  for (genvar port = 0; port < 3; port++) begin : g_read
    logic [3:0] row;
    logic [3:0] col;
    logic       read_clk;

    assign row = rd_row[4*port +: 4];
    assign col = rd_col[4*port +: 4];

    clock_gate u_gate (
      .clk     (clk),
      .enable  (rd_en[port]),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      rd_data[16*port +: 16] <= entry[row][col];
    end

    always_ff @(posedge clk) begin
      if (rst_n && rd_en[port]) begin
        assert (row <= col && 32'(col) < N)
          else $error("r_regfile: read of R[%0d][%0d] on port %0d", row, col, port);
      end
    end
  end

  // Write addresses
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 2; port++) begin
        if (wr_en[port]) begin
          assert (wr_row[4*port +: 4] <= wr_col[4*port +: 4] && 32'(wr_col[4*port +: 4]) < N)
            else $error("r_regfile: write of R[%0d][%0d] on port %0d",
                        wr_row[4*port +: 4], wr_col[4*port +: 4], port);
        end
      end
      assert (!(load && wr_en != 2'b00))
        else $error("r_regfile: write in a load cycle");
    end
  end

endmodule
