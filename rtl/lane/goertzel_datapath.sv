// Goertzel datapath

module goertzel_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               coef_write,
  input  logic [2:0]         coef_index,
  input  logic signed [17:0] coef_value,
  input  logic [4:0]         power_shift,
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic signed [15:0] sample,
  output logic [31:0]        energy,
  output logic               energy_valid
);

  // Saturate a state to 16 bits after the power shift
  function automatic logic signed [15:0] scale_state(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [31:0] shifted;
    shifted = value >>> shift;
    if (shifted > 32'sd32767) begin
      scale_state = 16'sh7fff;
    end else if (shifted < -32'sd32768) begin
      scale_state = 16'sh8000;
    end else begin
      scale_state = shifted[15:0];
    end
  endfunction

  // Coefficient store
  logic signed [17:0] coefficient [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        coefficient[i] <= '0;
      end
    end else if (coef_write) begin
      coefficient[coef_index] <= coef_value;
    end
  end

  // Loop sequencing
  logic [2:0] bin_count;
  logic       first_pass;
  logic       scale_pass;
  logic       cross_pass;
  logic       flush_pass;
  logic       loop_step;
  logic [2:0] bin;
  logic       first;

  assign loop_step = sample_valid || scale_pass || cross_pass || flush_pass;
  assign bin = sample_first ? 3'd0 : bin_count;
  assign first = sample_first || first_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (loop_step) begin
      bin_count <= bin + 3'd1;
    end
  end

  // Hold the zero start state for bins 1 to 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass <= 1'b0;
    end else if (sample_first) begin
      first_pass <= 1'b1;
    end else if (first_pass && bin == 3'd7) begin
      first_pass <= 1'b0;
    end
  end

  // Reuse the loop multiplier for the bin power in two more passes after the last sample.
  // The scale pass forms m = (c*a) >>> 15 and the cross pass forms b*(b - m). The flush
  // pass then carries the last bin down to stage 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_pass <= 1'b0;
    end else if (sample_last) begin
      scale_pass <= 1'b1;
    end else if (scale_pass && bin == 3'd7) begin
      scale_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_pass <= 1'b0;
    end else if (scale_pass && bin == 3'd7) begin
      cross_pass <= 1'b1;
    end else if (cross_pass && bin == 3'd7) begin
      cross_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pass <= 1'b0;
    end else if (cross_pass && bin == 3'd7) begin
      flush_pass <= 1'b1;
    end else if (flush_pass && bin == 3'd3) begin
      flush_pass <= 1'b0;
    end
  end

  // Loop registers
  // The recurrence loop holds exactly eight register stages (stage1 to stage8), one a bin.
  logic        [31:0] stage1_operand;
  logic signed [18:0] stage1_factor;
  logic        [31:0] stage1_offset;
  logic        [31:0] stage1_carry;
  logic         [2:0] stage1_bin;
  logic               stage1_cross;
  logic signed [26:0] stage2_partial [4];
  logic        [31:0] stage2_offset;
  logic        [31:0] stage2_carry;
  logic         [2:0] stage2_bin;
  logic               stage2_cross;
  logic signed [19:0] stage3_pair_low;
  logic signed [33:0] stage3_pair_high;
  logic        [31:0] stage3_offset;
  logic        [31:0] stage3_carry;
  logic         [2:0] stage3_bin;
  logic               stage3_cross;
  logic        [33:0] stage4_state;
  logic        [31:0] stage4_carry;
  logic         [2:0] stage4_bin;
  logic               stage4_cross;
  logic        [31:0] stage5_state;
  logic        [31:0] stage5_carry;
  logic        [31:0] stage6_state;
  logic        [31:0] stage6_carry;
  logic        [31:0] stage7_state;
  logic        [31:0] stage7_carry;
  logic        [31:0] stage8_state;
  logic        [31:0] stage8_carry;

  // Stage 1: choose the operands
  logic signed [15:0] scaled_new;
  logic signed [15:0] scaled_old;
  logic signed [15:0] power_a;
  logic signed [15:0] power_b;
  logic        [15:0] magnitude;
  logic        [31:0] operand;
  logic signed [18:0] factor;
  logic        [31:0] offset;
  logic        [31:0] carry;

  assign scaled_new = scale_state(stage8_state, power_shift);
  assign scaled_old = scale_state(stage8_carry, power_shift);
  assign power_a = stage8_carry[31:16];
  assign power_b = stage8_carry[15:0];
  assign magnitude = power_a[15] ? 16'(-power_a) : power_a;

  always_comb begin
    factor = 19'(coefficient[bin]);
    if (first) begin
      operand = '0;
      offset = 32'(sample);
      carry = '0;
    end else if (scale_pass) begin
      operand = 32'(scaled_new);
      offset = '0;
      carry = {scaled_new, scaled_old};
    end else if (cross_pass) begin
      operand = {power_b[15], power_b, 15'd0};
      factor = 19'(power_b) - 19'(signed'(stage8_state[18:0]));
      offset = '0;
      carry = {magnitude, 16'd0};
    end else begin
      operand = stage8_state;
      offset = 32'(sample) - stage8_carry;
      carry = stage8_state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_operand <= '0;
      stage1_factor <= '0;
      stage1_offset <= '0;
      stage1_carry <= '0;
      stage1_bin <= '0;
      stage1_cross <= 1'b0;
    end else if (loop_step) begin
      stage1_operand <= operand;
      stage1_factor <= factor;
      stage1_offset <= offset;
      stage1_carry <= carry;
      stage1_bin <= bin;
      stage1_cross <= cross_pass;
    end
  end

  // Stage 2: partial products of the factor and the operand bytes
  logic signed [26:0] partial [4];

  assign partial[0] = stage1_factor * $signed({1'b0, stage1_operand[7:0]});
  assign partial[1] = stage1_factor * $signed({1'b0, stage1_operand[15:8]});
  assign partial[2] = stage1_factor * $signed({1'b0, stage1_operand[23:16]});
  assign partial[3] = stage1_factor * $signed(stage1_operand[31:24]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        stage2_partial[i] <= '0;
      end
      stage2_offset <= '0;
      stage2_carry <= '0;
      stage2_bin <= '0;
      stage2_cross <= 1'b0;
    end else if (loop_step) begin
      for (int i = 0; i < 4; i++) begin
        stage2_partial[i] <= partial[i];
      end
      stage2_offset <= stage1_offset;
      stage2_carry <= stage1_carry;
      stage2_bin <= stage1_bin;
      stage2_cross <= stage1_cross;
    end
  end

  // Stage 3: pair sums
  // Keep bits 34:15 of the low pair only, because no other term of the sum has bits below 15.
  // The high pair is kept modulo 2**34, which is all that the state needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_pair_low <= '0;
      stage3_pair_high <= '0;
      stage3_offset <= '0;
      stage3_carry <= '0;
      stage3_bin <= '0;
      stage3_cross <= 1'b0;
    end else if (loop_step) begin
      stage3_pair_low <= 20'((35'(stage2_partial[0]) + (35'(stage2_partial[1]) <<< 8)) >>> 15);
      stage3_pair_high <= 34'(stage2_partial[2]) + (34'(stage2_partial[3]) <<< 8);
      stage3_offset <= stage2_offset;
      stage3_carry <= stage2_carry;
      stage3_bin <= stage2_bin;
      stage3_cross <= stage2_cross;
    end
  end

  // Stage 4: add the shifted product to y[n] - s[n-2]
  // The state is 34 bits wide here only for b*(b - m), which can exceed 32 bits.
  logic [33:0] product_sum;

  assign product_sum = 34'(stage3_pair_low) + (stage3_pair_high << 1) + {2'b0, stage3_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_state <= '0;
      stage4_carry <= '0;
      stage4_bin <= '0;
      stage4_cross <= 1'b0;
    end else if (loop_step) begin
      stage4_state <= product_sum;
      stage4_carry <= stage3_carry;
      stage4_bin <= stage3_bin;
      stage4_cross <= stage3_cross;
    end
  end

  // Stages 5 to 8: return path to stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_state <= '0;
      stage5_carry <= '0;
      stage6_state <= '0;
      stage6_carry <= '0;
      stage7_state <= '0;
      stage7_carry <= '0;
      stage8_state <= '0;
      stage8_carry <= '0;
    end else if (loop_step) begin
      stage5_state <= stage4_state[31:0];
      stage5_carry <= stage4_carry;
      stage6_state <= stage5_state;
      stage6_carry <= stage5_carry;
      stage7_state <= stage6_state;
      stage7_carry <= stage6_carry;
      stage8_state <= stage7_state;
      stage8_carry <= stage7_carry;
    end
  end

  // Bin powers and comb energy
  bin_power power (
    .clk           (clk),
    .rst_n         (rst_n),
    .cross_valid   (stage4_cross),
    .cross_bin     (stage4_bin),
    .cross_product (stage4_state),
    .magnitude     (stage4_carry[31:16]),
    .energy        (energy),
    .energy_valid  (energy_valid)
  );

  // Check the loop length and the sample stream
  // The bin tags of stages 5 to 8 feed only these checks and are removed in synthesis.
  logic [2:0] stage5_bin;
  logic [2:0] stage6_bin;
  logic [2:0] stage7_bin;
  logic [2:0] stage8_bin;
  logic       streaming;
  logic       checking;
  bit         reset_seen = 1'b0;

  // Start the checks once a gate has passed after a reset, because the
  // pipeline registers without a reset may hold any value until then. A
  // random start can hold rst_n low from time zero without a falling edge,
  // so reset_seen, which every simulation starts at zero, guards checking.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      reset_seen <= 1'b1;
    end else if (sample_last) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_bin <= '0;
      stage6_bin <= '0;
      stage7_bin <= '0;
      stage8_bin <= '0;
    end else if (loop_step) begin
      stage5_bin <= stage4_bin;
      stage6_bin <= stage5_bin;
      stage7_bin <= stage6_bin;
      stage8_bin <= stage7_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
    end else if (sample_first || sample_last) begin
      streaming <= !sample_last;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && checking && loop_step && !first) begin
      assert (stage8_bin == bin);
    end
    if (reset_seen && checking && streaming) begin
      assert (sample_valid);
    end
    if (reset_seen && checking && sample_first) begin
      assert (!scale_pass && !cross_pass && !flush_pass);
    end
  end

endmodule
