#!/usr/bin/env python3
# Faulty flash controllers for tb_flash

import pathlib
import sys

source = pathlib.Path(sys.argv[1]).read_text()
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

# Each fault with the text it replaces and its replacement
faults = {
    # no refusal outside the primary region
    "no_region_check": [("command_refused = flash_address[23:22] != 2'b00;", "command_refused = 1'b0;")],
    # refusal of the golden region only
    "golden_only": [("command_refused = flash_address[23:22] != 2'b00;",
                     "command_refused = flash_address[23:22] == 2'b01;")],
    # no wait for an erase left running by a reset
    "no_ready_wait": [("if (!status_register[0]) begin", "if (!status_register[0] || step == STEP_READY) begin")],
    # erase and program sent without WEL read back
    "no_enable_check": [("if (status_register[1:0] == 2'b10) begin", "if (1'b1) begin")],
    # CRC started from zero
    "crc_from_zero": [("            crc         <= '1;", "            crc         <= '0;")],
    # chip select high for 32 ns between commands
    "short_gap": [("GAP_CYCLES        = 16;", "GAP_CYCLES        = 4;")],
    # program data one word early
    "buffer_word_early": [("buffer_read_word  = busy ? word_index[5:0]", "buffer_read_word  = busy ? 6'(word_index + 1'b1)")],
    # erase address taken from the register when the erase is sent
    "address_not_latched": [("? {command_address[23:16], 16'd0}", "? {flash_address[23:16], 16'd0}")],
    # CRC up to the top of the flash refused
    "crc_range_short": [("+ crc_length > 25'h1000000", "+ crc_length >= 25'h1000000")],
    # buffer read while busy answered
    "buffer_busy_accepted": [("|| (select_buffer && busy)", "")],
    # two command bits accepted
    "two_bits_accepted": [("(command_bits & (command_bits - 1'b1)) == '0", "1'b1")],
    # no limit on the wait for WIP
    "no_busy_limit": [("end else if (wait_cycles[BUSY_LIMIT_LOG2]) begin", "end else if (1'b0) begin")],
    # 4 KB sector erase opcode
    "wrong_erase_opcode": [("OP_SECTOR_ERASE   = 8'hD8;", "OP_SECTOR_ERASE   = 8'h20;")],
    # page read from the unaligned address
    "read_unaligned": [("? command_address\n" + " " * 73 + ": {command_address[23:8], 8'd0}};",
                        "? command_address : command_address};")],
    # length register reset to zero
    "length_reset_zero": [("crc_length      <= RESET_FLASH_LENGTH[24:0];", "crc_length      <= '0;")],
    # status command waits for an idle flash first
    "status_waits": [("if (launch_command == COMMAND_STATUS) step <= STEP_MAIN;",
                      "if (launch_command == COMMAND_STATUS) step <= STEP_READY;")],
    # every address known
    "all_known": [("known          = select_command ||", "known          = 1'b1 || select_command ||")],
    # read-only registers writable
    "read_only_writable": [("read_only      = select_status || select_crc;", "read_only      = 1'b0;")],
    # command while busy answered without an error
    "busy_accepted": [("&& (busy || !command_single || command_refused)", "&& (!command_single || command_refused)")],
}

for name, edits in faults.items():
    text = source
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"flash_mutants: {name}: text to replace not found once")
        text = text.replace(old, new)
    (out / f"{name}.sv").write_text(text)
    print(name)
