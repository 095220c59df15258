// Memory BIST testbench

`timescale 1ns/1ps

module mbist_tb;

  localparam real PCLK_NS = 20.0;

  // Core period, reset length, and the longest run in clk cycles, from the script
  parameter real CLK_NS = 7.35;
  parameter real RESET_NS = 100.0;
  parameter int CYCLE_LIMIT = 6000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] cycle = 0;

  always #(CLK_NS / 2) clk = !clk;

  // Count clk cycles
  always @(posedge clk) cycle <= cycle + 1;

`ifdef TOP_LEVEL
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        wave_valid = 1'b0;
  logic        wave_ready;
  logic [31:0] wave_data = '0;
  logic [15:0] wave_line = '0;
  logic [7:0]  wave_column = '0;
  logic        wave_last = 1'b0;
  logic        thk_valid;
  logic        thk_ready = 1'b1;
  logic [63:0] thk_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // Start pclk out of phase with clk
  initial begin
    #3.1;
    forever #(PCLK_NS / 2) pclk = !pclk;
  end

  karlo_tfm dut (
    .*,
    .test_mode (1'b0),
    .scan_en   (1'b0)
  );

  // Record when each lane finishes
  logic       bist_started = 1'b0;
  logic [3:0] lane_done;
  logic [1:0] lane_fail [4];
  assign lane_done = {dut.u_lane3.bist_done, dut.u_lane2.bist_done, dut.u_lane1.bist_done, dut.u_lane0.bist_done};
  assign lane_fail[0] = dut.u_lane0.bist_fail;
  assign lane_fail[1] = dut.u_lane1.bist_fail;
  assign lane_fail[2] = dut.u_lane2.bist_fail;
  assign lane_fail[3] = dut.u_lane3.bist_fail;
  int lane_done_cycle[4] = '{-1, -1, -1, -1};
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_done
    always @(posedge clk) begin
      if (lane_done_cycle[lane] < 0 && bist_started && lane_done[lane] === 1'b1) begin
        lane_done_cycle[lane] = cycle;
      end
    end
  end

  // Make one APB transfer
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) begin
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Reset, start the BIST from COMMAND, poll STATUS and read BIST_FAIL
  initial begin
    logic [31:0] status;
    logic [31:0] fail;
    logic        error;
    int          done_cycle;
    #1;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("mbist_tb: resets released in clk cycle %0d", cycle);
    repeat (40) @(posedge clk);
    apb_access(1'b0, 12'h008, '0, status, error);
    $display("mbist_tb: STATUS before the start %h, error %b", status, error);
    apb_access(1'b1, 12'h004, 32'h2, status, error);
    bist_started = 1'b1;
    $display("mbist_tb: BIST started in clk cycle %0d, error %b", cycle, error);
    done_cycle = -1;
    do begin
      apb_access(1'b0, 12'h008, '0, status, error);
    end while (status[2] !== 1'b1 && cycle < CYCLE_LIMIT);
    if (status[2] === 1'b1) begin
      done_cycle = cycle;
    end
    apb_access(1'b0, 12'h034, '0, fail, error);
    $display("mbist_tb: STATUS %h BIST_FAIL %h error %b done %0d", status, fail, error, done_cycle);
    for (int lane = 0; lane < 4; lane++) begin
      $display("mbist_tb: lane u_lane%0d bist_done %b bist_fail %b done %0d", lane, lane_done[lane], lane_fail[lane],
               lane_done_cycle[lane]);
    end
    report_monitors();
    $display("mbist_tb: end in clk cycle %0d", cycle);
    $finish;
  end
`else
  logic        gate_wen = 1'b0;
  logic [7:0]  gate_waddr = '0;
  logic [31:0] gate_wdata = '0;
  logic        gate_commit = 1'b0;
  logic [15:0] gate_line = '0;
  logic [7:0]  gate_column = '0;
  logic        gate_new_line = 1'b0;
  logic        gate_release;
  logic        cos_req_valid;
  logic        cos_req_ready = 1'b0;
  logic [7:0]  cos_req_addr;
  logic        cos_rsp_valid = 1'b0;
  logic [31:0] cos_rsp_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [45:0] res_data;
  logic [4:0]  cfg_harmonic = 5'd1;
  logic [15:0] cfg_spacing_nominal = '0;
  logic [15:0] cfg_spacing_min = '0;
  logic [15:0] cfg_spacing_max = '0;
  logic [7:0]  cfg_step_min = '0;
  logic [2:0]  cfg_step_shift_max = '0;
  logic [31:0] cfg_lock_threshold = '0;
  logic [4:0]  cfg_power_shift = '0;
  logic [31:0] cfg_thickness_scale = '0;
  logic        lane_busy;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [1:0]  bist_fail;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  fit_lane dut (
    .*,
    .test_mode (1'b0),
    .scan_en   (1'b0)
  );

  // Release the reset just after a clk edge, as the top's lane reset
  // register does, then pulse bist_start for one cycle
  initial begin
    int done_cycle;
    #1;
    #(RESET_NS);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    $display("mbist_tb: reset released in clk cycle %0d", cycle);
    repeat (40) @(posedge clk);
    #0.5;
    $display("mbist_tb: bist_done before the start %b", bist_done);
    bist_start = 1'b1;
    $display("mbist_tb: BIST started in clk cycle %0d", cycle);
    @(posedge clk);
    #0.5;
    bist_start = 1'b0;
    done_cycle = -1;
    while (bist_done !== 1'b1 && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    if (bist_done === 1'b1) begin
      done_cycle = cycle;
    end
    repeat (4) @(posedge clk);
    $display("mbist_tb: lane dut bist_done %b bist_fail %b done %0d", bist_done, bist_fail, done_cycle);
    report_monitors();
    $display("mbist_tb: end in clk cycle %0d", cycle);
    $finish;
  end
`endif

  // Monitors of every SRAM, written by the script from the netlists
  `include "monitors.svh"

endmodule
