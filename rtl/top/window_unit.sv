// Input and window

module window_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        blocked,
  input  logic        frame_pending,
  input  logic        wave_valid,
  output logic        wave_ready,
  input  logic [31:0] wave_data,
  input  logic [15:0] wave_line,
  input  logic [7:0]  wave_column,
  input  logic        wave_last,
  output logic        start_request,
  output logic [15:0] start_line,
  output logic [7:0]  start_column,
  input  logic        start_ready,
  output logic        start_taken,
  output logic        word_write,
  output logic [7:0]  word_address,
  output logic [31:0] word_data,
  output logic        gate_done,
  output logic        gate_malformed,
  output logic        gate_idle,
  output logic        frame_boundary,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [15:0] table_wdata,
  output logic        table_grant,
  output logic [15:0] table_rdata,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [15:0] bist_wdata
);

  // Input beat
  logic [7:0]  in_index;
  logic        beat_full;
  logic [31:0] beat_data;
  logic [7:0]  beat_index;
  logic        beat_final;
  logic        beat_error;
  logic        phase;

  // Window pipeline
  logic               sample_valid;
  logic signed [15:0] sample_x;
  logic               sample_phase;
  logic               sample_final;
  logic               coefficient_valid;
  logic signed [15:0] coefficient_x;
  logic               coefficient_phase;
  logic               coefficient_final;
  logic               product_valid;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic               product_phase;
  logic               product_final;
  logic               windowed_valid;
  logic signed [15:0] windowed_y;
  logic               windowed_phase;
  logic               windowed_final;

  // Output side
  logic        out_active;
  logic [7:0]  out_index;
  logic [15:0] low_half;
  logic        fill_active;
  logic        fill_wait;
  logic        commit_wait;

  logic        accept;
  logic        first_in;
  logic        index_max;
  logic        waiting;
  logic        gate_free;
  logic        issue;
  logic        consume;
  logic        grant_next;
  logic        beat_full_kept;
  logic        phase_kept;
  logic        ready_next;
  logic [8:0]  sample_number;
  logic [7:0]  window_address;
  logic [15:0] window_coefficient;
  logic signed [23:0] windowed_sum;
  logic        pipeline_word;
  logic        fill_word;
  logic        last_word;

  // Track the gate shape at the port
  assign accept    = wave_valid && wave_ready;
  assign first_in  = in_index == 8'd0;
  assign index_max = in_index == 8'hFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index <= 8'd0;
    end else if (accept) begin
      in_index <= wave_last || index_max ? 8'd0 : in_index + 8'd1;
    end
  end

  // Capture the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data  <= 32'd0;
      beat_index <= 8'd0;
      beat_final <= 1'b0;
      beat_error <= 1'b0;
    end else if (accept) begin
      beat_data  <= wave_data;
      beat_index <= in_index;
      beat_final <= wave_last || index_max;
      beat_error <= wave_last ^ index_max;
    end
  end

  // Offer a waiting first beat to the dealer
  // The source holds a beat until it is taken, so the tags are registered
  // while the first beat waits and the dealer looks them up a cycle later.
  assign waiting = wave_valid && first_in && !wave_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else if (start_request != waiting) begin
      start_request <= waiting;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line   <= 16'd0;
      start_column <= 8'd0;
    end else if (waiting) begin
      start_line   <= wave_line;
      start_column <= wave_column;
    end
  end

  // Tell the dealer that the first beat was taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_taken <= 1'b0;
    end else if (start_taken || (accept && first_in)) begin
      start_taken <= accept && first_in;
    end
  end

  // Issue one sample a cycle
  // An APB access takes the table for the cycle of its grant, and the issue
  // waits for it.
  assign issue   = beat_full && !table_grant && !blocked;
  assign consume = issue && phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
    end else if (accept || consume) begin
      beat_full <= accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else if (issue) begin
      phase <= !phase;
    end
  end

  // Grant the table to APB
  assign grant_next = table_request && !table_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_grant <= 1'b0;
    end else if (table_grant || grant_next) begin
      table_grant <= grant_next;
    end
  end

  // Decide the next ready
  // A first beat is taken only in the cycle that the dealer deals its gate,
  // so its ready follows the dealer's decision on the looked-up line. The
  // port's own valid enters through accept alone to keep the input path short.
  assign beat_full_kept = beat_full && !consume;
  assign phase_kept     = issue ? !phase : phase;
  assign gate_free      = !beat_full && !out_active && !start_taken;
  assign ready_next     = run && !blocked && !accept
                          && (first_in ? start_ready && gate_free && !frame_pending
                                       : !beat_full_kept || (phase_kept && !grant_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_ready <= 1'b0;
    end else if (wave_ready != ready_next) begin
      wave_ready <= ready_next;
    end
  end

  // Address the symmetric window
  assign sample_number  = {beat_index, phase};
  assign window_address = sample_number[8] ? ~sample_number[7:0] : sample_number[7:0];

  sram_256x16 u_window_memory (
    .clk         (clk),
    .read        (issue || (table_grant && !table_write)),
    .write       (table_grant && table_write),
    .addr        (table_grant ? table_address : window_address),
    .wdata       (table_wdata),
    .rdata       (window_coefficient),
    .bist_enable (bist_enable),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata)
  );

  assign table_rdata = window_coefficient;

  // Carry the sample through the table read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (sample_valid || issue) begin
      sample_valid <= issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_x     <= 16'sd0;
      sample_phase <= 1'b0;
      sample_final <= 1'b0;
    end else if (issue) begin
      sample_x     <= phase ? beat_data[31:16] : beat_data[15:0];
      sample_phase <= phase;
      sample_final <= phase && beat_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
    end else if (coefficient_valid || sample_valid) begin
      coefficient_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_x     <= 16'sd0;
      coefficient_phase <= 1'b0;
      coefficient_final <= 1'b0;
    end else if (sample_valid) begin
      coefficient_x     <= sample_x;
      coefficient_phase <= sample_phase;
      coefficient_final <= sample_final;
    end
  end

  // Multiply by the coefficient in two bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (product_valid || coefficient_valid) begin
      product_valid <= coefficient_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low   <= 24'sd0;
      product_high  <= 24'sd0;
      product_phase <= 1'b0;
      product_final <= 1'b0;
    end else if (coefficient_valid) begin
      product_low   <= coefficient_x * $signed({1'b0, window_coefficient[7:0]});
      product_high  <= coefficient_x * $signed({1'b0, window_coefficient[15:8]});
      product_phase <= coefficient_phase;
      product_final <= coefficient_final;
    end
  end

  // Keep bits 31:16 of the 32-bit product
  assign windowed_sum = product_high + (product_low >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windowed_valid <= 1'b0;
    end else if (windowed_valid || product_valid) begin
      windowed_valid <= product_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windowed_y     <= 16'sd0;
      windowed_phase <= 1'b0;
      windowed_final <= 1'b0;
    end else if (product_valid) begin
      windowed_y     <= windowed_sum[23:8];
      windowed_phase <= product_phase;
      windowed_final <= product_final;
    end
  end

  // Pair the samples into words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= 16'd0;
    end else if (windowed_valid && !windowed_phase) begin
      low_half <= windowed_y;
    end
  end

  assign pipeline_word = windowed_valid && windowed_phase;
  assign fill_word     = fill_active && !fill_wait;
  assign word_write    = pipeline_word || fill_word;
  assign word_address  = out_index;
  assign word_data     = fill_active ? 32'd0 : {windowed_y, low_half};
  assign last_word     = word_write && out_index == 8'hFF;

  // Count the words of the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 8'd0;
    end else if (start_taken || word_write) begin
      out_index <= start_taken ? 8'd0 : out_index + 8'd1;
    end
  end

  // Fill the rest of a short gate with zeros, one word every second cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
    end else if (pipeline_word && windowed_final && out_index != 8'hFF) begin
      fill_active <= 1'b1;
    end else if (last_word) begin
      fill_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wait <= 1'b1;
    end else if (pipeline_word) begin
      fill_wait <= 1'b1;
    end else if (fill_active) begin
      fill_wait <= !fill_wait;
    end
  end

  // Commit a cycle after the last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_wait <= 1'b0;
      gate_done   <= 1'b0;
    end else if (last_word || commit_wait || gate_done) begin
      commit_wait <= last_word;
      gate_done   <= commit_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_malformed <= 1'b0;
    end else if (consume && beat_final) begin
      gate_malformed <= beat_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
    end else if (start_taken || gate_done) begin
      out_active <= start_taken;
    end
  end

  // Report a gate boundary
  // The boundary also waits for wave_ready to fall, so that no first beat is
  // taken in the cycle that a frame start or a BIST start is applied.
  assign gate_idle      = !beat_full && first_in && !out_active && !wave_ready;
  assign frame_boundary = gate_idle;

endmodule
