// Measurement only: busy share of each hash lane over the bench's throughput windows
`timescale 1ns / 1ps

// The signed-off bench sees the engine only at its ports, so this probe is compiled beside it
// only for a measurement build. The lane reference below is the probe's one look inside the
// design: a lane is busy in a cycle in which a word enters its hash unit.
module ite_lane_probe #(
  parameter int LANES = 4
) (
  input logic       clk,
  input logic       window,
  input logic [1:0] lines
);

  logic [LANES-1:0] busy;

  for (genvar l = 0; l < LANES; l++) begin : g_busy
    assign busy[l] = ite_tb.dut.g_lane[l].u_hash.in_valid;
  end

  longint window_cycles;
  longint busy_cycles [LANES];
  bit was_open;

  always @(posedge clk) begin
    if (window === 1'b1) begin
      if (!was_open) begin
        window_cycles = 0;
        for (int l = 0; l < LANES; l++) busy_cycles[l] = 0;
      end
      window_cycles++;
      for (int l = 0; l < LANES; l++)
        if (busy[l] === 1'b1) busy_cycles[l]++;
    end else if (was_open) begin
      string shares;
      string order;
      shares = "";
      for (int l = 0; l < LANES; l++)
        shares = {shares, $sformatf(" %0.1f%%", 100.0 * real'(busy_cycles[l]) / real'(window_cycles))};
      if (lines == 2'd0) order = "early";
      else if (lines == 2'd1) order = "late";
      else order = "mixed";
      $display("LANES busy with lines %s over %0d window cycles:%s", order, window_cycles, shares);
    end
    was_open = window === 1'b1;
  end

endmodule

bind ite_tb ite_lane_probe lane_probe (
  .clk    (clk),
  .window (bench_if.measure_window),
  .lines  (bench_if.measure_lines)
);
