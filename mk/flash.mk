# SPI flash controller, flash and boot models, dual-boot image

FLASH_BUILD  := $(BUILD)/flash
FLASH_CELLS  := $(shell yosys-config --datdir)/ecp5/cells_bb.v
FLASH_RTL    := rtl/pkg/regmap_pkg.sv rtl/sys/sys_flash.sv
FLASH_MODELS := sim/primitives/USRMCLK.sv sim/models/spi_flash.sv sim/models/config_boot.sv
FLASH_CASES  := tests/cases/flash
FLASH_TB     := tb/unit/flash/tb_flash.sv
FLASH_VERILATOR = verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1ps \
                  -I$(FLASH_CASES) --top-module tb_flash

.PHONY: lint-flash unit-flash unit-flash-icarus flash-cases mutants-flash flash-image-test ooc-flash

lint-flash:
	@mkdir -p $(FLASH_BUILD)
	@echo "lint-flash: verilator -Wall, top sys_flash"
	@verilator --lint-only -Wall tb/unit/sys/sys.vlt $(FLASH_CELLS) $(FLASH_RTL) --top-module sys_flash
	@echo "lint-flash: yosys read_slang"
	@yosys -q -l $(FLASH_BUILD)/slang.log -p "read_slang -v $(FLASH_CELLS) $(FLASH_RTL) --top sys_flash" \
	  > /dev/null || { tail -20 $(FLASH_BUILD)/slang.log; exit 1; }
	@echo "lint-flash: icarus -g2012"
	@iverilog -g2012 -o /dev/null sim/primitives/USRMCLK.sv $(FLASH_RTL) > $(FLASH_BUILD)/icarus.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(FLASH_BUILD)/icarus.log; exit 1; }
	@echo "lint-flash: passed"

# the committed images must match their generator
flash-cases:
	@rm -rf $(FLASH_BUILD)/cases && mkdir -p $(FLASH_BUILD)/cases
	@$(PYTHON) $(FLASH_CASES)/make_images.py --out $(FLASH_BUILD)/cases > /dev/null
	@for file in flash_initial.pages primary_update.pages images.svh; do \
	  cmp -s $(FLASH_CASES)/$$file $(FLASH_BUILD)/cases/$$file \
	    || { echo "flash-cases: $(FLASH_CASES)/$$file differs from make_images.py"; exit 1; }; \
	done
	@echo "flash-cases: $(FLASH_CASES) matches its generator"

$(FLASH_BUILD)/tb/tb_flash: $(FLASH_RTL) $(FLASH_MODELS) $(FLASH_TB) $(FLASH_CASES)/images.svh
	@mkdir -p $(@D)
	@echo "unit-flash: verilating tb_flash"
	@$(FLASH_VERILATOR) $(FLASH_RTL) $(FLASH_MODELS) $(FLASH_TB) --Mdir $(@D) -o tb_flash \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit-flash: flash-cases $(FLASH_BUILD)/tb/tb_flash
	@echo "unit-flash: running tb_flash, log in $(FLASH_BUILD)/tb/tb_flash.log"
	@$(FLASH_BUILD)/tb/tb_flash > $(FLASH_BUILD)/tb/tb_flash.log 2>&1; status=$$?; \
	  grep -E "^tb_flash: |^config_boot: loaded|^config_boot: no image" $(FLASH_BUILD)/tb/tb_flash.log; \
	  test $$status -eq 0 && grep -qx "tb_flash: PASSED" $(FLASH_BUILD)/tb/tb_flash.log

TEST_STEPS += lint-flash unit-flash

# planted faults and bad inputs, each run must fail, outside CI
FLASH_BAD_INPUTS := no_boot_crc bad_golden bad_primary

