# I/O timing of a routed design

.PHONY: io-timing io-timing-check

# SDF of a routed design, written by nextpnr from the routed JSON, and the
# figures of every pin, clock and PLL that the interface budgets use
IO_TIMING_TITLE ?= $(RUN_DIR)/routed.json

io-timing:
	@test -s $(RUN_DIR)/routed.json || { echo "io-timing: no $(RUN_DIR)/routed.json, run make full"; exit 1; }
	@echo "io-timing: writing the SDF of $(RUN_DIR)/routed.json, log in $(RUN_DIR)/sdf.log"
	@nextpnr-ecp5 $(DEVICE) --json $(RUN_DIR)/routed.json --lpf $(LPF) --no-pack --no-place --no-route \
	  --sdf $(RUN_DIR)/routed.sdf > $(RUN_DIR)/sdf.log 2>&1 || { tail -5 $(RUN_DIR)/sdf.log; exit 1; }
	@$(PYTHON) scripts/io_timing.py $(RUN_DIR)/routed.sdf $(RUN_DIR)/routed.json --title "$(IO_TIMING_TITLE)" \
	  --json $(RUN_DIR)/io_timing.json > $(RUN_DIR)/io_timing.md || { cat $(RUN_DIR)/io_timing.md; exit 1; }
	@sed -n '/^## Budget figures/,/^## PLLs/p' $(RUN_DIR)/io_timing.md | grep -E "^\| (Decision|Accept|RGMII \| rgmii_rxc later)"
	@tail -1 $(RUN_DIR)/io_timing.md

# The same on a small design with the image's pins, clock primitives and I/O
# cells, which must give every pin its register and delay cell and the PLL
# phases of the clock plan, and which must fail on an SDF without
# interconnect, on a clock path cut before its global buffer, on a pin that
# differs from the plan, on a receive pin without its delay and on a tap that
# differs from the register's reset value
IO_CHECK_DIR := $(BUILD)/io_timing
IO_CHECK_RTL := rtl/pkg/regmap_pkg.sv rtl/sys/jet_pll.sv rtl/sys/jet_clocks.sv rtl/sys/sys_reset_sync.sv rtl/sys/sys_rgmii_io.sv tests/cases/io_timing/io_timing_top.sv

