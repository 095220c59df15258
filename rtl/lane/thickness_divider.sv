// Thickness divider

module thickness_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] spacing,
  input  logic [31:0] scale,
  output logic        busy,
  output logic        done,
  output logic [15:0] thickness,
  output logic        saturated
);

  // The quotient has more than 16 bits exactly when scale[31:16] >= spacing, which includes a
  // spacing of zero. Otherwise scale[31:16] is already a valid partial remainder, so 16 steps
  // suffice, with thickness shifting dividend bits out and quotient bits in.
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic  [3:0] step;

  // Subtract the divisor from the next partial remainder
  logic [16:0] partial;
  logic        borrow;
  logic [15:0] trial;

  assign partial = {remainder, thickness[15]};
  assign {borrow, trial} = partial - {1'b0, divisor};

  // Start and count the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != 4'd15;
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && step == 4'd15;
    end
  end

  // Capture the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      saturated <= 1'b0;
    end else if (start) begin
      divisor <= spacing;
      saturated <= scale[31:16] >= spacing;
    end
  end

  // Shift in one quotient bit a step, all ones when saturated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      thickness <= '0;
    end else if (start) begin
      remainder <= scale[31:16];
      thickness <= scale[15:0];
    end else if (busy) begin
      remainder <= borrow ? partial[15:0] : trial;
      thickness <= {thickness[14:0], saturated || !borrow};
    end
  end

endmodule
