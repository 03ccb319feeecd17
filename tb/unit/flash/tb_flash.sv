// Flash controller testbench
`timescale 1ps/1ps

module tb_flash;

  import regmap_pkg::*;

  `include "images.svh"

  localparam int BUSY_LIMIT_LOG2 = 16;

  logic clk = 1'b0;
  always #4000 clk = !clk;

  logic        rst = 1'b1;
  logic        req = 1'b0, we = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack, err;
  logic [31:0] rdata;

  logic flash_csn, flash_mosi, flash_miso, flash_wpn, flash_holdn;

  sys_flash #(.BUSY_LIMIT_LOG2(BUSY_LIMIT_LOG2)) dut (
    .clk(clk), .rst(rst),
    .reg_req(req), .reg_we(we), .reg_addr(addr), .reg_wdata(wdata),
    .reg_ack(ack), .reg_rdata(rdata), .reg_err(err),
    .flash_csn(flash_csn), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .flash_wpn(flash_wpn), .flash_holdn(flash_holdn)
  );

  // Share the flash between the controller and the boot model
  logic boot_active = 1'b0;
  logic boot_csn, boot_sck, boot_mosi;
  wire  mclk = dut.mclock.mclk;
  wire  pin_csn   = boot_active ? boot_csn : flash_csn;
  wire  pin_sck   = boot_active ? boot_sck : mclk;
  wire  pin_mosi  = boot_active ? boot_mosi : flash_mosi;
  wire  pin_wpn   = boot_active ? 1'b1 : flash_wpn;
  wire  pin_holdn = boot_active ? 1'b1 : flash_holdn;
  wire  pin_miso;

  assign flash_miso = pin_miso;

  spi_flash flash (
    .csn(pin_csn), .sck(pin_sck), .mosi(pin_mosi), .miso(pin_miso), .wpn(pin_wpn), .holdn(pin_holdn)
  );

  config_boot boot_model (.csn(boot_csn), .sck(boot_sck), .mosi(boot_mosi), .miso(pin_miso));

  int failures = 0;
  int controller_selects = 0;
  int acks = 0;
  always @(negedge flash_csn) controller_selects++;
  always @(posedge clk) if (ack) acks++;

  task automatic check(input string name, input bit condition);
    if (condition) $display("tb_flash: pass %s", name);
    else begin
      $display("tb_flash: FAIL %s", name);
      failures++;
    end
  endtask

  // Issue one access and wait for its single answer within 16 cycles
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int cycles, start_acks;
    start_acks = acks;
    @(posedge clk);
    req   <= 1'b1;
    we    <= write;
    addr  <= address;
    wdata <= data;
    @(posedge clk);
    req <= 1'b0;
    cycles = 0;
    while (!ack && cycles < 16) begin
      @(posedge clk);
      cycles++;
    end
    read_data = rdata;
    error     = err;
    if (!ack) begin
      $display("tb_flash: FAIL no answer to %s of %h", write ? "write" : "read", address);
      failures++;
    end
    repeat (4) @(posedge clk);
    if (acks != start_acks + 1) begin
      $display("tb_flash: FAIL %0d answers to one access at %h", acks - start_acks, address);
      failures++;
    end
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    access(1'b1, address, data, unused, error);
    if (error) begin
      $display("tb_flash: FAIL write of %h to %h refused", data, address);
      failures++;
    end
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, '0, data, error);
    if (error) begin
      $display("tb_flash: FAIL read of %h refused", address);
      failures++;
    end
  endtask

  // Wait until the controller is idle and return its status
  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    read_reg(ADDR_FLASH_STATUS, status);
    while (status[0] && polls < 100000) begin
      repeat (200) @(posedge clk);
      read_reg(ADDR_FLASH_STATUS, status);
      polls++;
    end
    if (status[0]) begin
      $display("tb_flash: FAIL controller still busy");
      failures++;
    end
  endtask

  task automatic run(input logic [23:0] address, input logic [4:0] command, output logic [31:0] status);
    write_reg(ADDR_FLASH_ADDRESS, {8'd0, address});
    write_reg(ADDR_FLASH_COMMAND, {27'd0, command});
    wait_idle(status);
  endtask

  task automatic erase(input logic [23:0] address, output logic [31:0] status);
    run(address, 5'b00100, status);
  endtask

  task automatic write_page(input logic [23:0] address, input bit [2047:0] data, output logic [31:0] status);
    for (int w = 0; w < 64; w++) write_reg(ADDR_FLASH_BUFFER + 16'(w), data[2047 - 32 * w -: 32]);
    run(address, 5'b01000, status);
  endtask

  task automatic read_page(input logic [23:0] address, output bit [2047:0] data);
    logic [31:0] status, word;
    run(address, 5'b00001, status);
    for (int w = 0; w < 64; w++) begin
      read_reg(ADDR_FLASH_BUFFER + 16'(w), word);
      data[2047 - 32 * w -: 32] = word;
    end
  endtask

  task automatic region_crc(input logic [23:0] address, input logic [24:0] length, output logic [31:0] crc);
    logic [31:0] status;
    write_reg(ADDR_FLASH_LENGTH, {7'd0, length});
    run(address, 5'b10000, status);
    read_reg(ADDR_FLASH_CRC, crc);
  endtask

  function automatic bit [2047:0] model_page(input int address);
    bit [2047:0] data;
    for (int i = 0; i < 256; i++) data[2047 - 8 * i -: 8] = flash.read_byte(address + i);
    return data;
  endfunction

  // Start a command that should be refused, and check that nothing reaches the pins
  task automatic refused(input string name, input logic [23:0] address, input logic [4:0] command,
                         input logic [24:0] length);
    logic [31:0] unused, status;
    bit error;
    int selects;
    write_reg(ADDR_FLASH_ADDRESS, {8'd0, address});
    write_reg(ADDR_FLASH_LENGTH, {7'd0, length});
    selects = controller_selects;
    access(1'b1, ADDR_FLASH_COMMAND, {27'd0, command}, unused, error);
    repeat (500) @(posedge clk);
    read_reg(ADDR_FLASH_STATUS, status);
    check($sformatf("%s refused with an error, refused bit set, nothing sent", name),
          error && status[2] && !status[0] && controller_selects == selects);
  endtask

  // Cut the power: the controller is reset, the flash stops what it does, and the device boots
  task automatic power_cycle();
    rst <= 1'b1;
    flash.power_loss();
    repeat (20) @(posedge clk);
    boot_active = 1'b1;
    boot_model.boot();
    boot_active = 1'b0;
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // Update pages from the file, in the order given there
  int          update_page [UPDATE_PAGES];
  bit [2047:0] update_data [UPDATE_PAGES];

  task automatic load_update();
    int handle, count, page;
    bit [2047:0] data;
    handle = $fopen("tests/cases/flash/primary_update.pages", "r");
    if (handle == 0) $fatal(1, "tb_flash: cannot open tests/cases/flash/primary_update.pages");
    count = 0;
    while (count < int'(UPDATE_PAGES) && $fscanf(handle, "%h %h\n", page, data) == 2) begin
      update_page[count] = page;
      update_data[count] = data;
      count++;
    end
    $fclose(handle);
    if (count != int'(UPDATE_PAGES) || update_page[count - 1] != int'(UPDATE_PREAMBLE_PAGE))
      $fatal(1, "tb_flash: primary_update.pages does not match images.svh");
  endtask

  typedef enum {STOP_NONE, STOP_ERASE, STOP_PROGRAM, STOP_BEFORE_LAST, STOP_IN_LAST} stop_t;

  // Run the update procedure of the specification, stopping where asked
  task automatic update(input stop_t stop, output bit finished);
    logic [31:0] status, crc;
    bit          ok;
    finished = 1'b0;
    ok = 1'b1;

    // Erase the 64 primary sectors
    for (int sector = 0; sector < 64; sector++) begin
      if (stop == STOP_ERASE && sector == 10) begin
        write_reg(ADDR_FLASH_ADDRESS, sector << 16);
        write_reg(ADDR_FLASH_COMMAND, 32'b00100);
        repeat (1000) @(posedge clk);
        $display("tb_flash: power lost during the erase of sector %0d", sector);
        return;
      end
      erase(24'(sector << 16), status);
      ok &= status[2:1] == 2'b00;
    end

    // Program the pages from the last one to the first
    for (int i = 0; i < int'(UPDATE_PAGES); i++) begin
      if ((stop == STOP_PROGRAM && i == int'(UPDATE_PAGES) / 2) ||
          (stop == STOP_BEFORE_LAST && i == int'(UPDATE_PAGES) - 1)) begin
        $display("tb_flash: power lost after %0d of %0d pages", i, UPDATE_PAGES);
        return;
      end
      if (stop == STOP_IN_LAST && i == int'(UPDATE_PAGES) - 1) begin
        for (int w = 0; w < 64; w++) write_reg(ADDR_FLASH_BUFFER + 16'(w), update_data[i][2047 - 32 * w -: 32]);
        write_reg(ADDR_FLASH_ADDRESS, update_page[i] << 8);
        write_reg(ADDR_FLASH_COMMAND, 32'b01000);
        wait (flash.wip);
        $display("tb_flash: power lost while the last page is programmed");
        return;
      end
      write_page(24'(update_page[i] << 8), update_data[i], status);
      ok &= status[2:1] == 2'b00;
    end

    // Read the region back
    region_crc(24'd0, 25'(UPDATE_BYTES), crc);
    check("update: every command completed and the region CRC matches the file",
          ok && crc == UPDATE_CRC);
    finished = 1'b1;
  endtask

  initial begin
    logic [31:0] value, status, crc;
    bit [2047:0] page, pattern;
    bit          error, finished;
    int          erases, programs, selects;

    $display("tb_flash: loading the flash");
    flash.load("tests/cases/flash/flash_initial.pages");
    load_update();
    if ($test$plusargs("no_boot_crc")) boot_model.check_crc = 1'b0;
    if ($test$plusargs("bad_golden")) flash.program_byte(32'h400400, 8'h00);
    if ($test$plusargs("bad_primary")) flash.program_byte(32'h000400, 8'h00);

    boot_active = 1'b1;
    boot_model.boot();
    boot_active = 1'b0;
    check("boot before any update loads the old primary",
          boot_model.loaded && boot_model.image_address == 0 && boot_model.image_id == OLD_PRIMARY_ID);

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    // Reset values and address decoding
    $display("tb_flash: registers");
    read_reg(ADDR_FLASH_STATUS, status);
    read_reg(ADDR_FLASH_LENGTH, value);
    check("reset values", status == 32'd0 && value == 32'h400000);
    access(1'b0, 16'h8205, '0, value, error);
    check("unknown address answered with an error", error);
    access(1'b1, ADDR_FLASH_STATUS, 32'd1, value, error);
    check("write to a read-only register answered with an error", error);
    access(1'b1, ADDR_FLASH_COMMAND, 32'b00011, value, error);
    check("command with two bits refused", error && controller_selects == 0);

    // Status read
    write_reg(ADDR_FLASH_COMMAND, 32'b00010);
    wait_idle(status);
    check("status read shows an idle flash", status == 32'd0 && controller_selects == 1);

    // Read a page and the CRC of a region
    $display("tb_flash: read and CRC");
    read_page(24'h400180, page);
    check("page read of the golden region matches the flash", page == model_page(32'h400100));
    region_crc(24'h400000, 25'(GOLDEN_BYTES), crc);
    check("CRC of the golden image", crc == GOLDEN_CRC);

    // Program, read back, erase
    $display("tb_flash: program and erase");
    for (int i = 0; i < 256; i++) pattern[2047 - 8 * i -: 8] = 8'(i * 37 + 5);
    write_page(24'h020100, pattern, status);
    check("page program completes", status[2:0] == 3'b000 && model_page(32'h020100) == pattern);
    read_page(24'h020100, page);
    check("page read back through the buffer", page == pattern);
    erase(24'h02ABCD, status);
    check("sector erase completes", status[2:0] == 3'b000 && model_page(32'h020100) == '1);
    read_page(24'h020100, page);
    check("erased page reads as 0xFF", page == '1);

    // Refusals outside the primary region
    $display("tb_flash: refusals");
    erases   = flash.erases;
    programs = flash.programs;
    refused("erase at the start of the golden region", 24'h400000, 5'b00100, 25'h400000);
    refused("program at the end of the golden region", 24'h7FFF00, 5'b01000, 25'h400000);
    refused("erase of the alternate region", 24'h800000, 5'b00100, 25'h400000);
    refused("erase of the last sector", 24'hFF0000, 5'b00100, 25'h400000);
    refused("program of the jump table", 24'hFFFF00, 5'b01000, 25'h400000);
    refused("CRC of no bytes", 24'h000000, 5'b10000, 25'h0);
    refused("CRC past the top of the flash", 24'hFFFF00, 5'b10000, 25'h101);
    check("refused commands left the flash unchanged",
          flash.erases == erases && flash.programs == programs && model_page(32'hFFFF00) != '1);
    region_crc(24'hFFFF00, 25'h100, crc);
    read_reg(ADDR_FLASH_STATUS, status);
    check("CRC up to the top of the flash is allowed and clears the refused bit", status[2:0] == 3'b000);

    // Commands while busy
    $display("tb_flash: commands while busy");
    write_reg(ADDR_FLASH_ADDRESS, 32'h030000);
    write_reg(ADDR_FLASH_COMMAND, 32'b00100);
    selects = controller_selects;
    access(1'b1, ADDR_FLASH_COMMAND, 32'b01000, value, error);
    check("command while busy refused", error);
    access(1'b0, ADDR_FLASH_BUFFER, '0, value, error);
    check("buffer read while busy refused", error);
    wait_idle(status);
    check("the erase in progress completes", status[2:0] == 3'b000 && flash.erases == erases + 1);

    // Address written while an erase runs
    $display("tb_flash: address written during an erase");
    page = model_page(32'h400100);
    write_page(24'h050000, pattern, status);
    write_reg(ADDR_FLASH_ADDRESS, 32'h050000);
    write_reg(ADDR_FLASH_COMMAND, 32'b00100);
    write_reg(ADDR_FLASH_ADDRESS, 32'h400000);
    wait_idle(status);
    check("address written during an erase moves neither the erase nor into the golden region",
          status[2:0] == 3'b000 && model_page(32'h050000) == '1 && model_page(32'h400100) == page);

    // A flash that does not set WEL, and one that stays busy
    $display("tb_flash: flash faults");
    flash.ignore_write_enable = 1'b1;
    erases = flash.opcodes[8'hD8];
    erase(24'h030000, status);
    check("erase without WEL fails and sends no erase", status[1] && flash.opcodes[8'hD8] == erases);
    flash.ignore_write_enable = 1'b0;
    flash.stuck_busy = 1'b1;
    erase(24'h030000, status);
    check("erase that never ends fails after the busy limit", status[1] && !status[0]);
    flash.stuck_busy = 1'b0;
    wait (!flash.wip);

    // Reset of sys during an erase; the next command must wait for the flash
    $display("tb_flash: reset during an erase");
    write_page(24'h030000, pattern, status);
    write_reg(ADDR_FLASH_ADDRESS, 32'h030000);
    write_reg(ADDR_FLASH_COMMAND, 32'b00100);
    repeat (500) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    read_page(24'h030000, page);
    check("read after a reset during an erase waits for the erase", page == '1 && flash.ignored == 0);

    // Interrupted updates boot the golden image
    $display("tb_flash: updates");
    update(STOP_ERASE, finished);
    power_cycle();
    check("update stopped during the erase boots the golden image",
          boot_model.loaded && boot_model.image_address == 32'h400000 && boot_model.image_id == GOLDEN_ID);
    update(STOP_PROGRAM, finished);
    power_cycle();
    check("update stopped in mid-program boots the golden image",
          boot_model.loaded && boot_model.image_address == 32'h400000 && boot_model.image_id == GOLDEN_ID);
    update(STOP_BEFORE_LAST, finished);
    power_cycle();
    check("update stopped before the last page boots the golden image",
          boot_model.loaded && boot_model.image_address == 32'h400000 && boot_model.image_id == GOLDEN_ID);
    update(STOP_IN_LAST, finished);
    power_cycle();
    check("update stopped while the last page is programmed boots the golden image",
          boot_model.loaded && boot_model.image_address == 32'h400000 && boot_model.image_id == GOLDEN_ID);
    update(STOP_NONE, finished);
    power_cycle();
    check("complete update boots the new primary",
          finished && boot_model.loaded && boot_model.image_address == 0 && boot_model.image_id == PRIMARY_ID);

    // Golden region and jump table untouched
    region_crc(24'h400000, 25'(GOLDEN_BYTES), crc);
    check("golden image unchanged after the updates", crc == GOLDEN_CRC);
    check("no flash protocol violation and no command ignored while busy",
          flash.violations == 0 && flash.ignored == 0);

    if (failures == 0) $display("tb_flash: PASSED");
    else               $display("tb_flash: FAILED with %0d failures", failures);
    $finish;
  end

  initial begin
    #2_000_000_000_000;
    $display("tb_flash: FAIL time-out");
    $display("tb_flash: FAILED with time-out");
    $finish;
  end

endmodule