io-timing-check:
	@mkdir -p $(IO_CHECK_DIR) && rm -f $(IO_CHECK_DIR)/*
	@echo "io-timing-check: synthesizing tests/cases/io_timing/io_timing_top.sv"
	@TOP=io_timing_top RTL_FILES="$(IO_CHECK_RTL)" OUT_JSON=$(IO_CHECK_DIR)/io_timing_top.json \
	  OUT_STAT=$(IO_CHECK_DIR)/synth_stat.txt TMPDIR=/tmp yosys -c flow/synth.tcl > $(IO_CHECK_DIR)/synth.log 2>&1 \
	  || { tail -20 $(IO_CHECK_DIR)/synth.log; exit 1; }
	@echo "io-timing-check: placing and routing on the pins of $(LPF), log in $(IO_CHECK_DIR)/pnr.log"
	@nextpnr-ecp5 $(DEVICE) --json $(IO_CHECK_DIR)/io_timing_top.json --lpf $(LPF) --seed 1 --threads 1 \
	  --write $(IO_CHECK_DIR)/routed.json --textcfg $(IO_CHECK_DIR)/io_timing_top.config \
	  > $(IO_CHECK_DIR)/pnr.log 2>&1 || { tail -20 $(IO_CHECK_DIR)/pnr.log; exit 1; }
	@echo "io-timing-check: packing the bitstream, which must hold one delay tap in five I/O cells"
	@ecppack $(IO_CHECK_DIR)/io_timing_top.config $(IO_CHECK_DIR)/io_timing_top.bit > $(IO_CHECK_DIR)/pack.log 2>&1 \
	  || { tail -5 $(IO_CHECK_DIR)/pack.log; exit 1; }
	@grep -E '^word: IOLOGIC[A-D]\.DELAY\.DEL_VALUE [01]{7}$$' $(IO_CHECK_DIR)/io_timing_top.config \
	  | awk '$$3 != "0000000" {print $$3}' | sort | uniq -c > $(IO_CHECK_DIR)/taps.txt
	@test "$$(wc -l < $(IO_CHECK_DIR)/taps.txt)" = 1 && test "$$(awk '{print $$1}' $(IO_CHECK_DIR)/taps.txt)" = 5 || \
	  { echo "io-timing-check: FAIL expected one delay tap in five I/O cells of the bitstream"; \
	    cat $(IO_CHECK_DIR)/taps.txt; exit 1; }
	@$(MAKE) --no-print-directory io-timing RUN_DIR=$(IO_CHECK_DIR) \
	  IO_TIMING_TITLE="tests/cases/io_timing/io_timing_top.sv, seed 1, $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
	@sed -n '/^## Pins/,$$p' $(IO_CHECK_DIR)/io_timing.md > $(IO_CHECK_DIR)/pins.md
	@sed -n '/^## Input delays/,/^## Pins/p' $(IO_CHECK_DIR)/io_timing.md > $(IO_CHECK_DIR)/delays.md
	@test "$$(grep -c '| ODDRX1F |' $(IO_CHECK_DIR)/pins.md)" = 22 && \
	  test "$$(grep -c '| IDDRX1F |' $(IO_CHECK_DIR)/pins.md)" = 6 && \
	  test "$$(grep -c '| IDDRX2F |' $(IO_CHECK_DIR)/pins.md)" = 32 || \
	  { echo "io-timing-check: FAIL expected 22 ODDRX1F, 6 IDDRX1F and 32 IDDRX2F pins"; exit 1; }
	@test "$$(grep -cE '^\| rgmii_rx(d\[[0-3]\]|_ctl) \| IDDRX1F \| [0-9]+ \| 0\.100 \|' $(IO_CHECK_DIR)/delays.md)" = 5 && \
	  test "$$(grep -cE '^\| lane\[[0-9]+\] \| IDDRX2F \| 0 \| 0\.100 \|' $(IO_CHECK_DIR)/delays.md)" = 32 || \
	  { echo "io-timing-check: FAIL expected a DELAYF on the 5 RGMII receive pins and on the 32 lanes at tap 0"; exit 1; }
	@grep -q "| RGMII | sys90 against sys at the PLL | 2.000 |" $(IO_CHECK_DIR)/io_timing.md && \
	  grep -qE "^\| clocks.left_pll \|.*\| CLKOS3 \| 40.08 \| 2.079 \|" $(IO_CHECK_DIR)/io_timing.md || \
	  { echo "io-timing-check: FAIL the PLL phases differ from the clock plan (2.000 ns for sys90, 2.079 ns for bx_quarter)"; exit 1; }
	@grep -v "INTERCONNECT" $(IO_CHECK_DIR)/routed.sdf > $(IO_CHECK_DIR)/no_interconnect.sdf
	@if $(PYTHON) scripts/io_timing.py $(IO_CHECK_DIR)/no_interconnect.sdf $(IO_CHECK_DIR)/routed.json \
	  > $(IO_CHECK_DIR)/no_interconnect.md 2>&1; then \
	  echo "io-timing-check: FAIL the script passed an SDF without interconnect"; exit 1; fi
	@tail -1 $(IO_CHECK_DIR)/no_interconnect.md
	@grep -v 'clocks.left_pll.pll/CLKOS \\$$gbuf\\$$bx_clk/CLKI' $(IO_CHECK_DIR)/routed.sdf > $(IO_CHECK_DIR)/cut_clock.sdf
	@cmp -s $(IO_CHECK_DIR)/routed.sdf $(IO_CHECK_DIR)/cut_clock.sdf && \
	  { echo "io-timing-check: FAIL the bx clock arc was not found to cut"; exit 1; } || true
	@if $(PYTHON) scripts/io_timing.py $(IO_CHECK_DIR)/cut_clock.sdf $(IO_CHECK_DIR)/routed.json \
	  > $(IO_CHECK_DIR)/cut_clock.md 2>&1; then \
	  echo "io-timing-check: FAIL the script passed a bx clock path without its first arc"; exit 1; fi
	@tail -1 $(IO_CHECK_DIR)/cut_clock.md
	@sed 's/^decision\[3\],output,C5,/decision[3],output,C6,/' constraints/pin_plan.csv > $(IO_CHECK_DIR)/moved_pin.csv
	@if $(PYTHON) scripts/io_timing.py $(IO_CHECK_DIR)/routed.sdf $(IO_CHECK_DIR)/routed.json \
	  --plan $(IO_CHECK_DIR)/moved_pin.csv > $(IO_CHECK_DIR)/moved_pin.md 2>&1; then \
	  echo "io-timing-check: FAIL the script passed a pin that differs from the plan"; exit 1; fi
	@tail -1 $(IO_CHECK_DIR)/moved_pin.md
	@grep -v 'rgmii_rxd\\\[1\\\]\\$$tr_io\\$$IOL/INDD' $(IO_CHECK_DIR)/routed.sdf > $(IO_CHECK_DIR)/no_delay.sdf
	@cmp -s $(IO_CHECK_DIR)/routed.sdf $(IO_CHECK_DIR)/no_delay.sdf && \
	  { echo "io-timing-check: FAIL the rgmii_rxd[1] delay arc was not found to cut"; exit 1; } || true
	@if $(PYTHON) scripts/io_timing.py $(IO_CHECK_DIR)/no_delay.sdf $(IO_CHECK_DIR)/routed.json \
	  > $(IO_CHECK_DIR)/no_delay.md 2>&1; then \
	  echo "io-timing-check: FAIL the script passed a receive pin without its delay"; exit 1; fi
	@tail -1 $(IO_CHECK_DIR)/no_delay.md
	@if $(PYTHON) scripts/io_timing.py $(IO_CHECK_DIR)/routed.sdf $(IO_CHECK_DIR)/routed.json \
	  --rx-delay-tap $$(( $$(grep '^0x0006,SYS_RX_DELAY,' doc/registers/sys.csv | cut -d, -f5) + 1 )) \
	  > $(IO_CHECK_DIR)/other_tap.md 2>&1; then \
	  echo "io-timing-check: FAIL the script passed a tap that differs from the one expected"; exit 1; fi
	@tail -1 $(IO_CHECK_DIR)/other_tap.md
	@echo "io-timing-check: passed, and the script fails on a missing section, a cut clock, a moved pin," \
	  "a missing delay and another tap"

TEST_STEPS += io-timing-check
