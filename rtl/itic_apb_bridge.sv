// APB clock-crossing bridge

module itic_apb_bridge (
  input  logic        clk,
  input  logic        rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pclk,
  input  logic        prst,
  input  logic        pport_close,
  input  logic        clk_reset_seen,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [9:0]  cmd_address,
  output logic [11:0] cmd_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    REQUEST,
    ACK_LOW,
    ERROR_DONE
  } bridge_state_t;

  bridge_state_t state;
  logic          request;
  logic          held_write;
  logic [9:0]    held_address;
  logic [11:0]   held_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]    ack_sync;
  // verilator lint_on UNUSEDSIGNAL
  logic          ack_seen;
  logic          acknowledge;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]    request_sync;
  // verilator lint_on UNUSEDSIGNAL
  logic          request_seen;
  logic          request_last;

  // Hold the access while the request is raised
  always_ff @(posedge pclk) begin
    if (prst) begin
      held_write <= 1'b0;
      held_address <= '0;
      held_wdata <= '0;
    end else if ((state == IDLE) & apb_psel & apb_penable) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr[11:2];
      held_wdata <= apb_pwdata[11:0];
    end
  end

  // Run the four-phase handshake on the pclk side
  // After presetn the sequence starts in ACK_LOW, because an acknowledge of a cut-off request may still be high.
  itic_sync #(.STAGES(2)) u_ack_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  assign ack_seen = ack_sync[1];

  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= ACK_LOW;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel & apb_penable) begin
            state <= START;
          end
        end
        START: begin
          if (clk_reset_seen) begin
            state <= ERROR_DONE;
          end else begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (clk_reset_seen | ack_seen) begin
            state <= ACK_LOW;
            request <= 1'b0;
          end
        end
        ACK_LOW: begin
          if (~ack_seen & ~apb_pready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Complete the APB access
  always_ff @(posedge pclk) begin
    if (pport_close) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= ((state == START) & clk_reset_seen) | ((state == REQUEST) & (clk_reset_seen | ack_seen));
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (((state == START) | (state == REQUEST)) & clk_reset_seen) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b1;
    end else if ((state == REQUEST) & ack_seen) begin
      apb_prdata <= resp_rdata;
      apb_pslverr <= resp_err;
    end
  end

  // Take a rising request on the clk side
  // The edge detector resets to 1, so a request that stayed high across a clk reset is never taken.
  itic_sync #(.STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign request_seen = request_sync[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_seen;
    end
  end

  assign cmd_valid = request_seen & ~request_last & ~rst;
  assign cmd_write = held_write;
  assign cmd_address = held_address;
  assign cmd_wdata = held_wdata;

  // Raise the acknowledge once the response is registered and drop it after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (resp_valid) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
