// Pixel dealer

module dealer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        blocked,
  input  logic        start_hold,
  input  logic [3:0]  lane_enable,
  input  logic        start_request,
  input  logic [15:0] start_line,
  input  logic [7:0]  start_column,
  output logic        start_ready,
  input  logic        start_taken,
  input  logic        word_write,
  input  logic [7:0]  word_address,
  input  logic [31:0] word_data,
  input  logic        gate_done,
  input  logic        gate_malformed,
  input  logic        frame_pending,
  input  logic        frame_boundary,
  output logic        frame_applied,
  output logic        fifo_push,
  output logic [3:0]  fifo_entry,
  input  logic        fifo_full,
  output logic [3:0]  gate_wen,
  output logic [7:0]  gate_waddr,
  output logic [31:0] gate_wdata,
  output logic [3:0]  gate_commit,
  output logic [15:0] gate_line,
  output logic [7:0]  gate_column,
  output logic        gate_new_line,
  input  logic [3:0]  gate_release,
  output logic [3:0]  lane_open,
  output logic        idle
);

  // Line map
  logic [3:0]  map_valid;
  logic [15:0] map_line [4];
  logic [1:0]  map_lane [4];
  logic [1:0]  map_age  [4];

  logic        hit_any;
  logic [1:0]  hit_lane;
  logic [1:0]  entry;
  logic        lookup_ready;
  logic [1:0]  last_lane;
  logic [1:0]  target_lane;
  logic [1:0]  dealt_lane;
  logic        dealt_continuing;
  logic [1:0]  credit [4];
  logic [3:0]  commit_delay [3];

  logic [3:0]  hit;
  logic [1:0]  hit_entry;
  logic        continuing;
  logic [1:0]  round_robin_lane;
  logic [1:0]  chosen_lane;
  logic        credit_ready;
  logic        grant;
  logic        apply_frame;
  logic [1:0]  free_entry;
  logic        free_any;
  logic [1:0]  oldest_entry;
  logic [3:0]  lane_grant;

  // Look up the line in the map
  // The map changes only at a grant or a frame start. The window unit waits
  // while a frame start is pending, and a grant follows a first beat that
  // ends the offer, so neither can fall between this lookup and its use.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit[i] = map_valid[i] && map_line[i] == start_line;
    end
  end

  always_comb begin
    hit_entry = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (hit[i]) begin
        hit_entry = 2'(i);
      end
    end
  end

  always_comb begin
    free_any   = 1'b0;
    free_entry = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!map_valid[i]) begin
        free_any   = 1'b1;
        free_entry = 2'(i);
      end
    end
  end

  always_comb begin
    oldest_entry = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (map_age[i] == 2'd3) begin
        oldest_entry = 2'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_any  <= 1'b0;
      hit_lane <= 2'd0;
      entry    <= 2'd0;
    end else if (start_request) begin
      hit_any  <= hit != 4'd0;
      hit_lane <= map_lane[hit_entry];
      entry    <= hit != 4'd0 ? hit_entry : free_any ? free_entry : oldest_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_ready <= 1'b0;
    end else if (lookup_ready != start_request) begin
      lookup_ready <= start_request;
    end
  end

  // Choose the lane
  assign continuing = hit_any && lane_enable[hit_lane];

  always_comb begin
    round_robin_lane = last_lane;
    for (int step = 3; step >= 1; step--) begin
      if (lane_enable[2'(last_lane + 2'(step))]) begin
        round_robin_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  assign chosen_lane  = continuing ? hit_lane : round_robin_lane;
  assign credit_ready = credit[chosen_lane] != 2'd0;

  // Deal the offered gate
  // The window unit raises wave_ready for the first beat one edge after
  // start_ready, so a LANE_ENABLE write or a BIST command landing at that
  // edge holds the decision back. Nothing else can take the chosen lane's
  // credit or fill the order FIFO before the beat is taken, and the choice
  // of the cycle that takes it is kept for the grant.
  assign start_ready = lookup_ready && !blocked && !start_hold && lane_enable != 4'd0
                       && credit_ready && !fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dealt_lane       <= 2'd0;
      dealt_continuing <= 1'b0;
    end else if (lookup_ready) begin
      dealt_lane       <= chosen_lane;
      dealt_continuing <= continuing;
    end
  end

  assign grant = start_taken;

  // Update the map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        map_line[i] <= 16'd0;
        map_lane[i] <= 2'd0;
        map_age[i]  <= 2'(i);
      end
    end else if (grant) begin
      for (int i = 0; i < 4; i++) begin
        if (2'(i) == entry) begin
          map_line[i] <= start_line;
          map_lane[i] <= dealt_lane;
          map_age[i]  <= 2'd0;
        end else if (map_age[i] < map_age[entry]) begin
          map_age[i] <= map_age[i] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 4'd0;
    end else if (apply_frame) begin
      map_valid <= 4'd0;
    end else if (grant) begin
      map_valid[entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (apply_frame) begin
      last_lane <= 2'd3;
    end else if (grant && !dealt_continuing) begin
      last_lane <= dealt_lane;
    end
  end

  // Apply a frame start between gates
  assign apply_frame = frame_pending && !frame_applied && frame_boundary && !blocked && !start_hold
                       && !fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_applied <= 1'b0;
    end else if (frame_applied || apply_frame) begin
      frame_applied <= apply_frame;
    end
  end

  // Record the order of results
  assign fifo_push  = gate_done || apply_frame;
  assign fifo_entry = apply_frame ? 4'b1000 : {1'b0, gate_malformed, target_lane};

  // Count buffer credits
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_grant[i] = grant && dealt_lane == 2'(i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        credit[i] <= 2'd2;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (lane_grant[i] != gate_release[i]) begin
          credit[i] <= lane_grant[i] ? credit[i] - 2'd1 : credit[i] + 2'd1;
        end
      end
    end
  end

  // Drive the lane bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_lane   <= 2'd0;
      gate_line     <= 16'd0;
      gate_column   <= 8'd0;
      gate_new_line <= 1'b0;
    end else if (grant) begin
      target_lane   <= dealt_lane;
      gate_line     <= start_line;
      gate_column   <= start_column;
      gate_new_line <= !dealt_continuing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_waddr <= 8'd0;
      gate_wdata <= 32'd0;
    end else if (word_write) begin
      gate_waddr <= word_address;
      gate_wdata <= word_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_wen <= 4'd0;
    end else if (word_write || gate_wen != 4'd0) begin
      for (int i = 0; i < 4; i++) begin
        gate_wen[i] <= word_write && target_lane == 2'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_commit <= 4'd0;
    end else if (gate_done || gate_commit != 4'd0) begin
      for (int i = 0; i < 4; i++) begin
        gate_commit[i] <= gate_done && target_lane == 2'(i);
      end
    end
  end

  // Keep the lane clock running until the lane shows busy for its commit
  // The lane registers the commit and marks its buffer full one edge later,
  // and lane_busy follows one edge after that, so the gate stays open for
  // three cycles after the commit strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        commit_delay[i] <= 4'd0;
      end
    end else if (gate_commit != 4'd0 || commit_delay[0] != 4'd0 || commit_delay[1] != 4'd0 || commit_delay[2] != 4'd0) begin
      commit_delay[0] <= gate_commit;
      commit_delay[1] <= commit_delay[0];
      commit_delay[2] <= commit_delay[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_open <= 4'd0;
    end else if (grant || commit_delay[2] != 4'd0) begin
      lane_open <= (lane_open & ~commit_delay[2]) | lane_grant;
    end
  end

  assign idle = lane_open == 4'd0;

endmodule
