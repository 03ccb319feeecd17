// Serial NOR flash model
`timescale 1ps/1ps

module spi_flash #(
  parameter int  POOL_PAGES    = 2048,
  parameter real ERASE_TIME    = 20_000_000.0,
  parameter real PROGRAM_TIME  = 5_000_000.0,
  parameter real OUTPUT_HOLD   = 1_000.0,
  parameter real OUTPUT_VALID  = 7_000.0,
  parameter real DESELECT_TIME = 50_000.0
) (
  input  logic csn,
  input  logic sck,
  input  logic mosi,
  output logic miso,
  input  logic wpn,
  input  logic holdn
);

  localparam int PAGES = 65536;

  // Settings a testbench may change
  bit stuck_busy          = 1'b0;
  bit ignore_write_enable = 1'b0;

  // Counters a testbench reads
  int selects    = 0;
  int erases     = 0;
  int programs   = 0;
  int violations = 0;
  int ignored    = 0;
  int opcodes [256];

  // Memory in pages; a page without a frame reads as erased
  int          page_frame [PAGES];
  bit [2047:0] frames [POOL_PAGES];
  int          free_frames [POOL_PAGES];
  int          free_count;

  // Status register
  bit          wip = 1'b0;
  bit          wel = 1'b0;

  initial begin
    for (int p = 0; p < PAGES; p++) page_frame[p] = -1;
    for (int f = 0; f < POOL_PAGES; f++) free_frames[f] = POOL_PAGES - 1 - f;
    free_count = POOL_PAGES;
  end

  function automatic bit [7:0] read_byte(input int address);
    int frame;
    frame = page_frame[(address >> 8) & (PAGES - 1)];
    if (frame < 0) return 8'hFF;
    return frames[frame][2047 - 8 * (address & 255) -: 8];
  endfunction

  // Release a page to the erased state
  function automatic void erase_page(input int page);
    if (page_frame[page] >= 0) begin
      free_frames[free_count] = page_frame[page];
      free_count++;
      page_frame[page] = -1;
    end
  endfunction

  // Clear bits of one byte, as programming can only do
  function automatic void program_byte(input int address, input bit [7:0] data);
    int page, frame;
    page = (address >> 8) & (PAGES - 1);
    if (page_frame[page] < 0) begin
      if (free_count == 0) $fatal(1, "spi_flash: more than %0d pages in use", POOL_PAGES);
      free_count--;
      page_frame[page] = free_frames[free_count];
      frames[page_frame[page]] = '1;
    end
    frame = page_frame[page];
    frames[frame][2047 - 8 * (address & 255) -: 8] = frames[frame][2047 - 8 * (address & 255) -: 8] & data;
  endfunction

  // Load pages given as lines of a page number and 256 bytes in hex
  task automatic load(input string file);
    int handle, page, count;
    bit [2047:0] data;
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "spi_flash: cannot open %s", file);
    count = 0;
    while ($fscanf(handle, "%h %h\n", page, data) == 2) begin
      for (int i = 0; i < 256; i++) program_byte(page * 256 + i, data[2047 - 8 * i -: 8]);
      count++;
    end
    $fclose(handle);
    $display("spi_flash: loaded %0d pages from %s", count, file);
  endtask

  // Bus state of one selection
  int          bits_in;
  bit [7:0]    shift_in;
  bit [7:0]    opcode;
  bit [23:0]   address;
  int          data_bytes;
  bit [7:0]    page_data [256];
  bit          page_written [256];
  bit [7:0]    shift_out;
  int          bits_out;
  bit          driving;
  logic        out_value;
  realtime     deselected_at = -1.0e12;
  int          operation = 0;

  assign miso = (!csn && driving) ? out_value : 1'bz;

  // Start a selection
  always @(negedge csn) begin
    selects++;
    if ($realtime - deselected_at < DESELECT_TIME) begin
      $display("spi_flash: VIOLATION deselect time %0.1f ns at %0t", ($realtime - deselected_at) / 1000.0, $time);
      violations++;
    end
    if (sck !== 1'b0) begin
      $display("spi_flash: VIOLATION clock not low at select, %0t", $time);
      violations++;
    end
    if (wpn !== 1'b1 || holdn !== 1'b1) begin
      $display("spi_flash: VIOLATION write protect or hold not high at select, %0t", $time);
      violations++;
    end
    bits_in    = 0;
    data_bytes = 0;
    driving    = 1'b0;
    opcode     = 8'h00;
    for (int i = 0; i < 256; i++) page_written[i] = 1'b0;
  end

  // Shift in on the rising edge
  always @(posedge sck) if (!csn) begin
    shift_in = {shift_in[6:0], mosi};
    bits_in++;
    if (bits_in % 8 == 0) take_byte(shift_in);
  end

  task automatic take_byte(input bit [7:0] value);
    int count;
    count = bits_in / 8;
    if (count == 1) begin
      opcode = value;
      if (opcode == 8'h05) begin
        driving   = 1'b1;
        shift_out = status();
        bits_out  = 0;
      end
    end else if (count <= 4) begin
      address = {address[15:0], value};
      if (count == 4 && opcode == 8'h03 && !wip) begin
        driving   = 1'b1;
        shift_out = read_byte(int'(address));
        bits_out  = 0;
      end
    end else if (opcode == 8'h02) begin
      page_data[(address[7:0] + data_bytes) & 255]    = value;
      page_written[(address[7:0] + data_bytes) & 255] = 1'b1;
      data_bytes++;
    end
  endtask

  function automatic bit [7:0] status();
    return {6'd0, wel, wip};
  endfunction

  // Shift out on the falling edge; the output is undefined from the hold time to the valid
  // time, and the complement of the new bit is driven there so that a sample in it reads wrong
  always @(negedge sck) if (!csn && driving) begin
    if (bits_out == 8) begin
      bits_out = 0;
      if (opcode == 8'h05) shift_out = status();
      else begin
        address   = address + 1'b1;
        shift_out = read_byte(int'(address));
      end
    end
    out_value <= #(OUTPUT_HOLD) !shift_out[7 - bits_out];
    out_value <= #(OUTPUT_VALID) shift_out[7 - bits_out];
    bits_out++;
  end

  // Carry out the command at the end of the selection
  always @(posedge csn) begin
    deselected_at = $realtime;
    driving       = 1'b0;
    if (bits_in >= 8) opcodes[opcode]++;
    if (bits_in % 8 != 0 && opcode != 8'h03 && opcode != 8'h05) begin
      $display("spi_flash: VIOLATION %0d bits in command %h", bits_in, opcode);
      violations++;
    end else if (wip && opcode != 8'h05 && bits_in != 0) begin
      ignored++;
    end else begin
      case (opcode)
        8'h06: if (bits_in == 8 && !ignore_write_enable) wel = 1'b1;
        8'h04: if (bits_in == 8) wel = 1'b0;
        8'hD8: if (bits_in == 32 && wel) begin
          erases++;
          start_erase(int'(address[23:16]));
        end
        8'h02: if (bits_in >= 40 && wel) begin
          programs++;
          start_program(int'({address[23:8], 8'd0}));
        end
        8'h03, 8'h05: ;
        default: begin
          $display("spi_flash: VIOLATION unknown command %h", opcode);
          violations++;
        end
      endcase
    end
  end

  // Busy times; a power loss ends the operation by changing its number
  int          erase_sector;
  int          program_page;
  bit          programming;
  bit [7:0]    pending_data [256];
  bit          pending_written [256];

  task automatic start_erase(input int sector);
    wip          = 1'b1;
    programming  = 1'b0;
    erase_sector = sector;
    operation++;
  endtask

  task automatic start_program(input int base);
    wip          = 1'b1;
    programming  = 1'b1;
    program_page = base >> 8;
    for (int i = 0; i < 256; i++) begin
      pending_data[i]    = page_data[i];
      pending_written[i] = page_written[i];
    end
    operation++;
  endtask

  // Finish each operation after its busy time unless the power was cut meanwhile
  initial forever begin
    int number;
    wait (wip);
    number = operation;
    #(programming ? PROGRAM_TIME : ERASE_TIME);
    while (stuck_busy && operation == number) #(programming ? PROGRAM_TIME : ERASE_TIME);
    if (operation == number) begin
      if (programming) begin
        for (int i = 0; i < 256; i++) if (pending_written[i]) program_byte(program_page * 256 + i, pending_data[i]);
      end else begin
        for (int p = 0; p < 256; p++) erase_page(erase_sector * 256 + p);
      end
      wip = 1'b0;
      wel = 1'b0;
    end
  end

  // Cut the power: an erase leaves the first half of its sector erased, a program the first
  // half of its page programmed, and the status register clears
  task automatic power_loss();
    if (wip && programming) begin
      for (int i = 0; i < 128; i++) if (pending_written[i]) program_byte(program_page * 256 + i, pending_data[i]);
    end else if (wip) begin
      for (int p = 0; p < 128; p++) erase_page(erase_sector * 256 + p);
    end
    operation++;
    wip     = 1'b0;
    wel     = 1'b0;
    driving = 1'b0;
  endtask

endmodule