mutants-flash: $(FLASH_BUILD)/tb/tb_flash
	@faults=$$($(PYTHON) tb/unit/flash/flash_mutants.py rtl/sys/sys_flash.sv $(FLASH_BUILD)/mutants/source) || exit 1; \
	missed=0; \
	for fault in $$faults $(FLASH_BAD_INPUTS); do \
	  if [ -f $(FLASH_BUILD)/mutants/source/$$fault.sv ]; then \
	    echo "mutants-flash: verilating $$fault"; \
	    $(FLASH_VERILATOR) rtl/pkg/regmap_pkg.sv $(FLASH_BUILD)/mutants/source/$$fault.sv $(FLASH_MODELS) $(FLASH_TB) \
	      --Mdir $(FLASH_BUILD)/mutants/$$fault -o tb_flash > $(FLASH_BUILD)/mutants/$$fault.build.log 2>&1 \
	      || { tail -20 $(FLASH_BUILD)/mutants/$$fault.build.log; exit 1; }; \
	    binary=$(FLASH_BUILD)/mutants/$$fault/tb_flash; args=""; \
	  else binary=$(FLASH_BUILD)/tb/tb_flash; args="+$$fault"; fi; \
	  timeout 600 $$binary $$args > $(FLASH_BUILD)/mutants/$$fault.log 2>&1; \
	  if grep -qx "tb_flash: PASSED" $(FLASH_BUILD)/mutants/$$fault.log; then \
	    echo "mutants-flash: $$fault was not detected"; missed=1; \
	  elif ! grep -q "^tb_flash: FAILED" $(FLASH_BUILD)/mutants/$$fault.log; then \
	    echo "mutants-flash: $$fault run did not finish"; missed=1; \
	  else echo "mutants-flash: $$fault detected by $$(grep -c '^tb_flash: FAIL ' $(FLASH_BUILD)/mutants/$$fault.log) checks:"; \
	    grep "^tb_flash: FAIL " $(FLASH_BUILD)/mutants/$$fault.log | sed "s/^tb_flash: FAIL /mutants-flash:   /" | head -4; fi; \
	done; \
	$(FLASH_BUILD)/tb/tb_flash > $(FLASH_BUILD)/mutants/clean.log 2>&1; \
	grep "^tb_flash: pass " $(FLASH_BUILD)/mutants/clean.log | sed "s/^tb_flash: pass //" | sort -u \
	  > $(FLASH_BUILD)/mutants/checks.txt; \
	for fault in $$faults $(FLASH_BAD_INPUTS); do cat $(FLASH_BUILD)/mutants/$$fault.log; done \
	  | grep "^tb_flash: FAIL " | sed "s/^tb_flash: FAIL //" | sort -u > $(FLASH_BUILD)/mutants/failed.txt; \
	never=$$(comm -23 $(FLASH_BUILD)/mutants/checks.txt $(FLASH_BUILD)/mutants/failed.txt); \
	if [ -n "$$never" ]; then echo "$$never" | sed "s/^/mutants-flash: never failed: /"; missed=1; \
	else echo "mutants-flash: each of $$(wc -l < $(FLASH_BUILD)/mutants/checks.txt) checks failed in at least one run"; fi; \
	exit $$missed

# the flash image step of make full on a small image, and its check on a broken jump table
FLASH_IMAGE := $(FLASH_BUILD)/image

$(FLASH_IMAGE)/counter/counter.bit: $(FLASH_CASES)/counter.sv $(FLASH_CASES)/counter.lpf
	@mkdir -p $(@D)
	@echo "flash-image-test: building the small image"
	@yosys -q -l $(@D)/synth.log -p "read_slang $(FLASH_CASES)/counter.sv --top counter; \
	  synth_ecp5 -nowidelut -top counter -json $(@D)/counter.json" > /dev/null || { tail -20 $(@D)/synth.log; exit 1; }
	@nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(@D)/counter.json --lpf $(FLASH_CASES)/counter.lpf \
	  --textcfg $(@D)/counter.config > $(@D)/pnr.log 2>&1 || { tail -20 $(@D)/pnr.log; exit 1; }
	@ecppack --compress $(@D)/counter.config $@

