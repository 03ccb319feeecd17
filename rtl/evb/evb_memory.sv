// Event buffer memories

module evb_memory (
  // core writes
  input  logic              write_clk,
  input  logic [11:0]       map_write,
  input  logic [9:0]        map_write_address,
  input  logic [12*36-1:0]  map_write_data,
  input  logic              jet_write,
  input  logic [9:0]        jet_write_address,
  input  logic [71:0]       jet_write_data,

  // sys reads, jet data two cycles and map data three cycles after the address
  input  logic              read_clk,
  input  logic [13:0]       map_addr,
  output logic [35:0]       map_data,
  input  logic [9:0]        jet_addr,
  output logic [71:0]       jet_data
);

  // Map word w = 32 g + i sits in bank BANK(i) at address 3 g + PHASE(i),
  // the phi of the column that completes it. Word 682 is written with
  // column 63 and sits at address 63 of bank 10.
  function automatic logic [3:0] bank_of(input logic [4:0] index);
    if (index < 5'd10)      return 4'(index);
    else if (index < 5'd12) return 4'(index);
    else if (index < 5'd21) return 4'(index - 5'd12);
    else if (index < 5'd24) return 4'(index - 5'd12);
    else                    return 4'(index - 5'd24);
  endfunction

  function automatic logic [1:0] phase_of(input logic [4:0] index);
    if (index < 5'd10)      return 2'd0;
    else if (index < 5'd21) return 2'd1;
    else                    return 2'd2;
  endfunction

  logic [3:0] map_slot;
  logic [4:0] map_group, map_index;
  logic [5:0] map_column;
  logic [3:0] map_bank;

  assign {map_slot, map_group, map_index} = map_addr;
  assign map_bank   = bank_of(map_index);
  assign map_column = (map_group == 5'd21) ? 6'd63
                    : 6'({map_group, 1'b0}) + 6'(map_group) + 6'(phase_of(map_index));

  // Twelve banks of 1K x 36, 64 words per slot. Each bank not addressed
  // clears its output latch through the block RAM's own reset, so the word
  // is an OR of the twelve outputs instead of a 12:1 multiplexer.
  logic [35:0] bank_read [0:11];

  for (genvar bank = 0; bank < 12; bank++) begin : g_bank
    (* ram_style = "block", no_rw_check *)
    logic [35:0] memory [0:1023];
    logic [35:0] read_word;

    always_ff @(posedge write_clk)
      if (map_write[bank]) memory[map_write_address] <= map_write_data[bank*36 +: 36];

    always_ff @(posedge read_clk)
      if (map_bank != 4'(bank)) read_word <= '0;
      else                      read_word <= memory[{map_slot, map_column}];

    // Register each bank's output beside its block RAMs with no logic in
    // between. The output takes 4.26 ns without the block RAM's own output
    // register, which Yosys does not use, and an OR of banks placed apart
    // missed 166 MHz behind it.
    always_ff @(posedge read_clk)
      bank_read[bank] <= read_word;
  end

  // OR each group of four banks into a register, and the three groups at the output
  logic [35:0] group_read [0:2];

  always_ff @(posedge read_clk)
    for (int group = 0; group < 3; group++)
      group_read[group] <= bank_read[4*group] | bank_read[4*group+1] | bank_read[4*group+2]
                           | bank_read[4*group+3];

  assign map_data = group_read[0] | group_read[1] | group_read[2];

  // jet lists, 1K x 72, 64 words per slot
  (* ram_style = "block", no_rw_check *)
  logic [71:0] jet_memory [0:1023];
  logic [71:0] jet_read;

  always_ff @(posedge write_clk)
    if (jet_write) jet_memory[jet_write_address] <= jet_write_data;

  always_ff @(posedge read_clk) begin
    jet_read <= jet_memory[jet_addr];
    jet_data <= jet_read;
  end

endmodule
