// QR engine, back-substitution and filter around one R register file
module eq_solver #(
  parameter int T = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   qr_start,
  input  logic             [7:0] qr_first_n,
  input  logic             [7:0] qr_rows,
  input  logic            [11:0] diag_load,
  output logic                   qr_done,

  input  logic                   bs_start,
  output logic                   bs_done,
  output logic [(4*T+3)*16-1:0]  u,
  output logic                   zero_diag,
  output logic            [15:0] residual,

  input  logic                   flt_start,
  output logic                   row_req,
  output logic             [7:0] row_n,
  input  logic                   row_valid,
  input  logic [(4*T+4)*16-1:0]  row_data,
  output logic                   y_valid,
  input  logic                   y_ready,
  output logic            [15:0] y_data,
  output logic                   flt_done
);

  // register file
  logic        rf_load;
  logic [15:0] rf_diag;
  logic  [2:0] rd_en;
  logic [11:0] rd_row;
  logic [11:0] rd_col;
  logic [47:0] rd_data;
  logic  [1:0] wr_en;
  logic  [7:0] wr_row;
  logic  [7:0] wr_col;
  logic [31:0] wr_data;

  // sequencer side
  logic               qr_busy;
  logic               qr_row_req;
  logic         [7:0] qr_row_n;
  logic               seq_bnd_valid;
  logic signed [15:0] seq_bnd_x;
  logic               rot_issue;
  logic [$clog2(4*T+4)-1:0] rot_level;
  logic signed [15:0] rot_x;
  logic signed [15:0] rot_r_next;
  logic signed [15:0] rot_x_next;
  logic               cs_valid;
  logic [$clog2(4*T+4)-1:0] cs_level;

  // boundary unit
  logic               bnd_in_valid;
  logic        [15:0] bnd_in_r;
  logic signed [15:0] bnd_in_x;
  logic               bnd_out_valid;
  logic signed [15:0] bnd_c;
  logic signed [15:0] bnd_s;
  logic        [15:0] bnd_rho;
  logic        [15:0] bnd_y1;
  logic         [4:0] bnd_e;
  logic               bnd_zero;

  // back-substitution side
  logic         bs_busy;
  logic         bs_rd_en;
  logic   [3:0] bs_rd_row;
  logic   [3:0] bs_rd_col;
  logic         bs_recip_valid;
  logic  [63:0] bs_mul_a;
  logic  [63:0] bs_mul_b;

  // filter side
  logic         flt_busy;
  logic         flt_row_req;
  logic   [7:0] flt_row_n;
  logic  [63:0] flt_mul_a;
  logic  [63:0] flt_mul_b;

  // multiplier lanes of the rotator
  logic  [63:0] share_a;
  logic  [63:0] share_b;
  logic [127:0] product;

  qr_sequencer #(
    .T (T)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (qr_start),
    .first_n       (qr_first_n),
    .rows          (qr_rows),
    .diag_load     (diag_load),
    .done          (qr_done),
    .busy          (qr_busy),
    .residual      (residual),
    .row_req       (qr_row_req),
    .row_n         (qr_row_n),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .rf_load       (rf_load),
    .rf_diag       (rf_diag),
    .rd_en         (rd_en[1:0]),
    .rd_row        (rd_row[7:0]),
    .rd_col        (rd_col[7:0]),
    .wr_en         (wr_en),
    .wr_row        (wr_row),
    .wr_col        (wr_col),
    .wr_data       (wr_data),
    .bnd_valid     (seq_bnd_valid),
    .bnd_x         (seq_bnd_x),
    .bnd_out_valid (bnd_out_valid),
    .bnd_rho       (bnd_rho),
    .rot_issue     (rot_issue),
    .rot_level     (rot_level),
    .rot_x         (rot_x),
    .rot_r_next    (rot_r_next),
    .rot_x_next    (rot_x_next),
    .cs_valid      (cs_valid),
    .cs_level      (cs_level)
  );

  r_regfile #(
    .T (T)
  ) u_regfile (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (rf_load),
    .diag_value (rf_diag),
    .rd_en      (rd_en),
    .rd_row     (rd_row),
    .rd_col     (rd_col),
    .rd_data    (rd_data),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_col     (wr_col),
    .wr_data    (wr_data)
  );

  assign rd_en[2] = bs_rd_en;
  assign rd_row[11:8] = bs_rd_row;
  assign rd_col[11:8] = bs_rd_col;

  // boundary inputs: R[k][k] on port 0 during QR, R[i][i] on port 2 for reciprocals
  assign bnd_in_valid = seq_bnd_valid || bs_recip_valid;
  assign bnd_in_r = (bs_busy) ? rd_data[47:32] : rd_data[15:0];
  assign bnd_in_x = seq_bnd_x;

  qr_boundary u_boundary (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (bnd_in_valid),
    .in_r      (bnd_in_r),
    .in_x      (bnd_in_x),
    .out_valid (bnd_out_valid),
    .out_c     (bnd_c),
    .out_s     (bnd_s),
    .out_rho   (bnd_rho),
    .out_y1    (bnd_y1),
    .out_e     (bnd_e),
    .out_zero  (bnd_zero)
  );

  qr_rotator #(
    .T (T)
  ) u_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .qr_mode     (qr_busy),
    .issue       (rot_issue),
    .issue_level (rot_level),
    .issue_x     (rot_x),
    .r_operand   (rd_data[31:16]),
    .r_next      (rot_r_next),
    .x_next      (rot_x_next),
    .cs_valid    (cs_valid),
    .cs_level    (cs_level),
    .cs_c        (bnd_c),
    .cs_s        (bnd_s),
    .share_a     (share_a),
    .share_b     (share_b),
    .product     (product)
  );

  assign share_a = (bs_busy) ? bs_mul_a : flt_mul_a;
  assign share_b = (bs_busy) ? bs_mul_b : flt_mul_b;

  back_subst #(
    .T (T)
  ) u_back_subst (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (bs_start),
    .done            (bs_done),
    .busy            (bs_busy),
    .rd_en           (bs_rd_en),
    .rd_row          (bs_rd_row),
    .rd_col          (bs_rd_col),
    .rd_data         (rd_data[47:32]),
    .recip_valid     (bs_recip_valid),
    .recip_out_valid (bnd_out_valid),
    .recip_y1        (bnd_y1),
    .recip_half_e    (bnd_e[4:1]),
    .recip_zero      (bnd_zero),
    .mul_a           (bs_mul_a),
    .mul_b           (bs_mul_b),
    .product         (product[63:0]),
    .u               (u),
    .zero_diag       (zero_diag)
  );

  st_filter #(
    .T (T)
  ) u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (flt_start),
    .done      (flt_done),
    .busy      (flt_busy),
    .row_req   (flt_row_req),
    .row_n     (flt_row_n),
    .row_valid (row_valid),
    .row_data  (row_data[4*T*16-1:0]),
    .w         (u[4*T*16-1:0]),
    .mul_a     (flt_mul_a),
    .mul_b     (flt_mul_b),
    .product   (product),
    .y_valid   (y_valid),
    .y_ready   (y_ready),
    .y_data    (y_data)
  );

  // row requests
  assign row_req = qr_row_req || flt_row_req;
  assign row_n = (flt_busy) ? flt_row_n : qr_row_n;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones({qr_busy, bs_busy, flt_busy}) <= 1)
        else $error("eq_solver: QR %0d, back-substitution %0d and filter %0d overlap",
                    qr_busy, bs_busy, flt_busy);
      if (bnd_out_valid) begin
        assert (!bnd_e[0])
          else $error("eq_solver: odd exponent %0d from the boundary unit", bnd_e);
      end
    end
  end
`endif

endmodule
