// Gate double buffer

module gate_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gate_wen,
  input  logic [7:0]  gate_waddr,
  input  logic [31:0] gate_wdata,
  input  logic        gate_commit,
  input  logic [15:0] gate_line,
  input  logic [7:0]  gate_column,
  input  logic        gate_new_line,
  output logic        gate_release,

  output logic        next_full,
  output logic [15:0] next_line,
  output logic [7:0]  next_column,
  output logic        next_new_line,
  output logic        any_full,
  input  logic        take,
  input  logic        read,
  input  logic [7:0]  read_addr,
  input  logic        read_last,
  output logic [31:0] read_data,

  input  logic [1:0]  bist_enable,
  input  logic [1:0]  bist_read,
  input  logic [1:0]  bist_write,
  input  logic [15:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic        write_pending;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        commit_pending;
  logic        fill_buffer;
  logic        next_buffer;
  logic        active_buffer;
  logic [1:0]  full;
  logic [15:0] tag_line [2];
  logic [7:0]  tag_column [2];
  logic [1:0]  tag_new_line;
  logic [31:0] rdata [2];

  // Register the write bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending  <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      write_pending  <= gate_wen;
      commit_pending <= gate_commit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      write_data <= 32'd0;
    end else if (gate_wen) begin
      write_addr <= gate_waddr;
      write_data <= gate_wdata;
    end
  end

  // Capture tags of the committed gate
  // Tags are taken one cycle before the buffer is marked full, so that the
  // tracker has settled its context choice when the sequencer sees it.
  for (genvar b = 0; b < 2; b++) begin : g_tags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_line[b]     <= 16'd0;
        tag_column[b]   <= 8'd0;
        tag_new_line[b] <= 1'b0;
      end else if (gate_commit && fill_buffer == b) begin
        tag_line[b]     <= gate_line;
        tag_column[b]   <= gate_column;
        tag_new_line[b] <= gate_new_line;
      end
    end
  end

  // Fill the buffers in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
    end else if (commit_pending) begin
      fill_buffer <= ~fill_buffer;
    end
  end

  // Hand buffers to the sequencer in turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_buffer   <= 1'b0;
      active_buffer <= 1'b0;
    end else if (take) begin
      next_buffer   <= ~next_buffer;
      active_buffer <= next_buffer;
    end
  end

  // Mark full on commit, empty after the last read
  for (genvar b = 0; b < 2; b++) begin : g_full
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full[b] <= 1'b0;
      end else if (commit_pending && fill_buffer == b) begin
        full[b] <= 1'b1;
      end else if (read_last && active_buffer == b) begin
        full[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_release <= 1'b0;
    end else begin
      gate_release <= read_last;
    end
  end

  // Connect the macros
  for (genvar b = 0; b < 2; b++) begin : g_ram
    logic ram_write;
    logic ram_read;

    assign ram_write = write_pending && fill_buffer == b;
    assign ram_read  = read && active_buffer == b;

    sram_256x32 ram (
      .clk         (clk),
      .read        (ram_read),
      .write       (ram_write),
      .addr        (ram_write ? write_addr : read_addr),
      .wdata       (write_data),
      .rdata       (rdata[b]),
      .bist_enable (bist_enable[b]),
      .bist_read   (bist_read[b]),
      .bist_write  (bist_write[b]),
      .bist_addr   (bist_addr[8*b +: 8]),
      .bist_wdata  (bist_wdata[32*b +: 32])
    );

    assign bist_rdata[32*b +: 32] = rdata[b];
  end

  // Present the next gate and the active read data
  assign next_full     = full[next_buffer];
  assign next_line     = tag_line[next_buffer];
  assign next_column   = tag_column[next_buffer];
  assign next_new_line = tag_new_line[next_buffer];
  assign any_full      = full[0] | full[1];
  assign read_data     = rdata[active_buffer];

endmodule
