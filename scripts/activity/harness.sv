// Activity harness

module activity_harness;
  timeunit 1ns;
  timeprecision 1ps;

  karlo_tfm_tb bench ();

  // Port transfers at each core clock edge
  longint unsigned beats = 0;
  longint unsigned results = 0;
  longint unsigned apb_cycles = 0;
  real first_beat_ns = -1.0;
  real last_beat_ns = -1.0;
  real first_result_ns = -1.0;
  real last_result_ns = -1.0;
  real quiet_since_ns = 0.0;
  real quiet_from_ns = 0.0;
  real quiet_to_ns = 0.0;
  bit reset_seen = 1'b0;

  always @(posedge bench.clk) begin
    automatic bit beat = bench.wave_valid === 1'b1 && bench.wave_ready === 1'b1;
    automatic bit result = bench.thk_valid === 1'b1 && bench.thk_ready === 1'b1;
    automatic bit apb = bench.apb_psel === 1'b1;

    if (beat) begin
      beats++;
      if (first_beat_ns < 0.0)
        first_beat_ns = $realtime;
      last_beat_ns = $realtime;
    end
    if (result) begin
      results++;
      if (first_result_ns < 0.0)
        first_result_ns = $realtime;
      last_result_ns = $realtime;
    end
    if (apb)
      apb_cycles++;

    // Track the longest stretch without a transfer after the first reset
    if (bench.rst_n === 1'b0)
      reset_seen = 1'b1;
    if (!reset_seen || bench.rst_n !== 1'b1 || beat || result || apb) begin
      quiet_since_ns = $realtime;
    end else if ($realtime - quiet_since_ns > quiet_to_ns - quiet_from_ns) begin
      quiet_from_ns = quiet_since_ns;
      quiet_to_ns = $realtime;
    end
  end

  final begin
    $display("ACTIVITY ports beats %0d results %0d apb_cycles %0d", beats, results, apb_cycles);
    $display("ACTIVITY beats_ns %0.3f %0.3f", first_beat_ns, last_beat_ns);
    $display("ACTIVITY results_ns %0.3f %0.3f", first_result_ns, last_result_ns);
    $display("ACTIVITY quiet_ns %0.3f %0.3f", quiet_from_ns, quiet_to_ns);
    $display("ACTIVITY end_ns %0.3f cycles %0d", $realtime, bench.cycle);
  end

  // Trace the window and stop at its end
  // The SAIF writer counts from time zero whenever the file is opened, so the
  // reader of the file moves its origin to the window start.
  string saif_path;
  real trace_from_ns = 0.0;
  real trace_to_ns = 0.0;

  initial begin
    if ($value$plusargs("saif=%s", saif_path)) begin
      void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
      void'($value$plusargs("trace_to_ns=%f", trace_to_ns));
      #(trace_from_ns);
      $dumpfile(saif_path);
      $dumpvars(0, bench.dut);
      $display("ACTIVITY trace_from_ns %0.3f", $realtime);
      #(trace_to_ns - trace_from_ns);
      $display("ACTIVITY trace_to_ns %0.3f", $realtime);
      $finish;
    end
  end

endmodule
