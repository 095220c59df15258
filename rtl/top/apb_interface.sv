// APB interface

module apb_interface (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_down
);

  localparam logic [31:0] ID_VALUE = 32'h4B54_0002;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic       core_down_sync;
  logic [9:0] word;
  logic       is_id;
  logic       is_register;
  logic       is_table;
  logic       start;
  logic       local_answer;
  logic       core_done;
  logic       core_lost;

  // Synchronize the core's handshake and reset state
  bit_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Read the core as running after an APB reset
  // The synchronizer clears to 0, which means running, so an access right
  // after presetn alone is forwarded and not refused. An access forwarded to
  // a core that is still in reset ends with an error once core_down arrives.
  bit_sync u_core_down_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_down),
    .q     (core_down_sync)
  );

  // Decode the address
  assign word        = apb_paddr[11:2];
  assign is_id       = word == 10'd0;
  assign is_register = word[9:4] == 6'd0;
  assign is_table    = word[9:8] == 2'd1 || word[9:8] == 2'd2;

  // Answer ID, unmapped addresses and a core in reset here
  assign start        = state == IDLE && apb_psel;
  assign local_answer = is_id || !(is_register || is_table) || core_down_sync;
  assign core_done    = state == WAIT && request && acknowledge_sync;
  assign core_lost    = state == WAIT && core_down_sync;

  // Step the transfer
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start && local_answer) begin
      state <= RESPOND;
    end else if (start) begin
      state <= WAIT;
    end else if (core_done || core_lost) begin
      state <= RESPOND;
    end else if (state == RESPOND && (apb_penable || !apb_psel)) begin
      state <= IDLE;
    end
  end

  // Hold the request for the core
  // The held access has no reset. The core can still copy it for two clk
  // cycles after an APB reset has cleared the request, and a clear reaching
  // its bits at different times would turn it into another access.
  always_ff @(posedge pclk) begin
    if (start && !local_answer) begin
      request_write   <= apb_pwrite;
      request_address <= word;
      request_wdata   <= apb_pwdata;
    end
  end

  // Raise the request once the previous handshake has returned to idle
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (core_done || core_lost) begin
      request <= 1'b0;
    end else if (start && !local_answer && !acknowledge_sync) begin
      request <= 1'b1;
    end else if (state == WAIT && !request && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // Drive the response
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
    end else if (start && local_answer) begin
      apb_pready <= 1'b1;
    end else if (core_done || core_lost) begin
      apb_pready <= 1'b1;
    end else if (state == RESPOND && (apb_penable || !apb_psel)) begin
      apb_pready <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (start && local_answer) begin
      apb_prdata  <= is_id ? ID_VALUE : 32'd0;
      apb_pslverr <= !is_id;
    end else if (core_done) begin
      apb_prdata  <= response_error ? 32'd0 : response_rdata;
      apb_pslverr <= response_error;
    end else if (core_lost) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b1;
    end
  end

endmodule
