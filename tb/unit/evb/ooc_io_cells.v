// Fabric stand-in for the accept input cell in out-of-context runs

module ooc_input_register (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);

  reg rising, falling;

  // Start the bx paths at a register, as the input cell does
  always @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else     falling <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, rising} <= 3'b000;
    else     {Q0, Q1, rising} <= {rising, falling, D};

endmodule
