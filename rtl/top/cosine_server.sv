// Cosine table server

module cosine_server (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cos_req_valid,
  input  logic [31:0] cos_req_addr,
  output logic [3:0]  cos_req_ready,
  output logic [3:0]  cos_rsp_valid,
  output logic [31:0] cos_rsp_data,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic        table_grant,
  output logic        idle,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_wdata
);

  logic       burst_active;
  logic [1:0] burst_lane;
  logic [1:0] last_lane;
  logic       read_valid;
  logic [7:0] read_address;
  logic [1:0] read_lane;
  logic       data_valid;
  logic [1:0] data_lane;

  logic       arbitrate;
  logic       grant_table;
  logic       grant_burst;
  logic [1:0] next_lane;
  logic       take;
  logic       burst_end;

  // Arbitrate between bursts
  // APB goes first, and a burst then holds the table until its lane drops
  // cos_req_valid.
  assign arbitrate   = !burst_active && !table_grant;
  assign grant_table = arbitrate && table_request;
  assign grant_burst = arbitrate && !table_request && cos_req_valid != 4'd0;

  always_comb begin
    next_lane = last_lane;
    for (int step = 3; step >= 1; step--) begin
      if (cos_req_valid[2'(last_lane + 2'(step))]) begin
        next_lane = 2'(last_lane + 2'(step));
      end
    end
  end

  assign take      = burst_active && cos_req_valid[burst_lane];
  assign burst_end = burst_active && !cos_req_valid[burst_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_grant <= 1'b0;
    end else if (table_grant || grant_table) begin
      table_grant <= grant_table;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else if (grant_burst || burst_end) begin
      burst_active <= grant_burst;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_lane <= 2'd0;
      last_lane  <= 2'd3;
    end else if (grant_burst) begin
      burst_lane <= next_lane;
      last_lane  <= next_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_req_ready <= 4'd0;
    end else if (grant_burst || burst_end) begin
      for (int i = 0; i < 4; i++) begin
        cos_req_ready[i] <= grant_burst && next_lane == 2'(i);
      end
    end
  end

  // Read one word a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_valid || take) begin
      read_valid <= take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      read_lane    <= 2'd0;
    end else if (take) begin
      read_address <= cos_req_addr[8 * burst_lane +: 8];
      read_lane    <= burst_lane;
    end
  end

  sram_256x32 u_cosine_memory (
    .clk         (clk),
    .read        (read_valid || (table_grant && !table_write)),
    .write       (table_grant && table_write),
    .addr        (table_grant ? table_address : read_address),
    .wdata       (table_wdata),
    .rdata       (cos_rsp_data),
    .bist_enable (bist_enable),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata)
  );

  // Mark the response two cycles after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_lane  <= 2'd0;
    end else if (data_valid || read_valid) begin
      data_valid <= read_valid;
      data_lane  <= read_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_rsp_valid <= 4'd0;
    end else if (data_valid || cos_rsp_valid != 4'd0) begin
      for (int i = 0; i < 4; i++) begin
        cos_rsp_valid[i] <= data_valid && data_lane == 2'(i);
      end
    end
  end

  assign idle = !burst_active && !read_valid && !data_valid && cos_rsp_valid == 4'd0 && !table_grant;

endmodule
