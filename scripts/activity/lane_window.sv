// Sustained window of one lane

/* verilator tracing_off */
module lane_window_monitor #(
  parameter int RESULTS = 8
) (
  input wire clk,
  input wire gate_wen,
  input wire res_valid,
  input wire res_ready,
  input wire lane_busy
);
  timeunit 1ns;
  timeprecision 1ps;

  int unsigned results = 0;
  real first_write_ns = -1.0;
  real busy_low_ns = -1.0;
  bit busy_before = 1'b0;

  // Sample the lane's ports at each clk edge as its registers see them
  // The fall of lane_busy counts at the first edge that samples it low.
  always @(posedge clk) begin
    if (gate_wen === 1'b1 && first_write_ns < 0.0)
      first_write_ns = $realtime;
    if (results >= RESULTS && busy_low_ns < 0.0 && busy_before && lane_busy !== 1'b1)
      busy_low_ns = $realtime;
    if (res_valid === 1'b1 && res_ready === 1'b1)
      results++;
    busy_before = lane_busy === 1'b1;
  end

  final
    $display("WINDOW lane first_write_ns %0.3f busy_low_ns %0.3f results %0d", first_write_ns, busy_low_ns,
             results);
endmodule
/* verilator tracing_on */

bind activity_harness lane_window_monitor lane_window (
  .clk(bench.clk),
  .gate_wen(bench.dut.u_lane0.gate_wen),
  .res_valid(bench.dut.u_lane0.res_valid),
  .res_ready(bench.dut.u_lane0.res_ready),
  .lane_busy(bench.dut.u_lane0.lane_busy)
);
