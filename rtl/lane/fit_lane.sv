// Fit lane

module fit_lane #(
  parameter int DATAPATHS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gate_wen,
  input  logic [7:0]  gate_waddr,
  input  logic [31:0] gate_wdata,
  input  logic        gate_commit,
  input  logic [15:0] gate_line,
  input  logic [7:0]  gate_column,
  input  logic        gate_new_line,
  output logic        gate_release,

  output logic        cos_req_valid,
  input  logic        cos_req_ready,
  output logic [7:0]  cos_req_addr,
  input  logic        cos_rsp_valid,
  input  logic [31:0] cos_rsp_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [45:0] res_data,

  input  logic [4:0]  cfg_harmonic,
  input  logic [15:0] cfg_spacing_nominal,
  input  logic [15:0] cfg_spacing_min,
  input  logic [15:0] cfg_spacing_max,
  input  logic [7:0]  cfg_step_min,
  input  logic [2:0]  cfg_step_shift_max,
  input  logic [31:0] cfg_lock_threshold,
  input  logic [4:0]  cfg_power_shift,
  input  logic [31:0] cfg_thickness_scale,

  output logic        lane_busy,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [1:0]  bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Captured configuration
  logic [4:0]  harmonic;
  logic [15:0] spacing_min;
  logic [15:0] spacing_max;
  logic [2:0]  step_shift_max;
  logic [31:0] lock_threshold;
  logic [4:0]  power_shift;
  logic [31:0] thickness_scale;

  // Buffer
  logic        next_full;
  logic        any_full;
  logic [15:0] next_line;
  logic [7:0]  next_column;
  logic        next_new_line;
  logic        read;
  logic [7:0]  read_addr;
  logic        read_last;
  logic [31:0] read_data;

  // BIST
  logic        bist_active;
  logic [1:0]  ram_enable;
  logic [1:0]  ram_read;
  logic [1:0]  ram_write;
  logic [15:0] ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // Tracker and datapaths
  logic                  pixel_start;
  logic [15:0]           center;
  logic [15:0]           half_step;
  logic [2:0]            shift;
  logic [DATAPATHS-1:0]  coef_write;
  logic [2:0]            coef_index;
  logic signed [17:0]    coef_value;
  logic                  coef_done;
  logic                  sample_valid;
  logic                  sample_first;
  logic                  sample_last;
  logic signed [15:0]    sample;
  logic [32*DATAPATHS-1:0] energies;
  logic [DATAPATHS-1:0]  energy_valid;

  // Fit and divide
  logic        fit_done;
  logic        fit_lock;
  logic [15:0] fit_spacing;
  logic [15:0] fit_next_center;
  logic [2:0]  fit_next_shift;
  logic        divide_start;
  logic [15:0] divide_spacing;
  logic        divide_done;
  logic [15:0] divide_thickness;
  logic        divide_saturated;

  // Capture the configuration at each pixel start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      harmonic        <= 5'd0;
      spacing_min     <= 16'd0;
      spacing_max     <= 16'd0;
      step_shift_max  <= 3'd0;
      lock_threshold  <= 32'd0;
      power_shift     <= 5'd0;
      thickness_scale <= 32'd0;
    end else if (pixel_start) begin
      harmonic        <= cfg_harmonic;
      spacing_min     <= cfg_spacing_min;
      spacing_max     <= cfg_spacing_max;
      step_shift_max  <= cfg_step_shift_max;
      lock_threshold  <= cfg_lock_threshold;
      power_shift     <= cfg_power_shift;
      thickness_scale <= cfg_thickness_scale;
    end
  end

  gate_buffer buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_wen      (gate_wen),
    .gate_waddr    (gate_waddr),
    .gate_wdata    (gate_wdata),
    .gate_commit   (gate_commit),
    .gate_line     (gate_line),
    .gate_column   (gate_column),
    .gate_new_line (gate_new_line),
    .gate_release  (gate_release),
    .next_full     (next_full),
    .next_line     (next_line),
    .next_column   (next_column),
    .next_new_line (next_new_line),
    .any_full      (any_full),
    .take          (pixel_start),
    .read          (read),
    .read_addr     (read_addr),
    .read_last     (read_last),
    .read_data     (read_data),
    .bist_enable   (ram_enable),
    .bist_read     (ram_read),
    .bist_write    (ram_write),
    .bist_addr     (ram_addr),
    .bist_wdata    (ram_wdata),
    .bist_rdata    (ram_rdata)
  );

  lane_bist bist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_start  (bist_start),
    .bist_active (bist_active),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .ram_enable  (ram_enable),
    .ram_read    (ram_read),
    .ram_write   (ram_write),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata)
  );

  lane_sequencer sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_wen         (gate_wen),
    .gate_commit      (gate_commit),
    .next_full        (next_full),
    .any_full         (any_full),
    .next_line        (next_line),
    .next_column      (next_column),
    .read             (read),
    .read_addr        (read_addr),
    .read_last        (read_last),
    .read_data        (read_data),
    .bist_start       (bist_start),
    .bist_active      (bist_active),
    .pixel_start      (pixel_start),
    .coef_done        (coef_done),
    .shift            (shift),
    .sample_valid     (sample_valid),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample           (sample),
    .fit_done         (fit_done),
    .fit_lock         (fit_lock),
    .fit_spacing      (fit_spacing),
    .spacing_min      (spacing_min),
    .spacing_max      (spacing_max),
    .divide_start     (divide_start),
    .divide_spacing   (divide_spacing),
    .divide_done      (divide_done),
    .divide_thickness (divide_thickness),
    .divide_saturated (divide_saturated),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .lane_busy        (lane_busy)
  );

  tracker #(
    .DATAPATHS (DATAPATHS)
  ) tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pixel_start         (pixel_start),
    .next_line           (next_line),
    .next_new_line       (next_new_line),
    .cfg_spacing_nominal (cfg_spacing_nominal),
    .cfg_step_min        (cfg_step_min),
    .cfg_step_shift_max  (cfg_step_shift_max),
    .harmonic            (harmonic),
    .spacing_min         (spacing_min),
    .spacing_max         (spacing_max),
    .fit_done            (fit_done),
    .fit_next_center     (fit_next_center),
    .fit_next_shift      (fit_next_shift),
    .center              (center),
    .half_step           (half_step),
    .shift               (shift),
    .cos_req_valid       (cos_req_valid),
    .cos_req_ready       (cos_req_ready),
    .cos_req_addr        (cos_req_addr),
    .cos_rsp_valid       (cos_rsp_valid),
    .cos_rsp_data        (cos_rsp_data),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_value          (coef_value),
    .coef_done           (coef_done)
  );

  // Datapath j evaluates candidate j
  for (genvar j = 0; j < DATAPATHS; j++) begin : g_datapath
    goertzel_datapath datapath (
      .clk          (clk),
      .rst_n        (rst_n),
      .coef_write   (coef_write[j]),
      .coef_index   (coef_index),
      .coef_value   (coef_value),
      .power_shift  (power_shift),
      .sample_valid (sample_valid),
      .sample_first (sample_first),
      .sample_last  (sample_last),
      .sample       (sample),
      .energy       (energies[32*j +: 32]),
      .energy_valid (energy_valid[j])
    );
  end

  // Fit when the energies are ready
  // Every datapath runs in lock step, so the first one's valid starts the fit.
  comb_fit #(
    .DATAPATHS (DATAPATHS)
  ) fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (energy_valid[0]),
    .energies       (energies),
    .center         (center),
    .half_step      (half_step),
    .shift          (shift),
    .shift_max      (step_shift_max),
    .spacing_min    (spacing_min),
    .spacing_max    (spacing_max),
    .lock_threshold (lock_threshold),
    .done           (fit_done),
    .lock           (fit_lock),
    .spacing        (fit_spacing),
    .next_center    (fit_next_center),
    .next_shift     (fit_next_shift),
    .at_limit       ()
  );

  thickness_divider divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divide_start),
    .spacing    (divide_spacing),
    .scale      (thickness_scale),
    .busy       (),
    .done       (divide_done),
    .thickness  (divide_thickness),
    .saturated  (divide_saturated)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
