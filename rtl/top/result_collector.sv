// Result collector

module result_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_empty,
  input  logic [3:0]   fifo_head,
  output logic         fifo_pop,
  input  logic [3:0]   res_valid,
  input  logic [183:0] res_data,
  output logic [3:0]   res_ready,
  output logic         thk_valid,
  input  logic         thk_ready,
  output logic [63:0]  thk_data,
  input  logic [15:0]  thin_limit,
  output logic         thin_counted,
  output logic         idle,
  input  logic         bist_enable,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [63:0]  bist_wdata,
  output logic [63:0]  memory_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    READ,
    READ_WAIT,
    COMPARE,
    WRITE,
    CLEAR
  } state_t;

  state_t      state;
  logic [1:0]  take_lane;
  logic        take_error;
  logic [15:0] result_line;
  logic [7:0]  result_column;
  logic [15:0] result_thickness;
  logic [5:0]  result_flags;
  logic        previous_match;
  logic [16:0] change_wide;
  logic [7:0]  clear_address;
  logic        thin_flag;

  logic        head_mark;
  logic [1:0]  head_lane;
  logic        start_take;
  logic [45:0] lane_result;
  logic        taken;
  logic [32:0] previous_entry;
  logic [15:0] change;
  logic        memory_read;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_wdata;

  assign head_mark   = fifo_head[3];
  assign head_lane   = fifo_head[1:0];
  assign start_take  = state == IDLE && !fifo_empty && !head_mark && !thk_valid;
  assign lane_result = res_data[46 * take_lane +: 46];
  assign taken       = state == TAKE && (res_valid & res_ready) != 4'd0;

  // Hold the head entry while its result is awaited
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_lane  <= 2'd0;
      take_error <= 1'b0;
    end else if (start_take) begin
      take_lane  <= head_lane;
      take_error <= fifo_head[2];
    end
  end

  // Step through each result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!fifo_empty && head_mark) begin
            state <= CLEAR;
          end else if (start_take) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if (taken) begin
            state <= READ;
          end
        end
        READ: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= WRITE;
        end
        CLEAR: begin
          if (clear_address == 8'hFF) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign fifo_pop = taken || (state == CLEAR && clear_address == 8'hFF);

  // Ask the head lane for its result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready <= 4'd0;
    end else if (state == IDLE || taken) begin
      for (int i = 0; i < 4; i++) begin
        res_ready[i] <= start_take && head_lane == 2'(i);
      end
    end
  end

  // Capture the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_line      <= 16'd0;
      result_column    <= 8'd0;
      result_thickness <= 16'd0;
      result_flags     <= 6'd0;
    end else if (taken) begin
      result_line      <= lane_result[45:30];
      result_column    <= lane_result[29:22];
      result_thickness <= lane_result[21:6];
      result_flags     <= lane_result[5:0];
    end
  end

  // Compare with the previous line
  assign previous_entry = memory_rdata[32:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_match <= 1'b0;
      change_wide    <= 17'd0;
    end else if (state == COMPARE) begin
      previous_match <= previous_entry[32] && previous_entry[31:16] + 16'd1 == result_line;
      change_wide    <= {1'b0, result_thickness} - {1'b0, previous_entry[15:0]};
    end
  end

  // Saturate the change
  always_comb begin
    if (!previous_match) begin
      change = 16'd0;
    end else if (change_wide[16] && !change_wide[15]) begin
      change = 16'h8000;
    end else if (!change_wide[16] && change_wide[15]) begin
      change = 16'h7FFF;
    end else begin
      change = change_wide[15:0];
    end
  end

  // Emit the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thk_data <= 64'd0;
    end else if (state == WRITE) begin
      thk_data <= {result_line, result_column, result_thickness, change, result_flags[5:4], take_error, result_flags[3:1], previous_match, result_flags[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thk_valid <= 1'b0;
    end else if (state == WRITE || (thk_valid && thk_ready)) begin
      thk_valid <= state == WRITE;
    end
  end

  // Compare a locked result with the thin-wall limit
  // The comparison is registered with thk_data to keep thk_ready one gate
  // away from the count, within the output port budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thin_flag <= 1'b0;
    end else if (state == WRITE) begin
      thin_flag <= result_flags[0] && result_thickness < thin_limit;
    end
  end

  assign thin_counted = thk_valid && thk_ready && thin_flag;

  // Clear the previous line at a frame mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 8'd0;
    end else if (state == CLEAR) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  // Access the previous-line memory
  assign memory_read    = state == READ;
  assign memory_write   = state == WRITE || state == CLEAR;
  assign memory_address = state == CLEAR ? clear_address : result_column;
  assign memory_wdata   = state == CLEAR ? 64'd0 : {31'd0, 1'b1, result_line, result_thickness};

  sram_256x64 u_previous_memory (
    .clk         (clk),
    .read        (memory_read),
    .write       (memory_write),
    .addr        (memory_address),
    .wdata       (memory_wdata),
    .rdata       (memory_rdata),
    .bist_enable (bist_enable),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata)
  );

  assign idle = state == IDLE && fifo_empty && !thk_valid;

endmodule
