// Gate buffer SRAM with a stuck data bit

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_data;

  // Select the port
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;

  // Store with bit 9 stuck at 0
  wire [31:0] stored = ((memory[address] & ~mask) | (data & mask)) & 32'hFFFF_FDFF;

  always @(posedge A_CLK) begin
    if (enable && write) begin
      memory[address] <= stored;
      if (read)
        read_data <= stored;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
