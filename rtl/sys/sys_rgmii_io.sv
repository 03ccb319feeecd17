// RGMII pins

module sys_rgmii_io
  import regmap_pkg::*;
(
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [3:0] rxd_rise,
  output logic [3:0] rxd_fall,
  output logic       rx_ctl_rise,
  output logic       rx_ctl_fall,

  input  logic       sys_clk,
  input  logic       sys90_clk,
  input  logic       sys_rst,
  input  logic [6:0] rx_delay,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

  localparam logic [6:0] DELAY_DEFAULT = RESET_SYS_RX_DELAY[6:0];

  // Step the receive delays towards rx_delay, one tap per 8 sys cycles, after
  // LOADN has held them at the default through the sys reset. DIRECTION
  // settles two cycles before MOVE rises and holds three cycles after it
  // falls, since it is not known on which edge of MOVE the cell takes it.
  logic [6:0] tap;
  logic [2:0] step;
  logic       moving, delay_keep, delay_move, delay_down;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      tap        <= DELAY_DEFAULT;
      step       <= '0;
      moving     <= 1'b0;
      delay_keep <= 1'b0;
      delay_move <= 1'b0;
      delay_down <= 1'b0;
    end else begin
      delay_keep <= 1'b1;
      step       <= step + 1'b1;

      if (step == 3'd0) begin
        moving     <= rx_delay != tap;
        delay_down <= rx_delay < tap;
      end

      if (step == 3'd2) delay_move <= moving;
      if (step == 3'd5) begin
        delay_move <= 1'b0;
        if (moving) tap <= delay_down ? tap - 1'b1 : tap + 1'b1;
      end
    end
  end

  // Delay and capture both edges of the receive pins
  logic [4:0] receive_pins, receive_delayed;
  logic [4:0] receive_rise, receive_fall;

  assign receive_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : receive_bit
    DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(int'(DELAY_DEFAULT))
    ) delay (
      .A(receive_pins[i]),
      .LOADN(delay_keep),
      .MOVE(delay_move),
      .DIRECTION(delay_down),
      .Z(receive_delayed[i]),
      .CFLAG()
    );

    IDDRX1F capture (
      .D(receive_delayed[i]),
      .SCLK(rx_clk),
      .RST(rx_rst),
      .Q0(receive_rise[i]),
      .Q1(receive_fall[i])
    );
  end

  assign rxd_rise    = receive_rise[3:0];
  assign rxd_fall    = receive_fall[3:0];
  assign rx_ctl_rise = receive_rise[4];
  assign rx_ctl_fall = receive_fall[4];

  // Drive the low nibble after the rising edge and the high nibble after the falling edge
  for (genvar i = 0; i < 4; i++) begin : transmit_data
    ODDRX1F drive (
      .SCLK(sys_clk),
      .RST(sys_rst),
      .D0(tx_data[i]),
      .D1(tx_data[i + 4]),
      .Q(rgmii_txd[i])
    );
  end

  ODDRX1F drive_control (
    .SCLK(sys_clk),
    .RST(sys_rst),
    .D0(tx_en),
    .D1(tx_en),
    .Q(rgmii_tx_ctl)
  );

  // Forward the clock from the 90-degree phase, so that its edges sit in the middle of the data
  // Its register is released in its own clock.
  logic clock_rst;

  sys_reset_sync clock_reset (.clk(sys90_clk), .reset_request(sys_rst), .rst(clock_rst));

  ODDRX1F drive_clock (
    .SCLK(sys90_clk),
    .RST(clock_rst),
    .D0(1'b1),
    .D1(1'b0),
    .Q(rgmii_txc)
  );

endmodule
