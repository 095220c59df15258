// Scan shift testbench

`timescale 1ns/1ps

module shift_tb;

  // Chain count, cycle count and level, written by the script
  `include "shift_setup.svh"

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   stimulus [CYCLES];
  integer              trace;

  // Hold shift mode with every reset released
`ifdef TOP_LEVEL
  karlo_tfm dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  fit_lane dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Shift at 25 MHz
  // Sample scan_out and change scan_in in the low phase, 10 ns before the
  // rising edge, so that sample k holds the chain's output after k edges.
  initial begin
    $readmemb("stimulus.mem", stimulus);
    trace = $fopen("response.txt", "w");
    #20;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #10;
      $fwrite(trace, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      #10 clk = 1'b1;
      #20 clk = 1'b0;
      if (cycle % 1000 == 999) begin
        $display("shift: %0d of %0d clocks", cycle + 1, CYCLES);
      end
    end
    $fclose(trace);
    $display("shift: done after %0d clocks", CYCLES);
    $finish;
  end

endmodule
