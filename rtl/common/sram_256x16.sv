// 256x16 single-port SRAM

module sram_256x16 (
  input  logic          clk,
  input  logic          read,
  input  logic          write,
  input  logic [7:0]    addr,
  input  logic [15:0]   wdata,
  output logic [15:0]   rdata,
  input  logic          bist_enable,
  input  logic          bist_read,
  input  logic          bist_write,
  input  logic [7:0]    bist_addr,
  input  logic [15:0]   bist_wdata
);

  logic [15:0] macro_dout;
  logic        read_pending;

  RM_IHPSG13_1P_256x16_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read | bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({16{1'b1}})
  );

  // Mark the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= read | bist_read;
  end

  // Capture the macro output
  // Keep this register free of reset and input logic, because the read takes
  // up to 5.46 ns of the 7.35 ns cycle at the slow corner.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
