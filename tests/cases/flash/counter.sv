// Small image for the flash image test

module counter (
  input  logic oscillator,
  output logic accept_led
);

  logic [23:0] count = '0;

  always_ff @(posedge oscillator) count <= count + 1'b1;

  assign accept_led = count[23];

endmodule
