// Karlo-TFM top level

module karlo_tfm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        wave_valid,
  output logic        wave_ready,
  input  logic [31:0] wave_data,
  input  logic [15:0] wave_line,
  input  logic [7:0]  wave_column,
  input  logic        wave_last,
  output logic        thk_valid,
  input  logic        thk_ready,
  output logic [63:0] thk_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Clocks and resets
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        core_run;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_clk;

  // APB handshake
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_down;

  // Configuration and commands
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
  logic        frame_pending;
  logic        frame_applied;
  logic        bist_start;
  logic        start_hold;
  logic [15:0] thin_limit;
  logic        thin_counted;

  // Table access
  logic        window_request;
  logic        cosine_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_wdata;
  logic        window_grant;
  logic        cosine_grant;
  logic [15:0] window_rdata;

  // Input and dealing
  logic        start_request;
  logic [15:0] start_line;
  logic [7:0]  start_column;
  logic        start_ready;
  logic        start_taken;
  logic        word_write;
  logic [7:0]  word_address;
  logic [31:0] word_data;
  logic        gate_done;
  logic        gate_malformed;
  logic        gate_idle;
  logic        frame_boundary;
  logic        dealer_idle;
  logic [3:0]  lane_open;

  // Result order
  logic        fifo_push;
  logic [3:0]  fifo_entry;
  logic        fifo_pop;
  logic [3:0]  fifo_head;
  logic        fifo_empty;
  logic        fifo_full;
  logic        collector_idle;
  logic        cosine_idle;

  // Lane buses
  logic [3:0]   gate_wen;
  logic [7:0]   gate_waddr;
  logic [31:0]  gate_wdata;
  logic [3:0]   gate_commit;
  logic [15:0]  gate_line;
  logic [7:0]   gate_column;
  logic         gate_new_line;
  logic [3:0]   gate_release;
  logic [3:0]   cos_req_valid;
  logic [3:0]   cos_req_ready;
  logic [31:0]  cos_req_addr;
  logic [3:0]   cos_rsp_valid;
  logic [31:0]  cos_rsp_data;
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [183:0] res_data;
  logic [3:0]   lane_busy;

  // Memory BIST
  logic        bist_active;
  logic        input_blocked;
  logic        bist_done;
  logic [10:0] bist_fail;
  logic        lane_bist_start;
  logic [3:0]  lane_bist_done;
  logic [7:0]  lane_bist_fail;
  logic        window_bist_enable;
  logic        window_bist_read;
  logic        window_bist_write;
  logic [7:0]  window_bist_address;
  logic [15:0] window_bist_wdata;
  logic        cosine_bist_enable;
  logic        cosine_bist_read;
  logic        cosine_bist_write;
  logic [7:0]  cosine_bist_address;
  logic [31:0] cosine_bist_wdata;
  logic        previous_bist_enable;
  logic        previous_bist_read;
  logic        previous_bist_write;
  logic [7:0]  previous_bist_address;
  logic [63:0] previous_bist_wdata;
  logic [63:0] previous_rdata;

  clock_reset u_clock_reset (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .lane_busy   (lane_busy),
    .lane_open   (lane_open),
    .bist_active (bist_active),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .core_run    (core_run),
    .lane_rst_n  (lane_rst_n),
    .lane_clk    (lane_clk)
  );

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
    .core_down      (core_down)
  );

  core_registers u_core_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .core_down          (core_down),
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
    .start_hold          (start_hold),
    .bist_running        (bist_active),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .gate_done           (gate_done),
    .gate_malformed      (gate_malformed),
    .thin_counted        (thin_counted),
    .window_idle         (gate_idle),
    .dealer_idle         (dealer_idle),
    .fifo_empty          (fifo_empty),
    .collector_idle      (collector_idle),
    .cosine_idle         (cosine_idle),
    .lane_busy           (lane_busy),
    .window_request      (window_request),
    .cosine_request      (cosine_request),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_wdata         (table_wdata),
    .window_grant        (window_grant),
    .cosine_grant        (cosine_grant),
    .window_rdata        (window_rdata),
    .cosine_rdata        (cos_rsp_data)
  );

  // Block the input from the BIST start on
  // The BIST's active flag follows its start by one edge, and the start is
  // decided on an idle window, so both together keep every first beat out.
  assign input_blocked = bist_active || bist_start;

  window_unit u_window_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (core_run),
    .blocked        (input_blocked),
    .frame_pending  (frame_pending),
    .wave_valid     (wave_valid),
    .wave_ready     (wave_ready),
    .wave_data      (wave_data),
    .wave_line      (wave_line),
    .wave_column    (wave_column),
    .wave_last      (wave_last),
    .start_request  (start_request),
    .start_line     (start_line),
    .start_column   (start_column),
    .start_ready    (start_ready),
    .start_taken    (start_taken),
    .word_write     (word_write),
    .word_address   (word_address),
    .word_data      (word_data),
    .gate_done      (gate_done),
    .gate_malformed (gate_malformed),
    .gate_idle      (gate_idle),
    .frame_boundary (frame_boundary),
    .table_request  (window_request),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_wdata    (table_wdata[15:0]),
    .table_grant    (window_grant),
    .table_rdata    (window_rdata),
    .bist_enable    (window_bist_enable),
    .bist_read      (window_bist_read),
    .bist_write     (window_bist_write),
    .bist_address   (window_bist_address),
    .bist_wdata     (window_bist_wdata)
  );

  dealer u_dealer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .blocked        (input_blocked),
    .start_hold     (start_hold),
    .lane_enable    (lane_enable),
    .start_request  (start_request),
    .start_line     (start_line),
    .start_column   (start_column),
    .start_ready    (start_ready),
    .start_taken    (start_taken),
    .word_write     (word_write),
    .word_address   (word_address),
    .word_data      (word_data),
    .gate_done      (gate_done),
    .gate_malformed (gate_malformed),
    .frame_pending  (frame_pending),
    .frame_boundary (frame_boundary),
    .frame_applied  (frame_applied),
    .fifo_push      (fifo_push),
    .fifo_entry     (fifo_entry),
    .fifo_full      (fifo_full),
    .gate_wen       (gate_wen),
    .gate_waddr     (gate_waddr),
    .gate_wdata     (gate_wdata),
    .gate_commit    (gate_commit),
    .gate_line      (gate_line),
    .gate_column    (gate_column),
    .gate_new_line  (gate_new_line),
    .gate_release   (gate_release),
    .lane_open      (lane_open),
    .idle           (dealer_idle)
  );

  order_fifo u_order_fifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (fifo_push),
    .push_entry (fifo_entry),
    .pop        (fifo_pop),
    .head       (fifo_head),
    .empty      (fifo_empty),
    .full       (fifo_full)
  );

  result_collector u_result_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fifo_empty   (fifo_empty),
    .fifo_head    (fifo_head),
    .fifo_pop     (fifo_pop),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_ready    (res_ready),
    .thk_valid    (thk_valid),
    .thk_ready    (thk_ready),
    .thk_data     (thk_data),
    .thin_limit   (thin_limit),
    .thin_counted (thin_counted),
    .idle         (collector_idle),
    .bist_enable  (previous_bist_enable),
    .bist_read    (previous_bist_read),
    .bist_write   (previous_bist_write),
    .bist_address (previous_bist_address),
    .bist_wdata   (previous_bist_wdata),
    .memory_rdata (previous_rdata)
  );

  cosine_server u_cosine_server (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cos_req_valid (cos_req_valid),
    .cos_req_addr  (cos_req_addr),
    .cos_req_ready (cos_req_ready),
    .cos_rsp_valid (cos_rsp_valid),
    .cos_rsp_data  (cos_rsp_data),
    .table_request (cosine_request),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_grant   (cosine_grant),
    .idle          (cosine_idle),
    .bist_enable   (cosine_bist_enable),
    .bist_read     (cosine_bist_read),
    .bist_write    (cosine_bist_write),
    .bist_address  (cosine_bist_address),
    .bist_wdata    (cosine_bist_wdata)
  );

  top_bist u_top_bist (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .start                 (bist_start),
    .active                (bist_active),
    .done                  (bist_done),
    .fail                  (bist_fail),
    .window_bist_enable    (window_bist_enable),
    .window_bist_read      (window_bist_read),
    .window_bist_write     (window_bist_write),
    .window_bist_address   (window_bist_address),
    .window_bist_wdata     (window_bist_wdata),
    .window_rdata          (window_rdata),
    .cosine_bist_enable    (cosine_bist_enable),
    .cosine_bist_read      (cosine_bist_read),
    .cosine_bist_write     (cosine_bist_write),
    .cosine_bist_address   (cosine_bist_address),
    .cosine_bist_wdata     (cosine_bist_wdata),
    .cosine_rdata          (cos_rsp_data),
    .previous_bist_enable  (previous_bist_enable),
    .previous_bist_read    (previous_bist_read),
    .previous_bist_write   (previous_bist_write),
    .previous_bist_address (previous_bist_address),
    .previous_bist_wdata   (previous_bist_wdata),
    .previous_rdata        (previous_rdata),
    .lane_bist_start       (lane_bist_start),
    .lane_bist_done        (lane_bist_done),
    .lane_bist_fail        (lane_bist_fail)
  );

  // Lanes
  // Each lane drives its own two scan chains. Chains 8 to 11 of the top are
  // stitched by the flow, so their outputs are tied low here.
  fit_lane u_lane0 (
    .clk                 (lane_clk[0]),
    .rst_n               (lane_rst_n[0]),
    .gate_wen            (gate_wen[0]),
    .gate_waddr          (gate_waddr),
    .gate_wdata          (gate_wdata),
    .gate_commit         (gate_commit[0]),
    .gate_line           (gate_line),
    .gate_column         (gate_column),
    .gate_new_line       (gate_new_line),
    .gate_release        (gate_release[0]),
    .cos_req_valid       (cos_req_valid[0]),
    .cos_req_ready       (cos_req_ready[0]),
    .cos_req_addr        (cos_req_addr[7:0]),
    .cos_rsp_valid       (cos_rsp_valid[0]),
    .cos_rsp_data        (cos_rsp_data),
    .res_valid           (res_valid[0]),
    .res_ready           (res_ready[0]),
    .res_data            (res_data[45:0]),
    .cfg_harmonic        (cfg_harmonic),
    .cfg_spacing_nominal (cfg_spacing_nominal),
    .cfg_spacing_min     (cfg_spacing_min),
    .cfg_spacing_max     (cfg_spacing_max),
    .cfg_step_min        (cfg_step_min),
    .cfg_step_shift_max  (cfg_step_shift_max),
    .cfg_lock_threshold  (cfg_lock_threshold),
    .cfg_power_shift     (cfg_power_shift),
    .cfg_thickness_scale (cfg_thickness_scale),
    .lane_busy           (lane_busy[0]),
    .bist_start          (lane_bist_start),
    .bist_done           (lane_bist_done[0]),
    .bist_fail           (lane_bist_fail[1:0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0])
  );

  fit_lane u_lane1 (
    .clk                 (lane_clk[1]),
    .rst_n               (lane_rst_n[1]),
    .gate_wen            (gate_wen[1]),
    .gate_waddr          (gate_waddr),
    .gate_wdata          (gate_wdata),
    .gate_commit         (gate_commit[1]),
    .gate_line           (gate_line),
    .gate_column         (gate_column),
    .gate_new_line       (gate_new_line),
    .gate_release        (gate_release[1]),
    .cos_req_valid       (cos_req_valid[1]),
    .cos_req_ready       (cos_req_ready[1]),
    .cos_req_addr        (cos_req_addr[15:8]),
    .cos_rsp_valid       (cos_rsp_valid[1]),
    .cos_rsp_data        (cos_rsp_data),
    .res_valid           (res_valid[1]),
    .res_ready           (res_ready[1]),
    .res_data            (res_data[91:46]),
    .cfg_harmonic        (cfg_harmonic),
    .cfg_spacing_nominal (cfg_spacing_nominal),
    .cfg_spacing_min     (cfg_spacing_min),
    .cfg_spacing_max     (cfg_spacing_max),
    .cfg_step_min        (cfg_step_min),
    .cfg_step_shift_max  (cfg_step_shift_max),
    .cfg_lock_threshold  (cfg_lock_threshold),
    .cfg_power_shift     (cfg_power_shift),
    .cfg_thickness_scale (cfg_thickness_scale),
    .lane_busy           (lane_busy[1]),
    .bist_start          (lane_bist_start),
    .bist_done           (lane_bist_done[1]),
    .bist_fail           (lane_bist_fail[3:2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2])
  );

  fit_lane u_lane2 (
    .clk                 (lane_clk[2]),
    .rst_n               (lane_rst_n[2]),
    .gate_wen            (gate_wen[2]),
    .gate_waddr          (gate_waddr),
    .gate_wdata          (gate_wdata),
    .gate_commit         (gate_commit[2]),
    .gate_line           (gate_line),
    .gate_column         (gate_column),
    .gate_new_line       (gate_new_line),
    .gate_release        (gate_release[2]),
    .cos_req_valid       (cos_req_valid[2]),
    .cos_req_ready       (cos_req_ready[2]),
    .cos_req_addr        (cos_req_addr[23:16]),
    .cos_rsp_valid       (cos_rsp_valid[2]),
    .cos_rsp_data        (cos_rsp_data),
    .res_valid           (res_valid[2]),
    .res_ready           (res_ready[2]),
    .res_data            (res_data[137:92]),
    .cfg_harmonic        (cfg_harmonic),
    .cfg_spacing_nominal (cfg_spacing_nominal),
    .cfg_spacing_min     (cfg_spacing_min),
    .cfg_spacing_max     (cfg_spacing_max),
    .cfg_step_min        (cfg_step_min),
    .cfg_step_shift_max  (cfg_step_shift_max),
    .cfg_lock_threshold  (cfg_lock_threshold),
    .cfg_power_shift     (cfg_power_shift),
    .cfg_thickness_scale (cfg_thickness_scale),
    .lane_busy           (lane_busy[2]),
    .bist_start          (lane_bist_start),
    .bist_done           (lane_bist_done[2]),
    .bist_fail           (lane_bist_fail[5:4]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4])
  );

  fit_lane u_lane3 (
    .clk                 (lane_clk[3]),
    .rst_n               (lane_rst_n[3]),
    .gate_wen            (gate_wen[3]),
    .gate_waddr          (gate_waddr),
    .gate_wdata          (gate_wdata),
    .gate_commit         (gate_commit[3]),
    .gate_line           (gate_line),
    .gate_column         (gate_column),
    .gate_new_line       (gate_new_line),
    .gate_release        (gate_release[3]),
    .cos_req_valid       (cos_req_valid[3]),
    .cos_req_ready       (cos_req_ready[3]),
    .cos_req_addr        (cos_req_addr[31:24]),
    .cos_rsp_valid       (cos_rsp_valid[3]),
    .cos_rsp_data        (cos_rsp_data),
    .res_valid           (res_valid[3]),
    .res_ready           (res_ready[3]),
    .res_data            (res_data[183:138]),
    .cfg_harmonic        (cfg_harmonic),
    .cfg_spacing_nominal (cfg_spacing_nominal),
    .cfg_spacing_min     (cfg_spacing_min),
    .cfg_spacing_max     (cfg_spacing_max),
    .cfg_step_min        (cfg_step_min),
    .cfg_step_shift_max  (cfg_step_shift_max),
    .cfg_lock_threshold  (cfg_lock_threshold),
    .cfg_power_shift     (cfg_power_shift),
    .cfg_thickness_scale (cfg_thickness_scale),
    .lane_busy           (lane_busy[3]),
    .bist_start          (lane_bist_start),
    .bist_done           (lane_bist_done[3]),
    .bist_fail           (lane_bist_fail[7:6]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6])
  );

  assign scan_out[11:8] = 4'd0;

endmodule
