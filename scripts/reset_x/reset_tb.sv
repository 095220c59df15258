// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam real PCLK_NS = 20.0;

  // Core period, reset length, and the longest run in clk cycles, from the script
  parameter real CLK_NS = 7.35;
  parameter real RESET_NS = 100.0;
  parameter int CYCLE_LIMIT = 20000;

  // Read the release 1.1 registers after the reset
  parameter bit READ_THIN = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  int   cycle = 0;
  int   trace;

  always #(CLK_NS / 2) clk = !clk;

  // Count clk cycles
  always @(posedge clk) cycle <= cycle + 1;

  // Ports, with data unknown and every request idle
`ifdef TOP_LEVEL
  logic        pclk = 1'b0;
  logic        presetn = 1'bx;
  logic        wave_valid = 1'b0;
  logic        wave_ready;
  logic [31:0] wave_data = 'x;
  logic [15:0] wave_line = 'x;
  logic [7:0]  wave_column = 'x;
  logic        wave_last = 1'bx;
  logic        thk_valid;
  logic        thk_ready = 1'bx;
  logic [63:0] thk_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [11:0] scan_in = 'x;
  logic [11:0] scan_out;

  // Lane outputs as the top sees them
  string lane_outputs[9] = '{"gate_release", "cos_req_valid", "res_valid", "lane_busy", "bist_done", "bist_fail",
                             "scan_out", "cos_req_addr", "res_data"};
  `define LANE_OUTPUTS(name) \
    dut.name.gate_release, dut.name.cos_req_valid, dut.name.res_valid, dut.name.lane_busy, \
    dut.name.bist_done, dut.name.bist_fail, dut.name.scan_out, dut.name.cos_req_addr, dut.name.res_data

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

  // Log the outputs in the low phase
  always @(negedge clk) begin
    $fwrite(trace, "%0d %b %b %b %b %b %b %b", cycle, wave_ready, thk_valid, apb_pready, apb_pslverr,
            scan_out, thk_data, apb_prdata);
    $fwrite(trace, " %b %b %b %b %b %b %b %b %b", `LANE_OUTPUTS(u_lane0));
    $fwrite(trace, " %b %b %b %b %b %b %b %b %b", `LANE_OUTPUTS(u_lane1));
    $fwrite(trace, " %b %b %b %b %b %b %b %b %b", `LANE_OUTPUTS(u_lane2));
    $fwrite(trace, " %b %b %b %b %b %b %b %b %b\n", `LANE_OUTPUTS(u_lane3));
  end

  // Make one APB transfer
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic report, output logic [31:0] rdata);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 'x;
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
    if (report && write) begin
      $display("reset_tb: write 0x%03h with %h, pready %b, pslverr %b", address, wdata, apb_pready, apb_pslverr);
    end else if (report) begin
      $display("reset_tb: read 0x%03h gave %h, pready %b, pslverr %b", address, rdata, apb_pready, apb_pslverr);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // Assert both resets from an unknown level, release them after the
  // minimum length, read, and run the memory BIST, which opens every lane's
  // clock gate
  initial begin
    logic [31:0] status;
    trace = $fopen("outputs.txt", "w");
    $fwrite(trace, "cycle wave_ready thk_valid apb_pready apb_pslverr scan_out thk_data apb_prdata");
    for (int lane = 0; lane < 4; lane++) begin
      foreach (lane_outputs[index]) begin
        $fwrite(trace, " u_lane%0d.%0s", lane, lane_outputs[index]);
      end
    end
    $fwrite(trace, "\n");
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset_tb: resets released at %0.2f ns, clk cycle %0d", $realtime, cycle);
    $fwrite(trace, "release %0d\n", cycle);
    thk_ready = 1'b1;
    repeat (40) @(posedge clk);
    apb_access(1'b0, 12'h000, 'x, 1'b1, status);
    if (READ_THIN) begin
      apb_access(1'b0, 12'h038, 'x, 1'b1, status);
      apb_access(1'b0, 12'h03C, 'x, 1'b1, status);
    end
    apb_access(1'b0, 12'h008, 'x, 1'b1, status);
    apb_access(1'b1, 12'h004, 32'h2, 1'b1, status);
    do begin
      repeat (20) @(posedge pclk);
      apb_access(1'b0, 12'h008, 'x, 1'b0, status);
    end while (status[2] !== 1'b1 && cycle < CYCLE_LIMIT - 200);
    if (status[2] === 1'b1) begin
      $display("reset_tb: BIST done in clk cycle %0d, STATUS %h", cycle, status);
    end
    apb_access(1'b0, 12'h034, 'x, 1'b1, status);
    repeat (100) @(posedge clk);
    $fclose(trace);
    $finish;
  end
`else
  logic        gate_wen = 1'b0;
  logic [7:0]  gate_waddr = 'x;
  logic [31:0] gate_wdata = 'x;
  logic        gate_commit = 1'b0;
  logic [15:0] gate_line = 'x;
  logic [7:0]  gate_column = 'x;
  logic        gate_new_line = 1'bx;
  logic        gate_release;
  logic        cos_req_valid;
  logic        cos_req_ready = 1'b0;
  logic [7:0]  cos_req_addr;
  logic        cos_rsp_valid = 1'b0;
  logic [31:0] cos_rsp_data = 'x;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [45:0] res_data;
  logic [4:0]  cfg_harmonic = 'x;
  logic [15:0] cfg_spacing_nominal = 'x;
  logic [15:0] cfg_spacing_min = 'x;
  logic [15:0] cfg_spacing_max = 'x;
  logic [7:0]  cfg_step_min = 'x;
  logic [2:0]  cfg_step_shift_max = 'x;
  logic [31:0] cfg_lock_threshold = 'x;
  logic [4:0]  cfg_power_shift = 'x;
  logic [31:0] cfg_thickness_scale = 'x;
  logic        lane_busy;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [1:0]  bist_fail;
  logic [1:0]  scan_in = 'x;
  logic [1:0]  scan_out;

  fit_lane dut (
    .*,
    .test_mode (1'b0),
    .scan_en   (1'b0)
  );

  // Log the outputs in the low phase
  always @(negedge clk) begin
    $fwrite(trace, "%0d %b %b %b %b %b %b %b %b %b\n", cycle, gate_release, cos_req_valid, res_valid, lane_busy,
            bist_done, bist_fail, scan_out, cos_req_addr, res_data);
  end

  // Release the reset just after a clk edge, as the top's reset register
  // does, then run the lane's BIST
  // The configuration stays unknown until the release, which is stricter than
  // the top, whose registers take their reset values at the assertion.
  initial begin
    trace = $fopen("outputs.txt", "w");
    $fwrite(trace, "cycle gate_release cos_req_valid res_valid lane_busy bist_done bist_fail scan_out cos_req_addr res_data\n");
    #1;
    rst_n = 1'b0;
    #(RESET_NS);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    $display("reset_tb: reset released at %0.2f ns, clk cycle %0d", $realtime, cycle);
    $fwrite(trace, "release %0d\n", cycle);
    cfg_harmonic = 5'd1;
    cfg_spacing_nominal = '0;
    cfg_spacing_min = '0;
    cfg_spacing_max = '0;
    cfg_step_min = '0;
    cfg_step_shift_max = '0;
    cfg_lock_threshold = '0;
    cfg_power_shift = '0;
    cfg_thickness_scale = '0;
    repeat (40) @(posedge clk);
    #0.5;
    bist_start = 1'b1;
    @(posedge clk);
    #0.5;
    bist_start = 1'b0;
    while (bist_done !== 1'b1 && cycle < CYCLE_LIMIT - 100) @(posedge clk);
    if (bist_done === 1'b1) begin
      $display("reset_tb: BIST done in clk cycle %0d, bist_fail %b", cycle, bist_fail);
    end
    repeat (100) @(posedge clk);
    $fclose(trace);
    $finish;
  end
`endif

endmodule
