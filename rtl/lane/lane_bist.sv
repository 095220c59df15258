// Lane memory BIST

module lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  output logic        bist_active,
  output logic        bist_done,
  output logic [1:0]  bist_fail,

  output logic [1:0]  ram_enable,
  output logic [1:0]  ram_read,
  output logic [1:0]  ram_write,
  output logic [15:0] ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  logic [1:0] done;

  // Test both buffers side by side
  for (genvar b = 0; b < 2; b++) begin : g_engine
    march_engine #(
      .WIDTH (32)
    ) engine (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (bist_start),
      .bist_enable (ram_enable[b]),
      .bist_read   (ram_read[b]),
      .bist_write  (ram_write[b]),
      .bist_addr   (ram_addr[8*b +: 8]),
      .bist_wdata  (ram_wdata[32*b +: 32]),
      .rdata       (ram_rdata[32*b +: 32]),
      .done        (done[b]),
      .fail        (bist_fail[b])
    );
  end

  assign bist_done = done[0] & done[1];

  // Hold the sequencer off from start to finish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else if (bist_start) begin
      bist_active <= 1'b1;
    end else if (bist_done) begin
      bist_active <= 1'b0;
    end
  end

endmodule
