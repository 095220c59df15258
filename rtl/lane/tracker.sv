// Spacing tracker and coefficient loader

module tracker #(
  parameter int DATAPATHS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pixel_start,
  input  logic [15:0]           next_line,
  input  logic                  next_new_line,
  input  logic [15:0]           cfg_spacing_nominal,
  input  logic [7:0]            cfg_step_min,
  input  logic [2:0]            cfg_step_shift_max,
  input  logic [4:0]            harmonic,
  input  logic [15:0]           spacing_min,
  input  logic [15:0]           spacing_max,

  input  logic                  fit_done,
  input  logic [15:0]           fit_next_center,
  input  logic [2:0]            fit_next_shift,

  output logic [15:0]           center,
  output logic [15:0]           half_step,
  output logic [2:0]            shift,

  output logic                  cos_req_valid,
  input  logic                  cos_req_ready,
  output logic [7:0]            cos_req_addr,
  input  logic                  cos_rsp_valid,
  input  logic [31:0]           cos_rsp_data,

  output logic [DATAPATHS-1:0]  coef_write,
  output logic [2:0]            coef_index,
  output logic signed [17:0]    coef_value,
  output logic                  coef_done
);

  localparam int BINS = 8 * DATAPATHS;

  // Contexts
  logic        context_valid [4];
  logic [15:0] context_line [4];
  logic [15:0] context_center [4];
  logic [2:0]  context_shift [4];
  logic [1:0]  context_age [4];
  logic [1:0]  current;

  // Context choice
  logic [3:0]  hit;
  logic [3:0]  invalid;
  logic [3:0]  oldest;
  logic [1:0]  choice;
  logic [1:0]  chosen;
  logic        resume;
  logic        chosen_resume;
  logic [2:0]  resume_shift;
  logic        resume_narrower;
  logic [15:0] resume_step;
  logic [15:0] widest_step;
  logic [2:0]  start_shift;
  logic [15:0] start_step;

  // Candidate preparation
  logic        limits_stage;
  logic        clamp_stage;
  logic        product_stage;
  logic [17:0] offset_full;
  logic [15:0] offset;
  logic signed [19:0] low;
  logic signed [19:0] high;
  logic [15:0] high_twice;
  logic signed [19:0] center_wide;
  logic [15:0] first_spacing;
  logic [17:0] product_step;
  logic [17:0] multiplier_product;
  logic        above;
  logic        below;
  logic        inverted;
  logic [15:0] unclamped_first;

  // Cosine requests and responses
  logic [5:0]  request_count;
  logic [5:0]  response_count;
  logic        response_open;
  logic        request_taken;
  logic        response_taken;
  logic [17:0] request_product;
  logic [17:0] response_product;

  // Interpolation pipeline
  logic        word_valid;
  logic [31:0] word;
  logic        word_negate;
  logic [5:0]  word_fraction;
  logic [5:0]  word_target;
  logic        term_valid;
  logic signed [15:0] term_cosine;
  logic signed [15:0] term_slope;
  logic        term_negate;
  logic [5:0]  term_target;
  logic signed [21:0] slope_product;
  logic [16:0] sum_a;
  logic [16:0] sum_b;
  logic [16:0] sum;

  // Find the context of the next gate
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit[i]     = context_valid[i] && context_line[i] == next_line;
      invalid[i] = !context_valid[i];
      oldest[i]  = context_age[i] == 2'd3;
    end
  end

  // Take the lowest hit, else the lowest invalid context, else the oldest
  always_comb begin
    choice = 2'd0;
    if (hit != 4'd0) begin
      for (int i = 3; i >= 0; i--) begin
        if (hit[i]) begin
          choice = 2'(i);
        end
      end
    end else if (invalid != 4'd0) begin
      for (int i = 3; i >= 0; i--) begin
        if (invalid[i]) begin
          choice = 2'(i);
        end
      end
    end else begin
      for (int i = 3; i >= 0; i--) begin
        if (oldest[i]) begin
          choice = 2'(i);
        end
      end
    end
  end

  assign resume = hit != 4'd0 && !next_new_line;

  // Register the choice
  // Contexts change only at a pixel start, and the tags arrive one cycle
  // before the buffer is marked full, so this register has settled by the
  // time a start uses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen        <= 2'd0;
      chosen_resume <= 1'b0;
    end else begin
      chosen        <= choice;
      chosen_resume <= resume;
    end
  end

  // Update contexts at the start and the end of a pixel
  for (genvar i = 0; i < 4; i++) begin : g_context
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_valid[i] <= 1'b0;
        context_line[i]  <= 16'd0;
        context_age[i]   <= 2'(i);
      end else if (pixel_start) begin
        if (chosen == i) begin
          context_valid[i] <= 1'b1;
          context_line[i]  <= next_line;
          context_age[i]   <= 2'd0;
        end else if (context_age[i] < context_age[chosen]) begin
          context_age[i] <= context_age[i] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_center[i] <= 16'd0;
        context_shift[i]  <= 3'd0;
      end else if (fit_done && current == i) begin
        context_center[i] <= fit_next_center;
        context_shift[i]  <= fit_next_shift;
      end
    end
  end

  // Take the center and search width for the new pixel
  // A context keeps its width across a write that lowers K_max, so a
  // resumed width is limited to K_max to keep every candidate inside the
  // spacing range. Both half steps are shifted before the choice, which
  // keeps the compare off the shifter's path.
  assign resume_shift    = context_shift[chosen];
  assign resume_narrower = chosen_resume && resume_shift < cfg_step_shift_max;
  assign resume_step     = 16'(cfg_step_min) << resume_shift;
  assign widest_step     = 16'(cfg_step_min) << cfg_step_shift_max;
  assign start_shift     = resume_narrower ? resume_shift : cfg_step_shift_max;
  assign start_step      = resume_narrower ? resume_step : widest_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current   <= 2'd0;
      shift     <= 3'd0;
      half_step <= 16'd0;
    end else if (pixel_start) begin
      current   <= chosen;
      shift     <= start_shift;
      half_step <= start_step;
    end
  end

  // Step the preparation pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limits_stage  <= 1'b0;
      clamp_stage   <= 1'b0;
      product_stage <= 1'b0;
    end else begin
      limits_stage  <= pixel_start;
      clamp_stage   <= limits_stage;
      product_stage <= clamp_stage;
    end
  end

  // Compute the clamp limits
  assign offset_full = 18'(DATAPATHS - 1) * 18'(half_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset     <= 16'd0;
      low        <= 20'sd0;
      high       <= 20'sd0;
      high_twice <= 16'd0;
    end else if (limits_stage) begin
      offset     <= offset_full[15:0];
      low        <= 20'(spacing_min) + 20'(offset_full);
      high       <= 20'(spacing_max) - 20'(offset_full);
      high_twice <= spacing_max - {offset_full[14:0], 1'b0};
    end
  end

  // Compare the center with the clamp limits
  // Because low - offset is spacing_min and high - offset is high_twice, the
  // lowest candidate follows from the same comparisons as the clamp.
  assign center_wide     = 20'(center);
  assign above           = center_wide > high;
  assign below           = center_wide < low;
  assign inverted        = low > high;
  assign unclamped_first = center - offset;

  // Load the center, then clamp it
  // The lowest-candidate register carries the full step 2h until the clamp,
  // so that the shared multiplier needs no operand select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center        <= 16'd0;
      first_spacing <= 16'd0;
    end else if (pixel_start) begin
      center        <= chosen_resume ? context_center[chosen] : cfg_spacing_nominal;
      first_spacing <= start_step << 1;
    end else if (clamp_stage) begin
      if (above || (below && inverted)) begin
        center        <= high[15:0];
        first_spacing <= high_twice;
      end else if (below) begin
        center        <= low[15:0];
        first_spacing <= spacing_min;
      end else begin
        first_spacing <= unclamped_first;
      end
    end
  end

  // Share one multiplier between the step and the first product
  assign multiplier_product = {13'd0, harmonic} * {2'd0, first_spacing};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_step <= 18'd0;
    end else if (limits_stage) begin
      product_step <= multiplier_product;
    end
  end

  // Issue the cosine burst
  assign request_taken = cos_req_valid && cos_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_req_valid <= 1'b0;
      request_count <= 6'd0;
    end else if (product_stage) begin
      cos_req_valid <= 1'b1;
      request_count <= 6'd0;
    end else if (request_taken) begin
      request_count <= request_count + 6'd1;
      if (request_count == 6'(BINS - 1)) begin
        cos_req_valid <= 1'b0;
      end
    end
  end

  harmonic_phase request_phase (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (product_stage),
    .advance       (request_taken),
    .first_product (multiplier_product),
    .first_spacing (first_spacing),
    .product_step  (product_step),
    .spacing_step  ({half_step[14:0], 1'b0}),
    .product       (request_product)
  );

  // Fold the phase into the first quadrant
  assign cos_req_addr = request_product[15:8] ^ {8{request_product[16]}};

  // Count responses
  assign response_taken = cos_rsp_valid && response_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_open  <= 1'b0;
      response_count <= 6'd0;
    end else if (product_stage) begin
      response_open  <= 1'b1;
      response_count <= 6'd0;
    end else if (response_taken) begin
      response_count <= response_count + 6'd1;
      if (response_count == 6'(BINS - 1)) begin
        response_open <= 1'b0;
      end
    end
  end

  // Recompute each response's phase in request order
  harmonic_phase response_phase (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (product_stage),
    .advance       (response_taken),
    .first_product (multiplier_product),
    .first_spacing (first_spacing),
    .product_step  (product_step),
    .spacing_step  ({half_step[14:0], 1'b0}),
    .product       (response_product)
  );

  // Capture the table word with its quadrant and fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= response_taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word          <= 32'd0;
      word_negate   <= 1'b0;
      word_fraction <= 6'd0;
      word_target   <= 6'd0;
    end else if (response_taken) begin
      word          <= cos_rsp_data;
      word_negate   <= response_product[17] ^ response_product[16];
      word_fraction <= response_product[7:2] ^ {6{response_product[16]}};
      word_target   <= response_count;
    end
  end

  // Scale the slope by the fraction
  assign slope_product = $signed(word[31:16]) * $signed({1'b0, word_fraction});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= word_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_cosine <= 16'sd0;
      term_slope  <= 16'sd0;
      term_negate <= 1'b0;
      term_target <= 6'd0;
    end else if (word_valid) begin
      term_cosine <= $signed(word[15:0]);
      term_slope  <= slope_product[21:6];
      term_negate <= word_negate;
      term_target <= word_target;
    end
  end

  // Add and set the sign
  // A negated sum is formed as ~a + ~b + 2 so that the adder and the negation
  // share one carry chain.
  assign sum_a = {term_cosine[15], term_cosine} ^ {17{term_negate}};
  assign sum_b = {term_slope[15], term_slope} ^ {17{term_negate}};
  assign sum   = sum_a + sum_b + {15'd0, term_negate, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_value <= 18'sd0;
      coef_index <= 3'd0;
    end else if (term_valid) begin
      coef_value <= $signed({sum, 1'b0});
      coef_index <= term_target[2:0];
    end
  end

  // Strobe the datapath of each bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= '0;
      coef_done  <= 1'b0;
    end else begin
      for (int j = 0; j < DATAPATHS; j++) begin
        coef_write[j] <= term_valid && term_target[5:3] == 3'(j);
      end
      coef_done <= term_valid && term_target == 6'(BINS - 1);
    end
  end

endmodule
