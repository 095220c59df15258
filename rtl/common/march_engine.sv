// March C- memory test

module march_engine #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             bist_enable,
  output logic             bist_read,
  output logic             bist_write,
  output logic [7:0]       bist_addr,
  output logic [WIDTH-1:0] bist_wdata,
  input  logic [WIDTH-1:0] rdata,
  output logic             done,
  output logic             fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ACCESS,
    LEAVE,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       check_stage1;
  logic       check_stage2;
  logic       expect_stage1;
  logic       expect_stage2;
  logic       fail_q;
  logic       done_q;

  logic running;
  logic accessing;
  logic two_ops;
  logic descending;
  logic last_op;
  logic last_address;
  logic last_element;
  logic mismatch;

  // Decode the element
  // Elements 0 to 5 are up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
  // up(r0). Odd elements write ones and even ones write zeros, and every
  // read expects the complement of its element's lowest bit.
  assign running      = phase != IDLE;
  assign accessing    = phase == ACCESS;
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_op      = !two_ops || second_op;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_element = element == 3'd5;

  // Drive the BIST port
  assign bist_read  = accessing && (last_element || (two_ops && !second_op));
  assign bist_write = accessing && (element == 3'd0 || (two_ops && second_op));
  assign bist_addr  = address;
  assign bist_wdata = {WIDTH{element[0]}};

  // Step through phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
          end
        end
        ENTER: begin
          phase <= ACCESS;
        end
        ACCESS: begin
          if (last_op && last_address && last_element) begin
            phase <= LEAVE;
          end
        end
        LEAVE: begin
          phase <= DRAIN;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Hold the macro in BIST from one idle cycle before the first access to one after the last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
    end else if (phase == IDLE && start) begin
      bist_enable <= 1'b1;
    end else if (phase == LEAVE) begin
      bist_enable <= 1'b0;
    end
  end

  // Advance operation, address and element
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else if (phase == IDLE && start) begin
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else if (accessing) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (!last_element) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  // Track reads to their data two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1  <= 1'b0;
      check_stage2  <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
    end else if (running) begin
      check_stage1  <= bist_read;
      check_stage2  <= check_stage1;
      expect_stage1 <= ~element[0];
      expect_stage2 <= expect_stage1;
    end
  end

  // Compare read data
  assign mismatch = check_stage2 && rdata != {WIDTH{expect_stage2}};

  // Collect the verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
      done_q <= 1'b0;
    end else if (phase == IDLE && start) begin
      fail_q <= 1'b0;
      done_q <= 1'b0;
    end else if (running) begin
      if (mismatch) begin
        fail_q <= 1'b1;
      end
      if (phase == DRAIN) begin
        done_q <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule
