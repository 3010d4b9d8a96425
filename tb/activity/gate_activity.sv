// Edge counts of every clock gate over a testbench run

// Second top beside the testbench. It names the design's functional core
// reset for the probes and counts the core clock edges in and out of reset.
module gate_activity;

  wire core_clk = saic_eq_tb.core_clk;
  wire reset_n = saic_eq_tb.dut.core_rst_sync_n;
  int reset_edges = 0;
  int run_edges = 0;

  always @(posedge core_clk) begin
    if (reset_n === 1'b0) reset_edges++;
    else if (reset_n === 1'b1) run_edges++;
  end

  final $display("ACTIVITY CLOCK core_clk reset %0d run %0d", reset_edges, run_edges);

endmodule

// Bound into every clock_gate, so that a gate with no line in the table
// still reports. Only a rise to 1 counts, since an unknown enable before
// reset gives unknown pulses that reach no flop as an edge.
module gate_probe (
  input logic gclk
);

  int run_edges = 0;
  int reset_edges = 0;
  int unknown_edges = 0;

  always @(posedge gclk) begin
    if (gclk === 1'b1) begin
      if (gate_activity.reset_n === 1'b1) run_edges++;
      else if (gate_activity.reset_n === 1'b0) reset_edges++;
      else unknown_edges++;
    end
  end

  final $display("ACTIVITY GATE %m run %0d reset %0d unknown %0d", run_edges, reset_edges, unknown_edges);

endmodule

bind clock_gate gate_probe u_activity_probe (.gclk(gclk));
