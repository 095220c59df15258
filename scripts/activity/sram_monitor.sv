// SRAM access monitor

/* verilator tracing_off */
module sram_access_monitor (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 5;

  longint unsigned edges = 0;
  longint unsigned enabled = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned idle = 0;

  // Take the BIST port while A_BIST_EN is high, as the macro does
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire select = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;

  always @(posedge clock) begin
    edges++;
    if (select !== 1'b0) begin
      enabled++;
      if (write === 1'b1)
        writes++;
      if (read === 1'b1)
        reads++;
      if (write !== 1'b1 && read !== 1'b1) begin
        idle++;
        if (idle <= SHOWN)
          $display("SRAM idle %m %0.3f %0d %b", $realtime, activity_harness.bench.cycle, A_BIST_EN);
      end
    end
  end

  final
    $display("SRAM count %m edges %0d enabled %0d reads %0d writes %0d idle %0d", edges, enabled,
             reads, writes, idle);
endmodule
/* verilator tracing_on */

bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_access_monitor sram_access_monitor (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_access_monitor sram_access_monitor (.*);
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_access_monitor sram_access_monitor (.*);