flash-image-test: $(FLASH_IMAGE)/counter/counter.bit
	@$(MAKE) --no-print-directory flash-image RUN_DIR=$(FLASH_IMAGE)/counter TOP=counter
	@$(PYTHON) -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[0xFFFF25] = 0x50; \
	  open(sys.argv[2], 'wb').write(data)" $(FLASH_IMAGE)/counter/counter_flash.bin $(FLASH_IMAGE)/counter/broken_jump.bin
	@if $(PYTHON) scripts/flash_image.py $(FLASH_IMAGE)/counter/broken_jump.bin > $(FLASH_IMAGE)/counter/broken_jump.log; then \
	  echo "flash-image-test: a jump table that names 0x500000 was accepted"; exit 1; fi
	@grep FAIL $(FLASH_IMAGE)/counter/broken_jump.log | sed "s/^/flash-image-test: expected, /"
	@echo "flash-image-test: passed"

TEST_STEPS += flash-image-test

# out-of-context timing of the controller at the sys margin of ooc-sys, outside CI
OOC_FLASH_FREQ ?= 166
OOC_FLASH_SEED ?= 1
OOC_FLASH_DIR  := $(FLASH_BUILD)/ooc_seed$(OOC_FLASH_SEED)

ooc-flash:
	@mkdir -p $(OOC_FLASH_DIR)
	@printf 'ctx.addClock("clk", $(OOC_FLASH_FREQ))\n' > $(OOC_FLASH_DIR)/clocks.py
	@echo "ooc-flash: yosys synth_ecp5 of sys_flash"
	@yosys -q -l $(OOC_FLASH_DIR)/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang $(FLASH_RTL) --top sys_flash; \
	  synth_ecp5 -nowidelut -top sys_flash -json $(OOC_FLASH_DIR)/sys_flash.json; tee -q -o $(OOC_FLASH_DIR)/stat.txt stat" \
	  > /dev/null || { tail -20 $(OOC_FLASH_DIR)/synth.log; exit 1; }
	@grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD" $(OOC_FLASH_DIR)/stat.txt
	@echo "ooc-flash: nextpnr-ecp5 --out-of-context at $(OOC_FLASH_FREQ) MHz, seed $(OOC_FLASH_SEED)"
	@nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --json $(OOC_FLASH_DIR)/sys_flash.json \
	  --placer static --seed $(OOC_FLASH_SEED) --pre-pack $(OOC_FLASH_DIR)/clocks.py \
	  --report $(OOC_FLASH_DIR)/report.json > $(OOC_FLASH_DIR)/pnr.log 2>&1; status=$$?; \
	  grep -E "Max frequency for clock" $(OOC_FLASH_DIR)/pnr.log | tail -1; exit $$status

# the same testbench in Icarus, outside CI because it runs for five to eight minutes
unit-flash-icarus: flash-cases
	@mkdir -p $(FLASH_BUILD)/icarus
	@echo "unit-flash-icarus: building tb_flash"
	@iverilog -g2012 -I$(FLASH_CASES) -o $(FLASH_BUILD)/icarus/tb_flash.vvp $(FLASH_RTL) $(FLASH_MODELS) $(FLASH_TB) \
	  > $(FLASH_BUILD)/icarus/build.log 2>&1 || { grep -v "sorry: constant selects" $(FLASH_BUILD)/icarus/build.log; exit 1; }
	@echo "unit-flash-icarus: running tb_flash, log in $(FLASH_BUILD)/icarus/tb_flash.log"
	@vvp -n $(FLASH_BUILD)/icarus/tb_flash.vvp > $(FLASH_BUILD)/icarus/tb_flash.log 2>&1; status=$$?; \
	  grep -E "^tb_flash: " $(FLASH_BUILD)/icarus/tb_flash.log | grep -v "pass "; \
	  test $$status -eq 0 && grep -qx "tb_flash: PASSED" $(FLASH_BUILD)/icarus/tb_flash.log
