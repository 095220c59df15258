// Clocks and resets

module clock_reset (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       test_mode,
  input  logic [3:0] lane_busy,
  input  logic [3:0] lane_open,
  input  logic       bist_active,
  output logic       core_rst_n,
  output logic       apb_rst_n,
  output logic       core_run,
  output logic [3:0] lane_rst_n,
  output logic [3:0] lane_clk
);

  logic [3:0] lane_reset_q;
  logic [3:0] lane_reset_hold;
  logic [3:0] lane_clock_enable;

  // Synchronize both resets
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // Register the lane resets
  // One flop a lane, so that each can be placed at the start of its own trunk.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset_q <= 4'b0000;
    end else if (lane_reset_q != 4'b1111) begin
      lane_reset_q <= 4'b1111;
    end
  end

  assign lane_rst_n = test_mode ? {4{rst_n}} : lane_reset_q;

  // Mark the core as running together with the lane release
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run <= 1'b0;
    end else if (!core_run) begin
      core_run <= 1'b1;
    end
  end

  // Hold the lane gates open in reset
  // Keep each lane gate open while its reset is held and one cycle after,
  // so that every lane is clocked in reset as the top is. A lane whose reset
  // is low from power-up otherwise sees no reset edge in a two-state
  // simulation. The hold has its own flop, placed by the gates, because the
  // lane reset flop sits by the trunks, too far away for the gating check.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_reset_hold <= 4'b1111;
    end else begin
      lane_reset_hold <= ~lane_reset_q;
    end
  end

  // Gate the lane clocks
  assign lane_clock_enable = lane_busy | lane_open | {4{bist_active}} | lane_reset_hold;

  clock_gate u_lane_gate0 (
    .clk         (clk),
    .enable      (lane_clock_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[0])
  );

  clock_gate u_lane_gate1 (
    .clk         (clk),
    .enable      (lane_clock_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[1])
  );

  clock_gate u_lane_gate2 (
    .clk         (clk),
    .enable      (lane_clock_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[2])
  );

  clock_gate u_lane_gate3 (
    .clk         (clk),
    .enable      (lane_clock_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[3])
  );

endmodule
