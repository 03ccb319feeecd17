// Reset sequencer

module sys_reset_control #(
  parameter int STRETCH_CYCLES = 63,
  parameter int STEP_CYCLES    = 15
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        bunch_present,
  input  logic        left_locked,
  input  logic        right_locked,
  input  logic [19:0] settle_cycles,

  input  logic [4:0]  soft_reset,
  input  logic        sys_reset_request,
  input  logic [4:0]  domain_reset,

  output logic        pll_reset,
  output logic        eclk_stop_l,
  output logic        eclk_stop_r,
  output logic        divider_reset_l,
  output logic        divider_reset_r,

  output logic [4:0]  reset_request,
  output logic [3:0]  bridge_request,
  output logic [2:0]  fifo_request,
  output logic [4:0]  domain_ready,
  output logic [1:0]  state,
  output logic [1:0]  locked,
  output logic        bunch_loss,
  output logic        lock_loss,
  output logic [1:0]  lock_loss_events,
  output logic [5:0]  reset_events
);

  localparam logic [1:0] LOST    = 2'd0;
  localparam logic [1:0] LOCKING = 2'd1;
  localparam logic [1:0] SYNC    = 2'd2;
  localparam logic [1:0] RUN     = 2'd3;

  logic [4:0]  released;
  logic        both_locked;
  logic [1:0]  step;
  logic        present_last;

  sys_sync_bit #(.WIDTH(2)) lock_sync (
    .clk(clk), .rst(rst), .d({right_locked, left_locked}), .q(locked)
  );
  // Take in each domain's reset and invert it in sys, so that the synchronizer samples a register
  logic [4:0] in_reset;

  sys_sync_bit #(.WIDTH(5), .RESET_VALUE('1)) released_sync (
    .clk(clk), .rst(rst), .d(domain_reset), .q(in_reset)
  );

  assign released = ~in_reset;

  assign both_locked = &locked;

  // Count the settle time apart from the short steps, and compare it a cycle early
  // The flag also needs the lock in the cycle it was formed, so a one-cycle lock glitch clears it.
  logic [19:0] settle_count;
  logic        settled;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle_count <= '0;
      settled      <= 1'b0;
    end else begin
      if (state != LOCKING || !both_locked) settle_count <= '0;
      else if (settle_count != 20'hFFFFF)   settle_count <= settle_count + 1'b1;
      settled <= state == LOCKING && both_locked && settle_count >= settle_cycles;
    end
  end

  // Sequence the bunch-clock domains
  logic [4:0] timer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= LOST;
      timer        <= '0;
      step         <= '0;
      bunch_loss   <= 1'b0;
      lock_loss    <= 1'b0;
      present_last <= 1'b0;
    end else begin
      bunch_loss <= 1'b0;
      lock_loss  <= 1'b0;

      // Flag every loss of the bunch clock, whatever state the sequence is in
      present_last <= bunch_present;
      if (present_last && !bunch_present) bunch_loss <= 1'b1;

      if (state != LOST && !bunch_present) begin
        state <= LOST;
        timer <= '0;
      end else if ((state == SYNC || state == RUN) && !both_locked) begin
        state     <= LOST;
        timer     <= '0;
        lock_loss <= 1'b1;
      end else begin
        case (state)
          LOST: begin
            // Hold the PLL reset for at least STEP_CYCLES
            if (timer != 5'(STEP_CYCLES)) timer <= timer + 1'b1;
            else if (bunch_present) begin
              state <= LOCKING;
              timer <= '0;
            end
          end

          LOCKING: begin
            // Wait for both locks to hold for the settle time
            if (settled && both_locked) begin
              state <= SYNC;
              timer <= '0;
              step  <= '0;
            end
          end

          SYNC: begin
            // Release the divider with the edge clock stopped, then restart the edge clock
            if (timer != 5'(STEP_CYCLES)) timer <= timer + 1'b1;
            else begin
              timer <= '0;
              step  <= step + 1'b1;
              if (step == 2'd2) state <= RUN;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // Register the clock controls
  // They reach asynchronous inputs of the PLLs, ECLKSYNCB and CLKDIVF cells, and a decode of
  // the state can pass through a wrong state for an instant when two of its bits change.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pll_reset       <= 1'b1;
      eclk_stop_l     <= 1'b1;
      divider_reset_l <= 1'b1;
    end else begin
      pll_reset       <= state == LOST;
      eclk_stop_l     <= state != RUN && !(state == SYNC && step == 2'd2);
      divider_reset_l <= state != RUN && !(state == SYNC && step != 2'd0);
    end
  end

  assign eclk_stop_r     = eclk_stop_l;
  assign divider_reset_r = divider_reset_l;

  // Stretch the soft resets
  logic [4:0][5:0] stretch;
  logic [4:0]      stretching;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stretch <= '0;
    end else begin
      for (int d = 0; d < 5; d++) begin
        if (soft_reset[d])       stretch[d] <= 6'(STRETCH_CYCLES);
        else if (stretch[d] != 0) stretch[d] <= stretch[d] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 5; d++) stretching[d] = stretch[d] != 0;
  end

  // Request and report the domain resets
  // Every request leaves a register, because each one sets reset synchronizers asynchronously.
  // The bridge halves also follow the sys reset, and a FIFO between core and another domain
  // is reset from one request on both sides, so that both pointers are cleared at once.
  localparam int BX     = 0;
  localparam int CORE   = 1;
  localparam int SCLK_L = 2;
  localparam int SCLK_R = 3;
  localparam int RX     = 4;

  logic [4:0] request_next;

  assign request_next[3:0] = {4{state != RUN}} | stretching[3:0];
  assign request_next[RX]  = sys_reset_request | stretching[RX];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_request  <= '1;
      bridge_request <= '1;
      fifo_request   <= '1;
      domain_ready   <= '0;
    end else begin
      reset_request  <= request_next;
      bridge_request <= request_next[3:0] | {4{sys_reset_request}};
      fifo_request   <= {request_next[CORE] | request_next[SCLK_R], request_next[CORE] | request_next[SCLK_L],
                         request_next[CORE] | request_next[BX]};
      domain_ready   <= ~request_next & released;
    end
  end

  // Flag the lock losses of each PLL and the resets of each domain for their counters
  // The edge detect runs on the power-on reset, so the reset at power-up is not counted.
  logic [5:0] requests, request_last;

  assign requests = {sys_reset_request, reset_request};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request_last <= '1;
    else     request_last <= requests;
  end

  assign lock_loss_events = {2{state == SYNC || state == RUN}} & ~locked;
  assign reset_events     = requests & ~request_last;

endmodule
