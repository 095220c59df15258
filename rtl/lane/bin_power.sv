// Bin power and comb energy

module bin_power (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cross_valid,
  input  logic [2:0]         cross_bin,
  input  logic signed [33:0] cross_product,
  input  logic [15:0]        magnitude,
  output logic [31:0]        energy,
  output logic               energy_valid
);

  // The loop delivers b*(b - m) on cross_product and |a| on magnitude, so the power is
  // a*a + b*(b - m), which equals a*a + b*b - m*b.

  // Square |a| from its folded partial products
  logic [31:0] row [16];
  logic [31:0] square;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row[i] = magnitude[i] ? ((32'(magnitude) >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i)) : 32'd0;
    end
  end

  always_comb begin
    square = '0;
    for (int i = 0; i < 16; i++) begin
      square = square + row[i];
    end
  end

  // Stage 1: square and cross product
  logic        [30:0] level1_square;
  logic signed [33:0] level1_cross;
  logic         [2:0] level1_bin;
  logic               level1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_valid <= 1'b0;
    end else begin
      level1_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_square <= '0;
      level1_cross <= '0;
      level1_bin <= '0;
    end else if (cross_valid) begin
      level1_square <= square[30:0];
      level1_cross <= cross_product;
      level1_bin <= cross_bin;
    end
  end

  // Stage 2: power before the clamp, divided by 8
  // Dividing by 8 first gives the same share, because the clamp bounds 0 and 2**32 are multiples of 8.
  logic signed [31:0] level2_power;
  logic         [2:0] level2_bin;
  logic               level2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_valid <= 1'b0;
    end else begin
      level2_valid <= level1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_power <= '0;
      level2_bin <= '0;
    end else if (level1_valid) begin
      level2_power <= 32'((35'(level1_cross) + 35'(level1_square)) >>> 3);
      level2_bin <= level1_bin;
    end
  end

  // Stage 3: clamp and accumulate
  logic [28:0] share;
  logic [31:0] accumulator;
  logic [31:0] total;

  always_comb begin
    if (level2_power[31]) begin
      share = '0;
    end else if (level2_power[30:29] != 2'd0) begin
      share = '1;
    end else begin
      share = level2_power[28:0];
    end
  end

  assign total = (level2_bin == 3'd0 ? 32'd0 : accumulator) + 32'(share);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (level2_valid) begin
      accumulator <= total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (level2_valid && level2_bin == 3'd7) begin
      energy <= total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= level2_valid && level2_bin == 3'd7;
    end
  end

endmodule
