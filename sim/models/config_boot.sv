// Dual-boot decision model
`timescale 1ps/1ps

module config_boot #(
  parameter real HALF_PERIOD   = 16_000.0,
  parameter int  FLASH_BYTES   = 1 << 24,
  parameter int  REGION_BYTES  = 1 << 22,
  parameter int  SEARCH_BYTES  = 4096,
  parameter int  COMMENT_BYTES = 1024
) (
  output logic csn = 1'b1,
  output logic sck = 1'b0,
  output logic mosi = 1'b0,
  input  logic miso
);

  // Result of the last boot
  bit          loaded;
  int          image_address;
  bit [31:0]   image_id;

  // Checks that a testbench may turn off to see its own checks fail
  bit          check_crc = 1'b1;

  function automatic bit [31:0] crc_byte(input bit [31:0] value, input bit [7:0] data);
    bit [31:0] next;
    next = value;
    for (int i = 0; i < 8; i++) next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  // Exchange one byte, MSB first, sampling on the rising edge
  task automatic transfer(input bit [7:0] out, output bit [7:0] in);
    for (int i = 7; i >= 0; i--) begin
      mosi = out[i];
      #(HALF_PERIOD);
      sck = 1'b1;
      in[i] = miso === 1'b1;
      #(HALF_PERIOD);
      sck = 1'b0;
    end
  endtask

  task automatic open_read(input int address);
    bit [7:0] unused;
    csn = 1'b0;
    #(HALF_PERIOD);
    transfer(8'h03, unused);
    transfer(8'(address >> 16), unused);
    transfer(8'(address >> 8), unused);
    transfer(8'(address), unused);
  endtask

  task automatic close_read();
    #(HALF_PERIOD);
    csn = 1'b1;
    #(4 * HALF_PERIOD);
  endtask

  task automatic next_byte(output bit [7:0] value);
    transfer(8'h00, value);
  endtask

  // Check one image: leading 0xFF, an optional comment, the preamble, then the length, the
  // body and the CRC of both
  task automatic check_image(input int start, output bit valid, output bit [31:0] name);
    bit [7:0]  value;
    bit [31:0] length, crc, stored;
    int        count;
    valid = 1'b0;
    name  = '0;
    open_read(start);
    count = 0;
    next_byte(value);
    while (value == 8'hFF && count < SEARCH_BYTES) begin
      next_byte(value);
      count++;
    end
    if (value == 8'h00) begin
      count = 0;
      next_byte(value);
      while (value != 8'h00 && count < COMMENT_BYTES) begin
        next_byte(value);
        count++;
      end
      next_byte(value);
    end
    count = 0;
    while (value == 8'hFF && count < 64) begin
      next_byte(value);
      count++;
    end
    if (count >= 2 && value == 8'hBD) begin
      next_byte(value);
      if (value == 8'hB3) begin
        crc = '1;
        length = '0;
        for (int i = 0; i < 4; i++) begin
          next_byte(value);
          length = {length[23:0], value};
          crc = crc_byte(crc, value);
        end
        if (length >= 4 && length < REGION_BYTES) begin
          for (int i = 0; i < int'(length); i++) begin
            next_byte(value);
            if (i < 4) name = {name[23:0], value};
            crc = crc_byte(crc, value);
          end
          stored = '0;
          for (int i = 0; i < 4; i++) begin
            next_byte(value);
            stored = {stored[23:0], value};
          end
          valid = !check_crc || ~crc == stored;
          if (!valid) $display("config_boot: image at %06h fails its CRC", start);
        end
      end
    end
    if (!valid && name == '0) $display("config_boot: no valid preamble at %06h", start);
    close_read();
  endtask

  // Read the jump table: the preamble, then commands up to the jump and its read address
  task automatic read_jump(output bit found, output int target);
    bit [7:0] value;
    int       count;
    found  = 1'b0;
    target = 0;
    open_read(FLASH_BYTES - 256);
    count = 0;
    next_byte(value);
    while (value == 8'hFF && count < 64) begin
      next_byte(value);
      count++;
    end
    if (count >= 2 && value == 8'hBD) begin
      next_byte(value);
      if (value == 8'hB3) begin
        count = 0;
        while (!found && count < 64) begin
          next_byte(value);
          count++;
          if (value == 8'h22) begin
            for (int i = 0; i < 7; i++) next_byte(value);
          end else if (value == 8'h7E) begin
            for (int i = 0; i < 4; i++) next_byte(value);
            for (int i = 0; i < 3; i++) begin
              next_byte(value);
              target = (target << 8) | int'(value);
            end
            found = 1'b1;
          end else if (value != 8'hFF) begin
            count = 64;
          end
        end
      end
    end
    close_read();
  endtask

  // Boot: the primary image at 0, else the image the jump table names
  task automatic boot();
    bit        valid, found;
    bit [31:0] name;
    int        target;
    loaded        = 1'b0;
    image_address = -1;
    image_id      = '0;
    check_image(0, valid, name);
    if (valid) begin
      loaded        = 1'b1;
      image_address = 0;
      image_id      = name;
    end else begin
      read_jump(found, target);
      if (found) begin
        $display("config_boot: jump table names %06h", target);
        check_image(target, valid, name);
        if (valid) begin
          loaded        = 1'b1;
          image_address = target;
          image_id      = name;
        end
      end else $display("config_boot: no jump table");
    end
    if (loaded) $display("config_boot: loaded %s from %06h", image_id, image_address);
    else        $display("config_boot: no image loaded");
  endtask

endmodule
