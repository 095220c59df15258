// Harmonic phase accumulator

module harmonic_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        advance,
  input  logic [17:0] first_product,
  input  logic [15:0] first_spacing,
  input  logic [17:0] product_step,
  input  logic [15:0] spacing_step,
  output logic [17:0] product
);

  logic [17:0] candidate_product;
  logic [15:0] spacing;
  logic [2:0]  harmonic;
  logic [17:0] next_candidate;

  assign next_candidate = candidate_product + product_step;

  // Walk eight harmonics of each candidate, then move to the next candidate
  // The product h * S is kept modulo 2**18, which is all that the 16-bit
  // phase step ((h * S) >> 2) mod 2**16 needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product           <= 18'd0;
      candidate_product <= 18'd0;
      spacing           <= 16'd0;
      harmonic          <= 3'd0;
    end else if (load) begin
      product           <= first_product;
      candidate_product <= first_product;
      spacing           <= first_spacing;
      harmonic          <= 3'd0;
    end else if (advance) begin
      harmonic <= harmonic + 3'd1;
      if (harmonic == 3'd7) begin
        product           <= next_candidate;
        candidate_product <= next_candidate;
        spacing           <= spacing + spacing_step;
      end else begin
        product <= product + 18'(spacing);
      end
    end
  end

endmodule
