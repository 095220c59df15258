// Core registers

module core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_down,
  output logic [3:0]  lane_enable,
  output logic [4:0]  cfg_harmonic,
  output logic [15:0] cfg_spacing_nominal,
  output logic [15:0] cfg_spacing_min,
  output logic [15:0] cfg_spacing_max,
  output logic [7:0]  cfg_step_min,
  output logic [2:0]  cfg_step_shift_max,
  output logic [31:0] cfg_lock_threshold,
  output logic [4:0]  cfg_power_shift,
  output logic [31:0] cfg_thickness_scale,
  output logic [15:0] thin_limit,
  output logic        frame_pending,
  input  logic        frame_applied,
  output logic        bist_start,
  output logic        start_hold,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,
  input  logic        gate_done,
  input  logic        gate_malformed,
  input  logic        thin_counted,
  input  logic        window_idle,
  input  logic        dealer_idle,
  input  logic        fifo_empty,
  input  logic        collector_idle,
  input  logic        cosine_idle,
  input  logic [3:0]  lane_busy,
  output logic        window_request,
  output logic        cosine_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_wdata,
  input  logic        window_grant,
  input  logic        cosine_grant,
  input  logic [15:0] window_rdata,
  input  logic [31:0] cosine_rdata
);

  localparam logic [3:0] COMMAND         = 4'd1;
  localparam logic [3:0] STATUS          = 4'd2;
  localparam logic [3:0] LANE_ENABLE     = 4'd3;
  localparam logic [3:0] HARMONIC        = 4'd4;
  localparam logic [3:0] SPACING_NOMINAL = 4'd5;
  localparam logic [3:0] SPACING_MIN     = 4'd6;
  localparam logic [3:0] SPACING_MAX     = 4'd7;
  localparam logic [3:0] STEP            = 4'd8;
  localparam logic [3:0] LOCK_THRESHOLD  = 4'd9;
  localparam logic [3:0] POWER_SHIFT     = 4'd10;
  localparam logic [3:0] THICKNESS_SCALE = 4'd11;
  localparam logic [3:0] GATE_ERRORS     = 4'd12;
  localparam logic [3:0] BIST_FAIL       = 4'd13;
  localparam logic [3:0] THIN_LIMIT      = 4'd14;
  localparam logic [3:0] THIN_COUNT      = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    TABLE,
    READ_WAIT,
    READ_DATA,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [15:0] gate_errors;
  logic [15:0] thin_count;
  logic        table_is_cosine;

  logic        is_table;
  logic        is_window;
  logic [3:0]  register_index;
  logic        register_write;
  logic        command_frame;
  logic        command_bist;
  logic        command_clear;
  logic        thin_clear;
  logic        table_grant;
  logic        bist_passed;
  logic [31:0] status_word;
  logic [31:0] register_rdata;
  logic        engine_idle;

  // Tell the APB side that the core is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b1;
    end else if (core_down) begin
      core_down <= 1'b0;
    end
  end

  // Synchronize the APB request
  bit_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Take the request while the APB side holds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= 10'd0;
      access_wdata   <= 32'd0;
    end else if (state == IDLE && request_sync) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  // Decode the access
  assign is_table       = access_address[9:8] == 2'd1 || access_address[9:8] == 2'd2;
  assign is_window      = access_address[9:8] == 2'd1;
  assign register_index = access_address[3:0];
  assign register_write = state == ACCESS && !is_table && access_write;
  assign command_frame  = register_write && register_index == COMMAND && access_wdata[0];
  assign command_bist   = register_write && register_index == COMMAND && access_wdata[1];
  assign command_clear  = register_write && register_index == COMMAND && access_wdata[2];
  assign thin_clear     = register_write && register_index == COMMAND && access_wdata[3];
  assign table_grant    = table_is_cosine ? cosine_grant : window_grant;

  // Step the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (is_table && !bist_running) begin
            state <= TABLE;
          end else begin
            state <= ANSWER;
          end
        end
        TABLE: begin
          if (table_grant && access_write) begin
            state <= ANSWER;
          end else if (table_grant) begin
            state <= READ_WAIT;
          end else if (!request_sync) begin
            state <= IDLE;
          end
        end
        READ_WAIT: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          state <= ANSWER;
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request the table
  // The table unit grants in a later cycle and performs the access in the
  // cycle that its grant is high, reading the held address and data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request  <= 1'b0;
      cosine_request  <= 1'b0;
      table_is_cosine <= 1'b0;
    end else if (state == ACCESS) begin
      window_request  <= is_table && !bist_running && is_window;
      cosine_request  <= is_table && !bist_running && !is_window;
      table_is_cosine <= !is_window;
    end else if (state == TABLE && (table_grant || !request_sync)) begin
      window_request <= 1'b0;
      cosine_request <= 1'b0;
    end
  end

  assign table_write   = access_write;
  assign table_address = access_address[7:0];
  assign table_wdata   = access_wdata;

  // Write the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 4'hF;
    end else if (register_write && register_index == LANE_ENABLE) begin
      lane_enable <= access_wdata[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_harmonic <= 5'd1;
    end else if (register_write && register_index == HARMONIC) begin
      cfg_harmonic <= access_wdata[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_spacing_nominal <= 16'd0;
    end else if (register_write && register_index == SPACING_NOMINAL) begin
      cfg_spacing_nominal <= access_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_spacing_min <= 16'd0;
    end else if (register_write && register_index == SPACING_MIN) begin
      cfg_spacing_min <= access_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_spacing_max <= 16'd0;
    end else if (register_write && register_index == SPACING_MAX) begin
      cfg_spacing_max <= access_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step_min       <= 8'd0;
      cfg_step_shift_max <= 3'd0;
    end else if (register_write && register_index == STEP) begin
      cfg_step_min       <= access_wdata[7:0];
      cfg_step_shift_max <= access_wdata[10:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lock_threshold <= 32'd0;
    end else if (register_write && register_index == LOCK_THRESHOLD) begin
      cfg_lock_threshold <= access_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_power_shift <= 5'd0;
    end else if (register_write && register_index == POWER_SHIFT) begin
      cfg_power_shift <= access_wdata[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_thickness_scale <= 32'd0;
    end else if (register_write && register_index == THICKNESS_SCALE) begin
      cfg_thickness_scale <= access_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thin_limit <= 16'd0;
    end else if (register_write && register_index == THIN_LIMIT) begin
      thin_limit <= access_wdata[15:0];
    end
  end

  // Hold a frame start until the input reaches a gate boundary
  // A new command wins over the clear, so a frame start written while the
  // previous one is applied is not lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
    end else if (command_frame) begin
      frame_pending <= 1'b1;
    end else if (frame_applied) begin
      frame_pending <= 1'b0;
    end
  end

  // Count malformed gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_errors <= 16'd0;
    end else if (command_clear) begin
      gate_errors <= 16'd0;
    end else if (gate_done && gate_malformed && gate_errors != 16'hFFFF) begin
      gate_errors <= gate_errors + 16'd1;
    end
  end

  // Count thin walls
  // Each counted result adds one below 0xFFFF and nothing at it, so the
  // clock gate's enable is only the counted result or the clear. With the
  // saturation in the enable, synthesis took it from the incrementer's
  // carry chain, and the gate's enable missed setup by 1.4 ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thin_count <= 16'd0;
    end else if (thin_clear) begin
      thin_count <= 16'd0;
    end else if (thin_counted) begin
      thin_count <= thin_count + {15'd0, thin_count != 16'hFFFF};
    end
  end

  // Start the BIST only on an idle engine
  // engine_idle is a cycle old, so the window and a frame start applied at
  // the last edge are checked again. start_hold keeps wave_ready low for
  // the next edge, and bist_start blocks the input from then on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else if (bist_start || command_bist) begin
      bist_start <= command_bist && engine_idle && window_idle && !frame_applied;
    end
  end

  // Hold back dealing while lane enables or a BIST start are written
  assign start_hold = command_bist || (register_write && register_index == LANE_ENABLE);

  // Collect the idle state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_idle <= 1'b1;
    end else begin
      engine_idle <= window_idle && dealer_idle && fifo_empty && collector_idle && cosine_idle && lane_busy == 4'd0 && !bist_running;
    end
  end

  // Select the read data
  assign bist_passed = bist_done && bist_fail == 11'd0;
  assign status_word = {23'd0, frame_pending, lane_busy, bist_passed, bist_done, bist_running, engine_idle};

  always_comb begin
    case (register_index)
      STATUS:          register_rdata = status_word;
      LANE_ENABLE:     register_rdata = {28'd0, lane_enable};
      HARMONIC:        register_rdata = {27'd0, cfg_harmonic};
      SPACING_NOMINAL: register_rdata = {16'd0, cfg_spacing_nominal};
      SPACING_MIN:     register_rdata = {16'd0, cfg_spacing_min};
      SPACING_MAX:     register_rdata = {16'd0, cfg_spacing_max};
      STEP:            register_rdata = {21'd0, cfg_step_shift_max, cfg_step_min};
      LOCK_THRESHOLD:  register_rdata = cfg_lock_threshold;
      POWER_SHIFT:     register_rdata = {27'd0, cfg_power_shift};
      THICKNESS_SCALE: register_rdata = cfg_thickness_scale;
      GATE_ERRORS:     register_rdata = {16'd0, gate_errors};
      BIST_FAIL:       register_rdata = {21'd0, bist_fail};
      THIN_LIMIT:      register_rdata = {16'd0, thin_limit};
      THIN_COUNT:      register_rdata = {16'd0, thin_count};
      default:         register_rdata = 32'd0;
    endcase
  end

  // Answer the APB side
  // The answer has no reset. An acknowledge that is already in the APB side's
  // synchronizer at a core reset still completes the access, and the answer
  // it takes must be the one it was given, not a cleared one.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      response_rdata <= is_table || access_write ? 32'd0 : register_rdata;
      response_error <= is_table && bist_running;
    end else if (state == READ_DATA) begin
      response_rdata <= table_is_cosine ? cosine_rdata : {16'd0, window_rdata};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (acknowledge != (state == ANSWER)) begin
      acknowledge <= state == ANSWER;
    end
  end

endmodule
