// Register bridge from sys to another domain

module sys_reg_bridge #(
  parameter int TIMEOUT_CYCLES = 255,
  parameter int TARGET_TIMEOUT = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        target_ready,

  input  logic        req,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        err,

  input  logic        target_clk,
  input  logic        target_rst,
  output logic        target_req,
  output logic        target_we,
  output logic [15:0] target_addr,
  output logic [31:0] target_wdata,
  input  logic        target_ack,
  input  logic [31:0] target_rdata,
  input  logic        target_err
);

  // Sys side
  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WAIT  = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  logic [1:0]  state;
  logic        request_toggle;
  logic        answer_toggle_sync;
  logic [7:0]  timer;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        answer_err;

  sys_sync_bit answer_sync (.clk(clk), .rst(rst), .d(answer_toggle), .q(answer_toggle_sync));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      request_toggle <= 1'b0;
      timer          <= '0;
      hold_we        <= 1'b0;
      hold_addr      <= '0;
      hold_wdata     <= '0;
      ack            <= 1'b0;
      err            <= 1'b0;
    end else begin
      ack <= 1'b0;
      err <= 1'b0;

      // Answer at once while the target is held in reset
      // The target half is reset with its domain, so both toggles restart at zero.
      if (!target_ready) begin
        request_toggle <= 1'b0;
        if (state == WAIT) begin
          ack <= 1'b1;
          err <= 1'b1;
        end
        state <= IDLE;
        if (req) begin
          ack <= 1'b1;
          err <= 1'b1;
        end
      end else begin
        case (state)
          IDLE: if (req) begin
            hold_we        <= we;
            hold_addr      <= addr;
            hold_wdata     <= wdata;
            request_toggle <= !request_toggle;
            timer          <= '0;
            state          <= WAIT;
          end

          WAIT: begin
            timer <= timer + 1'b1;
            if (answer_toggle_sync == request_toggle) begin
              ack   <= 1'b1;
              err   <= answer_err;
              state <= IDLE;
            end else if (timer == 8'(TIMEOUT_CYCLES)) begin
              ack   <= 1'b1;
              err   <= 1'b1;
              state <= DRAIN;
            end
          end

          default: begin
            // Refuse new requests until the late answer has come back
            if (answer_toggle_sync == request_toggle) state <= IDLE;
            if (req) begin
              ack <= 1'b1;
              err <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Give the read data only with its acknowledge and zero otherwise, so that sys can merge
  // the answers with an OR
  // It needs no reset, because the state is idle in reset and zeros it in the first cycle.
  always_ff @(posedge clk) begin
    rdata <= target_ready && state == WAIT && answer_toggle_sync == request_toggle ? answer_rdata : '0;
  end

  // Target side
  // hold_we, hold_addr and hold_wdata are stable from before the toggle until the answer.
  logic       request_toggle_sync;
  logic       request_seen;
  logic       target_busy;
  logic [4:0] target_timer;

  sys_sync_bit request_sync (
    .clk(target_clk), .rst(target_rst), .d(request_toggle), .q(request_toggle_sync)
  );

  always_ff @(posedge target_clk or posedge target_rst) begin
    if (target_rst) begin
      request_seen  <= 1'b0;
      target_busy   <= 1'b0;
      target_timer  <= '0;
      target_req    <= 1'b0;
      target_we     <= 1'b0;
      target_addr   <= '0;
      target_wdata  <= '0;
      answer_toggle <= 1'b0;
    end else begin
      target_req <= 1'b0;

      if (!target_busy && request_toggle_sync != request_seen) begin
        request_seen <= request_toggle_sync;
        target_busy  <= 1'b1;
        target_timer <= '0;
        target_req   <= 1'b1;
        target_we    <= hold_we;
        target_addr  <= hold_addr;
        target_wdata <= hold_wdata;
      end else if (target_busy) begin
        target_timer <= target_timer + 1'b1;
        if (target_ack || target_timer == 5'(TARGET_TIMEOUT)) begin
          answer_toggle <= !answer_toggle;
          target_busy   <= 1'b0;
        end
      end
    end
  end

  // Keep the answer out of the target reset. Sys can still take a toggle
  // that crossed just before the reset, and it must then read the answer
  // that went with it, not a cleared one.
  always_ff @(posedge target_clk) begin
    if (target_busy && (target_ack || target_timer == 5'(TARGET_TIMEOUT))) begin
      answer_rdata <= target_ack ? target_rdata : '0;
      answer_err   <= target_ack ? target_err : 1'b1;
    end
  end

endmodule
