// APB reset crossing testbench

`timescale 1ns/1ps

module apb_reset_tb;

  localparam real PCLK_NS = 20.0;
  localparam int HELD_BITS = 43;
  localparam int READY_LIMIT = 64;
  localparam int SETTING_BITS = 153;

  localparam logic [11:0] ADDR_LANE_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_GATE_ERRORS = 12'h030;
  localparam logic [11:0] ADDR_THIN_COUNT = 12'h03C;

  // Core period, reset length and sweep, from the script
  parameter real CLK_NS = 7.35;
  parameter real RESET_NS = 100.0;
  parameter int OFFSETS = 64;
  parameter int DRAWS = 16;
  parameter int SEED = 1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_NS / 2) clk = !clk;

  initial begin
    #3.1;
    forever #(PCLK_NS / 2) pclk = !pclk;
  end

  // APB master
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Both reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (1'b0),
    .rst_n_sync (apb_rst_n)
  );

  // APB side
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_down;

  apb_interface u_apb_interface (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_down       (core_down)
  );

  // Delay each path into the core on its own
  // The constraints bound these paths by one core period and give them no
  // hold check, so each bit may arrive anywhere in that period.
  logic [HELD_BITS-1:0] held;
  logic [HELD_BITS-1:0] held_late;
  logic                 request_late;
  real                  bit_delay [HELD_BITS];
  real                  request_delay = 0.0;

  assign held = {request_write, request_address, request_wdata};

  for (genvar index = 0; index < HELD_BITS; index++) begin : path
    always @(held[index])
      held_late[index] <= #(bit_delay[index]) held[index];
  end

  always @(request)
    request_late <= #(request_delay) request;

  // Core side
  logic        frame_applied = 1'b0;
  logic        gate_done = 1'b0;
  logic        gate_malformed = 1'b0;
  logic        thin_counted = 1'b0;
  logic [3:0]  lane_enable;
  logic [4:0]  cfg_harmonic;
  logic [15:0] cfg_spacing_nominal;
  logic [15:0] cfg_spacing_min;
  logic [15:0] cfg_spacing_max;
  logic [7:0]  cfg_step_min;
  logic [2:0]  cfg_step_shift_max;
  logic [31:0] cfg_lock_threshold;
  logic [4:0]  cfg_power_shift;
  logic [31:0] cfg_thickness_scale;
  logic [15:0] thin_limit;
  logic        frame_pending;
  logic        bist_start;
  logic        window_request;
  logic        cosine_request;

  core_registers u_core_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .request             (request_late),
    .request_write       (held_late[42]),
    .request_address     (held_late[41:32]),
    .request_wdata       (held_late[31:0]),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .core_down           (core_down),
    .lane_enable         (lane_enable),
    .cfg_harmonic        (cfg_harmonic),
    .cfg_spacing_nominal (cfg_spacing_nominal),
    .cfg_spacing_min     (cfg_spacing_min),
    .cfg_spacing_max     (cfg_spacing_max),
    .cfg_step_min        (cfg_step_min),
    .cfg_step_shift_max  (cfg_step_shift_max),
    .cfg_lock_threshold  (cfg_lock_threshold),
    .cfg_power_shift     (cfg_power_shift),
    .cfg_thickness_scale (cfg_thickness_scale),
    .thin_limit          (thin_limit),
    .frame_pending       (frame_pending),
    .frame_applied       (frame_applied),
    .bist_start          (bist_start),
    .bist_running        (1'b0),
    .bist_done           (1'b0),
    .bist_fail           (11'd0),
    .gate_done           (gate_done),
    .gate_malformed      (gate_malformed),
    .thin_counted        (thin_counted),
    .window_idle         (1'b1),
    .dealer_idle         (1'b1),
    .fifo_empty          (1'b1),
    .collector_idle      (1'b1),
    .cosine_idle         (1'b1),
    .lane_busy           (4'd0),
    .window_request      (window_request),
    .cosine_request      (cosine_request),
    .table_write         (),
    .table_address       (),
    .table_wdata         (),
    .window_grant        (1'b0),
    .cosine_grant        (1'b0),
    .window_rdata        (16'd0),
    .cosine_rdata        (32'd0)
  );

  // Everything that a register write can change
  logic [SETTING_BITS-1:0] settings;
  assign settings = {lane_enable, cfg_harmonic, cfg_spacing_nominal, cfg_spacing_min, cfg_spacing_max,
                     cfg_step_min, cfg_step_shift_max, cfg_lock_threshold, cfg_power_shift,
                     cfg_thickness_scale, thin_limit};

  // Bench state
  int          trial = -1;
  int          trials = 0;
  int          failures = 0;
  int          whole = 0;
  int          dropped = 0;
  int          copies = 0;
  logic [42:0] expected_copy = '0;
  logic [2:0]  last_state = '0;
  bit          side_effect = 1'b0;

  // Print the first failures and count the rest
  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("apb_reset_tb: FAIL trial %0d at %0.3f ns: %s", trial, $realtime, message);
  endtask

  // Check every copy that the core takes of the held access
  always @(posedge clk) begin
    #0.01;
    if (core_rst_n === 1'b1 && u_core_registers.state == 3'd1 && last_state != 3'd1) begin
      copies++;
      if ({u_core_registers.access_write, u_core_registers.access_address, u_core_registers.access_wdata} !==
          expected_copy)
        fail($sformatf("the core took write %b, word 0x%03h, data 0x%08h for write %b, word 0x%03h, data 0x%08h",
                       u_core_registers.access_write, u_core_registers.access_address,
                       u_core_registers.access_wdata, expected_copy[42], expected_copy[41:32],
                       expected_copy[31:0]));
    end
    last_state = u_core_registers.state;
  end

  // Watch for commands and table accesses, which no access here makes
  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && (bist_start !== 1'b0 || frame_pending !== 1'b0 || window_request !== 1'b0 ||
                                cosine_request !== 1'b0) && !side_effect) begin
      side_effect = 1'b1;
      fail($sformatf("bist_start %b, frame_pending %b, window_request %b, cosine_request %b", bist_start,
                     frame_pending, window_request, cosine_request));
    end
  end

  // Complete one access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waited = 0;
    expected_copy = {write, address[11:2], write ? data : 32'h0};
    @(posedge pclk);
    #2.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge pclk);
    #2.0;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("no apb_pready within %0d pclk cycles, address 0x%03h", READY_LIMIT, address));
        $finish;
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h ended with apb_pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (error !== 1'b0 || rdata !== want)
      fail($sformatf("read of 0x%03h gave 0x%08h with apb_pslverr %b, expected 0x%08h", address, rdata, error,
                     want));
  endtask

  // Write LANE_ENABLE and reset the APB side a set time after the request rises
  task automatic reset_trial(input real offset_ns);
    logic [SETTING_BITS-1:0] previous;

    // Draw the path delays
    for (int index = 0; index < HELD_BITS; index++)
      bit_delay[index] = CLK_NS * $urandom_range(999, 0) / 1000.0;
    request_delay = CLK_NS * $urandom_range(999, 0) / 1000.0;

    // Set LANE_ENABLE apart from the value written
    apb_write(ADDR_LANE_ENABLE, 32'h5);
    repeat (4) @(posedge clk);
    previous = settings;

    // Drive the setup phase and reset behind the rising request
    expected_copy = {1'b1, ADDR_LANE_ENABLE[11:2], 32'hF};
    @(posedge pclk);
    #2.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_LANE_ENABLE;
    apb_pwdata = 32'hF;
    @(posedge request);
    if (offset_ns > 2.0) begin
      #2.0;
      apb_penable = 1'b1;
      #(offset_ns - 2.0);
    end else begin
      #(offset_ns);
    end

    // Abandon the access as a master in the same reset does
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    #(RESET_NS);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    repeat (4) @(posedge clk);

    // Judge the effect
    if (settings === previous) begin
      dropped++;
    end else if (settings === {4'hF, previous[SETTING_BITS-5:0]}) begin
      whole++;
    end else begin
      fail($sformatf("LANE_ENABLE 0x%h after the write of 0xF (was 0x5), other settings %s", lane_enable,
                     settings[SETTING_BITS-5:0] === previous[SETTING_BITS-5:0] ? "unchanged" : "changed"));
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(2000.0 * OFFSETS * DRAWS + 100000.0);
    fail("watchdog expired");
    $finish;
  end

  initial begin
    real offset_ns;
    int seed_state;
    seed_state = SEED;
    void'($urandom(seed_state));
    $display("apb_reset_tb: clk %0.3f ns, pclk %0.1f ns, %0d offsets, %0d draws of the path delays", CLK_NS, PCLK_NS,
             OFFSETS, DRAWS);

    // Reset both sides
    #(RESET_NS * 2);
    rst_n = 1'b1;
    #3.3;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    // Load the settings and both counts with values of their own
    apb_write(12'h010, 32'h15);
    apb_write(12'h014, 32'h1234);
    apb_write(12'h018, 32'h0F00);
    apb_write(12'h01C, 32'h8765);
    apb_write(12'h020, 32'h0523);
    apb_write(12'h024, 32'hA5A5_5A5A);
    apb_write(12'h028, 32'h0B);
    apb_write(12'h02C, 32'h1357_9BDF);
    apb_write(12'h038, 32'h4321);
    repeat (3) begin
      @(posedge clk);
      gate_done <= 1'b1;
      gate_malformed <= 1'b1;
      thin_counted <= 1'b1;
      @(posedge clk);
      gate_done <= 1'b0;
      gate_malformed <= 1'b0;
      thin_counted <= 1'b0;
    end

    // Sweep the reset over four core periods from the rising request
    for (int step = 0; step < OFFSETS; step++) begin
      offset_ns = 4.0 * CLK_NS * step / OFFSETS;
      for (int draw = 0; draw < DRAWS; draw++) begin
        trial++;
        trials++;
        reset_trial(offset_ns);
      end
      if (step % 16 == 15)
        $display("apb_reset_tb: reset up to %0.3f ns after the request: %0d whole, %0d dropped, %0d failed",
                 offset_ns, whole, dropped, failures);
    end

    // Read both counts, which a command would have cleared
    trial = -1;
    apb_read(ADDR_GATE_ERRORS, 32'd3);
    apb_read(ADDR_THIN_COUNT, 32'd3);
    $display("apb_reset_tb: %0d trials, %0d whole, %0d dropped, %0d copies, %0d failures", trials, whole, dropped,
             copies, failures);
    $finish;
  end

endmodule
