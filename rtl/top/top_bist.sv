// Memory BIST control

module top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        active,
  output logic        done,
  output logic [10:0] fail,
  output logic        window_bist_enable,
  output logic        window_bist_read,
  output logic        window_bist_write,
  output logic [7:0]  window_bist_address,
  output logic [15:0] window_bist_wdata,
  input  logic [15:0] window_rdata,
  output logic        cosine_bist_enable,
  output logic        cosine_bist_read,
  output logic        cosine_bist_write,
  output logic [7:0]  cosine_bist_address,
  output logic [31:0] cosine_bist_wdata,
  input  logic [31:0] cosine_rdata,
  output logic        previous_bist_enable,
  output logic        previous_bist_read,
  output logic        previous_bist_write,
  output logic [7:0]  previous_bist_address,
  output logic [63:0] previous_bist_wdata,
  input  logic [63:0] previous_rdata,
  output logic        lane_bist_start,
  input  logic [3:0]  lane_bist_done,
  input  logic [7:0]  lane_bist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    SETTLE,
    RUN
  } state_t;

  state_t state;
  logic   engine_start;
  logic   window_done;
  logic   window_fail;
  logic   cosine_done;
  logic   cosine_fail;
  logic   previous_done;
  logic   previous_fail;
  logic   finished;

  // Run the top memories and the lanes together
  // The lane clock gates open with active, one cycle before the lanes see
  // lane_bist_start, and their done flags are read only from RUN on.
  assign finished = state == RUN && window_done && cosine_done && previous_done && lane_bist_done == 4'hF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= RUN;
        end
        default: begin
          if (finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (active != (state != IDLE || start)) begin
      active <= state != IDLE || start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_start    <= 1'b0;
      lane_bist_start <= 1'b0;
    end else if (engine_start || (state == IDLE && start)) begin
      engine_start    <= state == IDLE && start;
      lane_bist_start <= state == IDLE && start;
    end
  end

  // Test the top memories
  march_engine #(
    .WIDTH (16)
  ) u_window_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (engine_start),
    .bist_enable (window_bist_enable),
    .bist_read   (window_bist_read),
    .bist_write  (window_bist_write),
    .bist_addr   (window_bist_address),
    .bist_wdata  (window_bist_wdata),
    .rdata       (window_rdata),
    .done        (window_done),
    .fail        (window_fail)
  );

  march_engine #(
    .WIDTH (32)
  ) u_cosine_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (engine_start),
    .bist_enable (cosine_bist_enable),
    .bist_read   (cosine_bist_read),
    .bist_write  (cosine_bist_write),
    .bist_addr   (cosine_bist_address),
    .bist_wdata  (cosine_bist_wdata),
    .rdata       (cosine_rdata),
    .done        (cosine_done),
    .fail        (cosine_fail)
  );

  march_engine #(
    .WIDTH (64)
  ) u_previous_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (engine_start),
    .bist_enable (previous_bist_enable),
    .bist_read   (previous_bist_read),
    .bist_write  (previous_bist_write),
    .bist_addr   (previous_bist_address),
    .bist_wdata  (previous_bist_wdata),
    .rdata       (previous_rdata),
    .done        (previous_done),
    .fail        (previous_fail)
  );

  // Keep the verdict until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 11'd0;
    end else if (finished || (state == IDLE && start)) begin
      done <= finished;
      fail <= finished ? {lane_bist_fail, previous_fail, cosine_fail, window_fail} : 11'd0;
    end
  end

endmodule
