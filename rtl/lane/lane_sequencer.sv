// Lane sequencer

module lane_sequencer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               gate_wen,
  input  logic               gate_commit,
  input  logic               next_full,
  input  logic               any_full,
  input  logic [15:0]        next_line,
  input  logic [7:0]         next_column,
  output logic               read,
  output logic [7:0]         read_addr,
  output logic               read_last,
  input  logic [31:0]        read_data,

  input  logic               bist_start,
  input  logic               bist_active,

  output logic               pixel_start,
  input  logic               coef_done,
  input  logic [2:0]         shift,

  output logic               sample_valid,
  output logic               sample_first,
  output logic               sample_last,
  output logic signed [15:0] sample,

  input  logic               fit_done,
  input  logic               fit_lock,
  input  logic [15:0]        fit_spacing,
  input  logic [15:0]        spacing_min,
  input  logic [15:0]        spacing_max,

  output logic               divide_start,
  output logic [15:0]        divide_spacing,
  input  logic               divide_done,
  input  logic [15:0]        divide_thickness,
  input  logic               divide_saturated,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [45:0]        res_data,
  output logic               lane_busy
);

  typedef enum logic [2:0] {
    IDLE,
    COSINE,
    PRIME,
    RUN,
    FIT,
    HANDOVER
  } state_t;

  state_t      state;
  logic [11:0] step;
  logic        preread;
  logic [15:0] pixel_line;
  logic [7:0]  pixel_column;
  logic        lock;
  logic        divide_pending;
  logic [15:0] result_line;
  logic [7:0]  result_column;
  logic [15:0] result_thickness;
  logic        result_saturated;
  logic        result_limit;
  logic [2:0]  result_shift;
  logic        result_lock;

  logic        ready;
  logic        result_free;
  logic        handover;
  logic        word_step;
  logic        load_high;

  assign ready       = next_full && !bist_active;
  assign result_free = !res_valid && !divide_pending;
  assign handover    = state == HANDOVER && result_free;
  assign pixel_start = ready && (state == IDLE || handover);

  // Run the pixel schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pixel_start) begin
            state <= COSINE;
          end
        end
        COSINE: begin
          if (coef_done) begin
            state <= PRIME;
          end
        end
        PRIME: begin
          state <= RUN;
        end
        RUN: begin
          if (step == 12'd4095) begin
            state <= FIT;
          end
        end
        FIT: begin
          if (fit_done) begin
            state <= HANDOVER;
          end
        end
        default: begin
          if (pixel_start) begin
            state <= COSINE;
          end else if (handover) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Count the 4,096 loop cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 12'd0;
    end else if (state == PRIME) begin
      step <= 12'd0;
    end else if (state == RUN) begin
      step <= step + 12'd1;
    end
  end

  // Mark the first and last loop cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= state == PRIME || (state == RUN && step != 12'd4095);
      sample_first <= state == PRIME;
      sample_last  <= state == RUN && step == 12'd4094;
    end
  end

  // Read word 0 ahead, then each next word three cycles before it is due
  // Read data lands two cycles after the read, and the sample register takes
  // it one cycle later, so word w + 1 is read at step 16w + 13.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preread <= 1'b0;
    end else begin
      preread <= pixel_start;
    end
  end

  assign word_step = state == RUN && step[3:0] == 4'd13;
  assign read      = preread || (word_step && step[11:4] != 8'd255);
  assign read_addr = preread ? 8'd0 : step[11:4] + 8'd1;
  assign read_last = word_step && step[11:4] == 8'd254;

  // Load each sample for its eight cycles
  assign load_high = state == RUN && step[3:0] == 4'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 16'sd0;
    end else if (state == PRIME || (state == RUN && step[3:0] == 4'd15 && step != 12'd4095)) begin
      sample <= $signed(read_data[15:0]);
    end else if (load_high) begin
      sample <= $signed(read_data[31:16]);
    end
  end

  // Keep the tags of the pixel being computed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_line   <= 16'd0;
      pixel_column <= 8'd0;
    end else if (pixel_start) begin
      pixel_line   <= next_line;
      pixel_column <= next_column;
    end
  end

  // Keep the fit outcome until the result register is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_spacing <= 16'd0;
      lock           <= 1'b0;
    end else if (state == FIT && fit_done) begin
      divide_spacing <= fit_spacing;
      lock           <= fit_lock;
    end
  end

  // Start the divide and fill the result
  assign divide_start = handover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_pending <= 1'b0;
    end else if (handover) begin
      divide_pending <= 1'b1;
    end else if (divide_done) begin
      divide_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_line   <= 16'd0;
      result_column <= 8'd0;
      result_limit  <= 1'b0;
      result_shift  <= 3'd0;
      result_lock   <= 1'b0;
    end else if (handover) begin
      result_line   <= pixel_line;
      result_column <= pixel_column;
      result_limit  <= divide_spacing == spacing_min || divide_spacing == spacing_max;
      result_shift  <= shift;
      result_lock   <= lock;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_thickness <= 16'd0;
      result_saturated <= 1'b0;
    end else if (divide_pending && divide_done) begin
      result_thickness <= divide_thickness;
      result_saturated <= divide_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (divide_pending && divide_done) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  assign res_data = {
    result_line,
    result_column,
    result_thickness,
    result_saturated,
    result_limit,
    result_shift,
    result_lock
  };

  // Keep the lane clock running while anything is held or in flight
  // Writes and commits count as well, because the lane registers them and
  // needs one more clock edge after the cycle in which the top's gate
  // opened for them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= gate_wen || gate_commit || any_full || state != IDLE ||
                   divide_pending || res_valid || bist_start || bist_active;
    end
  end

endmodule
