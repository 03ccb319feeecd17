# Readout packetizer

RTL_READOUT    := rtl/pkg/regmap_pkg.sv rtl/sys/sys_readout.sv
READOUT_BUILD  := $(BUILD)/readout
READOUT_TB     := tb/unit/readout/tb_readout.sv

# each planted fault and the check that must catch it
READOUT_FAULTS := header:packet.bytes jet:packet.bytes map:packet.bytes length:length.stable \
                  gap:no.gap hold:byte.held skip:packet.length \
                  release:release.only take:take.only.one counter:packets.sent

.PHONY: lint-readout unit-readout unit-readout-faults ooc-readout

lint-readout:
	@mkdir -p $(READOUT_BUILD)
	@echo "lint-readout: verilator -Wall, top sys_readout"
	@verilator --lint-only -Wall $(SYS_WAIVE) $(RTL_READOUT) --top-module sys_readout
	@echo "lint-readout: yosys read_slang"
	@yosys -q -l $(READOUT_BUILD)/slang.log -p "read_slang $(RTL_READOUT) --top sys_readout" > /dev/null \
	  || { tail -20 $(READOUT_BUILD)/slang.log; exit 1; }
	@echo "lint-readout: passed"

$(READOUT_BUILD)/verilator/simulation: $(RTL_READOUT) $(READOUT_TB)
	@mkdir -p $(@D)
	@echo "unit-readout: verilating tb_readout"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -o simulation --Mdir $(@D) \
	  --top-module tb_readout $(RTL_READOUT) $(READOUT_TB) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(READOUT_BUILD)/icarus.vvp: $(RTL_READOUT) $(READOUT_TB)
	@mkdir -p $(@D)
	@echo "unit-readout: compiling tb_readout with icarus"
	@iverilog -g2012 -o $@ $(RTL_READOUT) $(READOUT_TB) > $(READOUT_BUILD)/icarus_build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(READOUT_BUILD)/icarus_build.log; exit 1; }

# the testbench passes only on its own closing line, in both simulators
unit-readout: $(READOUT_BUILD)/verilator/simulation $(READOUT_BUILD)/icarus.vvp
	@failed=0; \
	for simulator in verilator icarus; do \
	  echo "unit-readout: running tb_readout in $$simulator"; \
	  log=$(READOUT_BUILD)/$$simulator.log; \
	  if [ $$simulator = verilator ]; then timeout 120 $(READOUT_BUILD)/verilator/simulation > $$log 2>&1; \
	  else timeout 120 vvp -n $(READOUT_BUILD)/icarus.vvp > $$log 2>&1; fi; \
	  grep -E "^tb_readout: ([a-z].* done|[0-9]+ packets|FAIL)" $$log | head -30 | sed "s/^tb_readout: /unit-readout:   /"; \
	  grep -qx "tb_readout: PASSED" $$log && echo "unit-readout: $$simulator $$(grep 'checks passed' $$log | sed 's/^tb_readout: //')" \
	    || { echo "unit-readout: tb_readout FAILED in $$simulator"; failed=1; }; \
	done; exit $$failed

# every planted fault must fail the run through its own check
unit-readout-faults: $(READOUT_BUILD)/verilator/simulation
	@missed=0; \
	for entry in $(READOUT_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$$(echo $${entry#*:} | tr . ' '); \
	  log=$(READOUT_BUILD)/fault_$$fault.log; \
	  timeout 120 $(READOUT_BUILD)/verilator/simulation +fault=$$fault > $$log 2>&1; \
	  if grep -qx "tb_readout: PASSED" $$log; then echo "unit-readout-faults: $$fault was not detected"; missed=1; \
	  elif ! grep -q "FAIL $$pattern" $$log; then echo "unit-readout-faults: $$fault failed, but not by '$$pattern'"; missed=1; \
	  else echo "unit-readout-faults: $$fault caught by '$$pattern'"; fi; \
	done; exit $$missed

# out-of-context timing at the sys target of the other sys units, outside CI
OOC_READOUT_FREQ ?= 166
OOC_READOUT_SEED ?= 1
OOC_READOUT_DIR  := $(READOUT_BUILD)/ooc_seed$(OOC_READOUT_SEED)

ooc-readout:
	@mkdir -p $(OOC_READOUT_DIR)
	@printf 'ctx.addClock("clk", $(OOC_READOUT_FREQ))\n' > $(OOC_READOUT_DIR)/clocks.py
	@echo "ooc-readout: yosys synth_ecp5 -nowidelut of sys_readout"
	@yosys -q -l $(OOC_READOUT_DIR)/synth.log -p "read_slang $(RTL_READOUT) --top sys_readout; \
	  synth_ecp5 -nowidelut -top sys_readout -json $(OOC_READOUT_DIR)/sys_readout.json; \
	  tee -q -o $(OOC_READOUT_DIR)/stat.txt stat" > /dev/null || { tail -20 $(OOC_READOUT_DIR)/synth.log; exit 1; }
	@grep -E "(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4)$$" $(OOC_READOUT_DIR)/stat.txt | sed "s/^ */ooc-readout: /"
	@echo "ooc-readout: nextpnr-ecp5 --out-of-context at $(OOC_READOUT_FREQ) MHz"
	@nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --json $(OOC_READOUT_DIR)/sys_readout.json \
	  --placer static --seed $(OOC_READOUT_SEED) --threads 1 --pre-pack $(OOC_READOUT_DIR)/clocks.py \
	  --report $(OOC_READOUT_DIR)/report.json > $(OOC_READOUT_DIR)/pnr.log 2>&1; status=$$?; \
	  grep -E "Max frequency for clock" $(OOC_READOUT_DIR)/pnr.log | tail -1 | sed "s/^Info: */ooc-readout: /"; exit $$status

TEST_STEPS += lint-readout unit-readout unit-readout-faults
