// Asynchronous input check design

module async_inputs (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic       reference,
  input  logic       pad,
  output logic [6:0] seen
);

  // Start clock_a from its initial values
  logic [1:0] start = 2'b11;
  logic       reset_a;

  always_ff @(posedge clock_a) start <= {start[0], 1'b0};

  assign reset_a = start[1];

  // Step a state and register every control from it
  logic [1:0] state;
  logic       pll_reset, edge_stop, divider_reset, flag, request_b, request_divided;

  always_ff @(posedge clock_a or posedge reset_a) begin
    if (reset_a) begin
      state           <= 2'd0;
      pll_reset       <= 1'b1;
      edge_stop       <= 1'b1;
      divider_reset   <= 1'b1;
      flag            <= 1'b0;
      request_b       <= 1'b1;
      request_divided <= 1'b1;
    end else begin
      state           <= state + 2'd1;
      pll_reset       <= state == 2'd0;
      edge_stop       <= state == 2'd1;
      divider_reset   <= state[1];
      flag            <= state == 2'd2;
      request_b       <= state == 2'd3;
      request_divided <= state == 2'd0;
    end
  end

  // Connect the controls, one line each
  logic pll_reset_pin, flag_in, chain_request;

  assign pll_reset_pin = pll_reset;
  assign flag_in       = flag;
  assign chain_request = request_b;

  // Clocks from the reference
  logic fast_clk, edge_clk, divided_clk, lock, delay_move;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(4)
  ) pll (
    .CLKI(reference), .CLKFB(fast_clk), .RST(pll_reset_pin), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(fast_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB edge_sync (.ECLKI(fast_clk), .STOP(edge_stop), .ECLKO(edge_clk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(divided_clk));

  // Synchronize the flag into clock_b
  (* async_reg = "true" *) logic [1:0] flag_sync;

  always_ff @(posedge clock_b) flag_sync <= {flag_sync[0], flag_in};

  // Synchronize the reset requests
  (* async_reg = "true" *) logic [1:0] chain_b;
  (* async_reg = "true" *) logic [1:0] chain_divided;

  always_ff @(posedge clock_b or posedge chain_request) begin
    if (chain_request) chain_b <= '1;
    else               chain_b <= {chain_b[0], 1'b0};
  end

  always_ff @(posedge divided_clk or posedge request_divided) begin
    if (request_divided) chain_divided <= '1;
    else                 chain_divided <= {chain_divided[0], 1'b0};
  end

  // Receive the pad on the divided clock
  logic       pad_delayed;
  logic [3:0] gear;

  always_ff @(posedge divided_clk or posedge chain_divided[1]) begin
    if (chain_divided[1]) delay_move <= 1'b0;
    else                  delay_move <= !delay_move;
  end

  DELAYF delay (.A(pad), .LOADN(1'b1), .MOVE(delay_move), .DIRECTION(1'b0), .Z(pad_delayed), .CFLAG());

  IDDRX2F gearbox (
    .D(pad_delayed), .SCLK(divided_clk), .ECLK(edge_clk), .RST(chain_divided[1]), .ALIGNWD(1'b0),
    .Q3(gear[3]), .Q2(gear[2]), .Q1(gear[1]), .Q0(gear[0])
  );

  // Register the outputs in clock_b
  logic [3:0] gear_b;

  always_ff @(posedge divided_clk) gear_b <= gear;

  assign seen = {lock, flag_sync[1], chain_b[1], gear_b};

endmodule
