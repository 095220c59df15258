// SRAM BIST port monitor

module sram_monitor #(
  parameter int WORDS = 256
) (
  input logic        clk,
  input logic        bist_enable,
  input logic        memory_enable,
  input logic        write,
  input logic        read,
  input logic [7:0]  address,
  input logic [31:0] cycle
);

  bit written [WORDS];
  bit checked [WORDS];
  int writes = 0;
  int reads = 0;
  int unknown = 0;
  int first_cycle = -1;
  int last_cycle = -1;

  // Count accesses through the BIST port
  always @(posedge clk) begin
    if (bist_enable === 1'b1 && memory_enable !== 1'b0 && (write !== 1'b0 || read !== 1'b0)) begin
      // Reduce with XOR to find unknown bits, because $isunknown of a
      // concatenation reports unknown in Icarus whatever its bits are
      if ((^{memory_enable, write, read, address}) === 1'bx) begin
        unknown++;
      end else begin
        if (write) begin
          writes++;
          written[address] = 1'b1;
        end
        if (read) begin
          reads++;
          checked[address] = 1'b1;
        end
      end
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
    end
  end

  // Print one line for the script
  task automatic report(input string path);
    int addresses_written = 0;
    int addresses_read = 0;
    for (int word = 0; word < WORDS; word++) begin
      addresses_written += written[word];
      addresses_read += checked[word];
    end
    $display("mbist_tb: monitor %0s writes %0d reads %0d written %0d read %0d words %0d unknown %0d first %0d last %0d",
             path, writes, reads, addresses_written, addresses_read, WORDS, unknown, first_cycle, last_cycle);
  endtask

endmodule
