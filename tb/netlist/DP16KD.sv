// ECP5 block RAM model
`timescale 1ps/1ps

// Only the modes that Yosys maps memories to are modelled: both ports of one
// width up to 18 bits, or 36 bits written on port A and read on port B, with
// no output register and no initial contents. Any other setting stops the
// simulation, so that a netlist never runs on a mode that is not modelled.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter integer WID = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer ADDRESS_LOW = WIDTH >= 36 ? 5 : WIDTH >= 18 ? 4 : WIDTH >= 9 ? 3 : WIDTH >= 4 ? 2 :
                                   WIDTH >= 2 ? 1 : 0;
  localparam integer DEPTH = 1 << (14 - ADDRESS_LOW);

  // Check the settings
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "DP16KD model: port widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: the output register is not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: reset mode %s is not modelled", RESETMODE);
    if (|{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
              INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
              INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
              INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
              INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
              INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
              INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
              INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F})
      $fatal(1, "DP16KD model: initial contents are not modelled");
  end

  // Gather the pins
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  reg  [17:0] data_out_a = 18'd0;
  reg  [17:0] data_out_b = 18'd0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // Decode clocks, chip selects and resets
  function automatic [2:0] decode(input [39:0] text);
    for (int i = 0; i < 3; i++)
      decode[i] = text[8*i +: 8] == "1";
  endfunction

  wire clock_a  = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b  = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;
  wire sync_reset_a  = RESETMODE == "SYNC" && RSTA;
  wire sync_reset_b  = RESETMODE == "SYNC" && RSTB;

  if (WIDTH == 36) begin : wide

    // Write 36 bits on port A with four byte enables in ADA3 to ADA0
    reg [35:0] memory [0:DEPTH-1];

    initial
      for (int i = 0; i < DEPTH; i++)
        memory[i] = 36'd0;

    always @(posedge clock_a)
      if (enable_a && WEA)
        for (int lane = 0; lane < 4; lane++)
          if (address_a[lane])
            memory[address_a[13:5]][9*lane +: 9] <= {data_in_b, data_in_a}[9*lane +: 9];

    // Read 36 bits on port B, the low half on DOA
    always @(posedge clock_b or posedge async_reset_b)
      if (async_reset_b)
        {data_out_b, data_out_a} <= 36'd0;
      else if (sync_reset_b)
        {data_out_b, data_out_a} <= 36'd0;
      else if (enable_b)
        {data_out_b, data_out_a} <= memory[address_b[13:5]];

    always @(posedge clock_b)
      if (enable_b && WEB)
        $fatal(1, "DP16KD model: a write on port B is not modelled at 36 bits");

  end else begin : narrow

    // Both ports read and write WIDTH bits, with two byte enables in AD1 and AD0 at 18 bits
    reg [WIDTH-1:0] memory [0:DEPTH-1];

    initial
      for (int i = 0; i < DEPTH; i++)
        memory[i] = '0;

    // Keep the byte whose enable is low, at 18 bits
    function automatic [17:0] merge(input [17:0] old, input [17:0] data, input [13:0] address);
      merge = data;
      if (WIDTH == 18) begin
        if (!address[0]) merge[8:0]  = old[8:0];
        if (!address[1]) merge[17:9] = old[17:9];
      end
    endfunction

    wire [17:0] word_a = 18'(memory[address_a[13:ADDRESS_LOW]]);
    wire [17:0] word_b = 18'(memory[address_b[13:ADDRESS_LOW]]);
    wire [17:0] written_a = merge(word_a, data_in_a, address_a);
    wire [17:0] written_b = merge(word_b, data_in_b, address_b);

    // Write, but never in a cycle with a synchronous reset, as the device
    always @(posedge clock_a)
      if (enable_a && WEA && !sync_reset_a)
        memory[address_a[13:ADDRESS_LOW]] <= written_a[WIDTH-1:0];

    always @(posedge clock_b)
      if (enable_b && WEB && !sync_reset_b)
        memory[address_b[13:ADDRESS_LOW]] <= written_b[WIDTH-1:0];

    // Read in the write mode of each port
    always @(posedge clock_a or posedge async_reset_a)
      if (async_reset_a || sync_reset_a)
        data_out_a <= 18'd0;
      else if (enable_a && WEA && WRITEMODE_A == "WRITETHROUGH")
        data_out_a <= 18'(written_a[WIDTH-1:0]);
      else if (enable_a && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
        data_out_a <= word_a;

    always @(posedge clock_b or posedge async_reset_b)
      if (async_reset_b || sync_reset_b)
        data_out_b <= 18'd0;
      else if (enable_b && WEB && WRITEMODE_B == "WRITETHROUGH")
        data_out_b <= 18'(written_b[WIDTH-1:0]);
      else if (enable_b && (!WEB || WRITEMODE_B == "READBEFOREWRITE"))
        data_out_b <= word_b;

  end

endmodule
