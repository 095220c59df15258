// Comb fit and lock

module comb_fit #(
  parameter int DATAPATHS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [32*DATAPATHS-1:0] energies,
  input  logic [15:0]             center,
  input  logic [15:0]             half_step,
  input  logic [2:0]              shift,
  input  logic [2:0]              shift_max,
  input  logic [15:0]             spacing_min,
  input  logic [15:0]             spacing_max,
  input  logic [31:0]             lock_threshold,
  output logic                    done,
  output logic                    lock,
  output logic [15:0]             spacing,
  output logic [15:0]             next_center,
  output logic [2:0]              next_shift,
  output logic                    at_limit
);

  localparam logic [2:0] LAST = 3'(DATAPATHS - 1);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] FETCH_LOW = 3'd2;
  localparam logic [2:0] FETCH_HIGH = 3'd3;
  localparam logic [2:0] DIVIDE = 3'd4;
  localparam logic [2:0] DECIDE = 3'd5;

  logic  [2:0] state;
  logic  [2:0] select;
  logic  [2:0] peak;
  logic [31:0] best;
  logic [15:0] spacing_scan;
  logic [15:0] spacing_peak;
  logic [31:0] energy_low;
  logic [32:0] denominator;
  logic [33:0] remainder;
  logic        quotient_bit;
  logic [22:0] offset_product;
  logic  [3:0] step;
  logic        falling;

  // Select one energy
  // The select is also held one-hot, because its decoder on the way to the
  // energy multiplexer cost the remainder's path 0.6 ns (run lane_eco). An
  // index past the last datapath selects nothing.
  logic [DATAPATHS-1:0] select_hot;
  logic [31:0]          selected;

  function automatic logic [DATAPATHS-1:0] one_hot(logic [2:0] index);
    one_hot = '0;
    for (int j = 0; j < DATAPATHS; j++) begin
      one_hot[j] = index == 3'(j);
    end
  endfunction

  always_comb begin
    selected = '0;
    for (int j = 0; j < DATAPATHS; j++) begin
      selected = selected | ({32{select_hot[j]}} & energies[32*j +: 32]);
    end
  end

  // Sequence the fit
  logic scan_end;
  logic divide_end;

  assign scan_end = state == SCAN && select == LAST;
  assign divide_end = state == DIVIDE && step == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_end) begin
            state <= FETCH_LOW;
          end
        end
        FETCH_LOW: state <= FETCH_HIGH;
        FETCH_HIGH: state <= DIVIDE;
        DIVIDE: begin
          if (divide_end) begin
            state <= DECIDE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Find the peak, the lowest index of the largest energy
  logic        take_start;
  logic        take_peak;
  logic [15:0] spacing_first;
  logic [15:0] spacing_next;

  assign take_start = state == IDLE && start;
  assign take_peak = state == SCAN && selected > best;
  assign spacing_first = center - 16'(LAST) * half_step;
  assign spacing_next = spacing_scan + (half_step << 1);

  // Step the energy select through the candidates, then to both neighbours of the peak
  logic [2:0] select_next;

  always_comb begin
    select_next = select;
    if (take_start) begin
      select_next = 3'd1;
    end else if (scan_end) begin
      select_next = (take_peak ? select : peak) - 3'd1;
    end else if (state == SCAN) begin
      select_next = select + 3'd1;
    end else if (state == FETCH_LOW) begin
      select_next = peak + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      select_hot <= one_hot(3'd0);
    end else if (take_start || state == SCAN || state == FETCH_LOW) begin
      select <= select_next;
      select_hot <= one_hot(select_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_scan <= '0;
    end else if (take_start) begin
      spacing_scan <= spacing_first;
    end else if (state == SCAN) begin
      spacing_scan <= spacing_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      best <= '0;
      spacing_peak <= '0;
    end else if (take_start) begin
      peak <= '0;
      best <= energies[31:0];
      spacing_peak <= spacing_first;
    end else if (take_peak) begin
      peak <= select;
      best <= selected;
      spacing_peak <= spacing_next;
    end
  end

  // Form |c - a| and the denominator 2b - a - c
  logic        below;
  logic [31:0] rise;
  logic [31:0] fall;

  assign {below, rise} = {1'b0, selected} - {1'b0, energy_low};
  assign fall = energy_low - selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_low <= '0;
    end else if (state == FETCH_LOW) begin
      energy_low <= selected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator <= '0;
      falling <= 1'b0;
    end else if (state == FETCH_HIGH) begin
      denominator <= {best, 1'b0} - 33'(energy_low) - 33'(selected);
      falling <= below;
    end
  end

  // Divide |c - a| * 128 by the denominator, one quotient bit a cycle
  logic        borrow;
  logic [33:0] trial;

  assign {borrow, trial} = {1'b0, remainder} - {2'b0, denominator};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient_bit <= 1'b0;
    end else if (state == FETCH_HIGH) begin
      remainder <= {2'b0, below ? fall : rise};
      quotient_bit <= 1'b0;
    end else if (state == DIVIDE && step != 4'd8) begin
      remainder <= borrow ? remainder << 1 : trial << 1;
      quotient_bit <= !borrow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (state == FETCH_HIGH) begin
      step <= '0;
    end else if (state == DIVIDE) begin
      step <= step + 4'd1;
    end
  end

  // Accumulate frac * h from the quotient bits, one step behind the divider
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_product <= '0;
    end else if (state == FETCH_HIGH) begin
      offset_product <= '0;
    end else if (state == DIVIDE && step != 4'd0) begin
      offset_product <= (offset_product << 1) + (quotient_bit ? 23'(half_step) : 23'd0);
    end
  end

  // Choose the outcome
  logic        strong_peak;
  logic        interior_peak;
  logic        limit_peak;
  logic [15:0] offset;
  logic [15:0] spacing_fit;
  logic [2:0]  shift_wider;
  logic        decide_lock;
  logic [15:0] decide_spacing;
  logic [15:0] decide_center;
  logic [2:0]  decide_shift;

  assign strong_peak = best >= lock_threshold;
  assign interior_peak = peak != 3'd0 && peak != LAST;
  assign limit_peak = (peak == 3'd0 && spacing_peak == spacing_min) || (peak == LAST && spacing_peak == spacing_max);
  assign offset = offset_product[22:7];
  assign shift_wider = shift < shift_max ? shift + 3'd1 : shift_max;

  // Add the offset towards the larger neighbour, which is zero when c equals a
  assign spacing_fit = spacing_peak + (falling ? -offset : offset);

  always_comb begin
    decide_lock = 1'b0;
    decide_spacing = spacing_peak;
    decide_center = spacing_peak;
    decide_shift = shift_wider;
    if (strong_peak && interior_peak) begin
      decide_lock = 1'b1;
      decide_spacing = spacing_fit;
      decide_center = spacing_fit;
      decide_shift = 3'd0;
    end else if (strong_peak && limit_peak && shift == 3'd0) begin
      decide_lock = 1'b1;
      decide_shift = 3'd0;
    end else if (strong_peak && limit_peak) begin
      decide_shift = shift - 3'd1;
    end else if (!strong_peak) begin
      decide_center = center;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
      spacing <= '0;
      next_center <= '0;
      next_shift <= '0;
      at_limit <= 1'b0;
    end else if (state == DECIDE) begin
      lock <= decide_lock;
      spacing <= decide_spacing;
      next_center <= decide_center;
      next_shift <= decide_shift;
      at_limit <= decide_spacing == spacing_min || decide_spacing == spacing_max;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= state == DECIDE;
    end
  end

endmodule
