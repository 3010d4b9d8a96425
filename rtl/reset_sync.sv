module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_first_n;
  logic sync_second_n;
  logic reset_flop_n;

  // synchronizer, cleared by the raw pin
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_first_n <= 1'b0;
      sync_second_n <= 1'b0;
    end else begin
      sync_first_n <= 1'b1;
      sync_second_n <= sync_first_n;
    end
  end

  // This flop has no reset, so the functional reset both falls and rises on
  // a clock edge and never changes between two edges.
  always_ff @(posedge clk) begin
    reset_flop_n <= sync_second_n;
  end

  // Test bypass as one kit mux, so that case analysis on test_mode cuts the
  // raw pin off the functional reset. Synthesis built the same mux from
  // gates that kept a timed path from the pin to every reset.
  sg13g2_mux2_1 u_bypass (
    .A0 (reset_flop_n),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
