# Synthesis, packing and full place and route

FLOW       := $(BUILD)/flow
TOP        := jet_top
LPF        := constraints/jet_top.lpf
DEVICE     := --85k --package CABGA554 --speed 8
PNR_SEED   ?= 4
PNR_ROUTER ?= router2
PNR_PLACER ?= static
SEEDS      ?= 4 1 2 3

RTL_ALL = rtl/pkg/jet_pkg.sv $(wildcard rtl/pkg/regmap_pkg.sv) \
          $(RTL_LANE) $(RTL_SEED) $(RTL_CONE) $(RTL_CORE) $(RTL_SYS) $(RTL_TOP)

.PHONY: synth pack pack-check full full-record full-seeds flash-image hold-check flow-check reset-tree-test reset-users FORCE
FORCE:

# stage stamps follow content, not dates
$(FLOW)/synth.hash: FORCE
	@STAGE_SETTINGS="$(TOP) $(RTL_ALL)" scripts/content_hash.sh $@ $(RTL_ALL) flow/synth.tcl

$(FLOW)/$(TOP).json: $(FLOW)/synth.hash
	@echo "synth: yosys on $(words $(RTL_ALL)) files, log in $(FLOW)/synth.log"
	@set -o pipefail; TOP=$(TOP) RTL_FILES="$(RTL_ALL)" OUT_JSON=$(FLOW)/$(TOP).tmp.json \
	  OUT_STAT=$(FLOW)/synth_stat.txt TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(FLOW)/synth.log 2>&1 || { tail -30 $(FLOW)/synth.log; exit 1; }
	@mv $(FLOW)/$(TOP).tmp.json $@
	@grep -E "Number of cells|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|LUT4|CCU2C" $(FLOW)/synth_stat.txt | tail -12

synth: $(FLOW)/$(TOP).json

# pack only, with the real pins and clocks
pack: $(FLOW)/$(TOP).json $(LPF)
	@echo "pack: nextpnr-ecp5 --pack-only"
	@set -o pipefail; nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --write $(FLOW)/packed.json \
	  > $(FLOW)/pack.log 2>&1 || { tail -30 $(FLOW)/pack.log; exit 1; }
	@grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO):" $(FLOW)/pack.log || true
	@$(PYTHON) scripts/check_pack.py $(FLOW)/packed.json $(FLOW)/pack.log
	@rm -f $(FLOW)/packed.json
	@echo "pack: passed"
pack-check: pack

# Diagnostic runs of the rest of the image put the seed unit's stand-in in
# place of the unit: RTL_SEED=flow/stand_ins/seed_unit_stand_in.sv
# FLOW=build/flow_stand_in FLOORPLAN_SEED_STAND_IN=1.

# full place and route of one seed, outside CI, in two nextpnr runs so that
# the router settings can be set on the placed design; nextpnr fails on a
# missed clock or hold after writing its outputs, so the records are made
# before the status is returned
PNR_THREADS        ?= 3
PNR_ROUTE_SETTINGS ?= router2/currCongWeightMult=1.1
PNR_ROUTE_TIMEOUT  ?= 90m
RUN_DIR            ?= $(BUILD)/flow-seed$(PNR_SEED)

full: $(FLOW)/$(TOP).json $(LPF)
	@mkdir -p $(RUN_DIR) && rm -f $(RUN_DIR)/*
	@echo "full: placing seed $(PNR_SEED) on $(PNR_THREADS) threads, log in $(RUN_DIR)/place.log"
	@set -o pipefail; /usr/bin/time -v nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) \
	  --placer $(PNR_PLACER) --router $(PNR_ROUTER) --seed $(PNR_SEED) --threads $(PNR_THREADS) \
	  --pre-place flow/floorplan.py --no-route --write $(RUN_DIR)/placed.json \
	  > $(RUN_DIR)/place.log 2>&1 || { tail -5 $(RUN_DIR)/place.log; exit 1; }
	@grep -E "floorplan:|Max frequency" $(RUN_DIR)/place.log
	@$(PYTHON) scripts/pnr_settings.py $(RUN_DIR)/placed.json $(RUN_DIR)/placed_route.json \
	  $(PNR_ROUTE_SETTINGS)
	@echo "full: routing seed $(PNR_SEED), log in $(RUN_DIR)/pnr.log"
	@CLOCK_ARRIVALS=$(RUN_DIR)/clock_arrivals.json timeout $(PNR_ROUTE_TIMEOUT) /usr/bin/time -v nextpnr-ecp5 $(DEVICE) \
	  --json $(RUN_DIR)/placed_route.json --lpf $(LPF) --no-pack --no-place --router $(PNR_ROUTER) \
	  --threads $(PNR_THREADS) --pre-route flow/route_clocks.py --post-route flow/clock_arrivals.py \
	  --report $(RUN_DIR)/report.json --detailed-timing-report \
	  --write $(RUN_DIR)/routed.json --textcfg $(RUN_DIR)/$(TOP).config \
	  > $(RUN_DIR)/pnr.log 2>&1; echo $$? > $(RUN_DIR)/pnr.status
	@tail -3 $(RUN_DIR)/pnr.log
	@$(MAKE) --no-print-directory full-record RUN_DIR=$(RUN_DIR) PNR_SEED=$(PNR_SEED)

# records of one routed run: clocks with setup and hold, crossings with clock
# arrivals, I/O timing, placement picture, utilization by unit, the widest
# nets and the bitstream
full-record:
	@test -s $(RUN_DIR)/report.json || { echo "full: no report written"; exit 1; }
	@{ $(PYTHON) scripts/check_clocks.py $(LPF) --log $(RUN_DIR)/place.log && \
	  $(PYTHON) scripts/check_clocks.py $(LPF) --log $(RUN_DIR)/pnr.log; } > $(RUN_DIR)/check_clocks.txt; \
	  echo $$? > $(RUN_DIR)/clocks.status; grep -E "FAIL|passed" $(RUN_DIR)/check_clocks.txt
	@set -o pipefail; $(PYTHON) scripts/timing_summary.py $(RUN_DIR)/report.json $(RUN_DIR)/pnr.log --json $(RUN_DIR)/timing.json \
	  | tee $(RUN_DIR)/summary.md; echo $$? > $(RUN_DIR)/summary.status
	@set -o pipefail; $(PYTHON) scripts/crossing_report.py $(RUN_DIR)/report.json constraints/crossings.txt \
	  --arrivals $(RUN_DIR)/clock_arrivals.json | tee $(RUN_DIR)/crossings.md; echo $$? > $(RUN_DIR)/crossings.status
	@rm -f $(RUN_DIR)/io_timing.failed
	@$(MAKE) --no-print-directory io-timing RUN_DIR=$(RUN_DIR) \
	  IO_TIMING_TITLE="make full, seed $(PNR_SEED), $$(git rev-parse --short HEAD)" || touch $(RUN_DIR)/io_timing.failed
	@$(PYTHON) scripts/placement_png.py $(RUN_DIR)/routed.json $(RUN_DIR)/placement.png
	@set -o pipefail; $(PYTHON) scripts/unit_utilization.py $(RUN_DIR)/routed.json | tee $(RUN_DIR)/utilization.md
	@set -o pipefail; $(PYTHON) scripts/wide_nets.py $(RUN_DIR)/routed.json --report $(RUN_DIR)/report.json \
	  | tee $(RUN_DIR)/wide_nets.md
	@ecppack --compress $(RUN_DIR)/$(TOP).config $(RUN_DIR)/$(TOP).bit
	@$(MAKE) --no-print-directory flash-image RUN_DIR=$(RUN_DIR)
	@status=$$(cat $(RUN_DIR)/pnr.status); \
	  if [ "$$status" != 0 ]; then echo "full: nextpnr exit status $$status on seed $(PNR_SEED) (see summary)"; exit 1; fi
	@test "$$(cat $(RUN_DIR)/clocks.status)" = 0 || { echo "full: a clock constraint differs from the clock table"; exit 1; }
	@test "$$(cat $(RUN_DIR)/summary.status)" = 0 || { echo "full: a clock misses setup or hold on seed $(PNR_SEED)"; exit 1; }
	@test "$$(cat $(RUN_DIR)/crossings.status)" = 0 || { echo "full: a crossing exceeds its bound on seed $(PNR_SEED)"; exit 1; }
	@test ! -e $(RUN_DIR)/io_timing.failed || { echo "full: the I/O timing of seed $(PNR_SEED) could not be extracted"; exit 1; }
	@echo "full: every clock met, hold too, on seed $(PNR_SEED)"

# the committed seed and three others side by side, on PNR_THREADS threads
# each; a seed that fails still leaves its record, and the summary shows all
FULL_JOBS ?= 4

full-seeds: $(FLOW)/$(TOP).json
	@echo "full-seeds: seeds $(SEEDS), $(FULL_JOBS) at a time on $(PNR_THREADS) threads each"
	@set -o pipefail; $(MAKE) --no-print-directory -k -j$(FULL_JOBS) $(addprefix full-seed-,$(SEEDS)); \
	  $(PYTHON) scripts/seed_summary.py $(addprefix $(BUILD)/flow-seed,$(SEEDS)) | tee $(BUILD)/flow-seeds.md
full-seed-%:
	@$(MAKE) --no-print-directory full PNR_SEED=$* > $(BUILD)/flow-seed$*.out 2>&1 || \
	  { echo "full-seeds: seed $* failed, see $(BUILD)/flow-seed$*.out"; exit 1; }
	@echo "full-seeds: seed $* met every clock"

# Show that nextpnr's hold analysis runs on this device: a shift register
# with one stage on a clock delayed through fabric LUTs must print the hold
# section, and the timing summary must fail on it.
HOLD_DIR := $(BUILD)/hold_check

hold-check:
	@mkdir -p $(HOLD_DIR) && rm -f $(HOLD_DIR)/*
	@echo "hold-check: synthesizing tests/cases/hold/hold_check.sv"
	@yosys -q -l $(HOLD_DIR)/synth.log -p "read_slang tests/cases/hold/lut4_cell.sv tests/cases/hold/hold_check.sv \
	  --top hold_check; hierarchy -top hold_check; synth_ecp5 -nowidelut -top hold_check -json $(HOLD_DIR)/hold_check.json" \
	  > /dev/null
	@echo "hold-check: placing and routing, log in $(HOLD_DIR)/pnr.log"
	@CLOCK_ARRIVALS=$(HOLD_DIR)/clock_arrivals.json CLOCK_TABLE=tests/cases/hold/clocks.csv \
	  nextpnr-ecp5 $(DEVICE) --json $(HOLD_DIR)/hold_check.json --lpf tests/cases/hold/hold_check.lpf --seed 1 \
	  --threads 1 --post-route flow/clock_arrivals.py --report $(HOLD_DIR)/report.json --detailed-timing-report \
	  --write $(HOLD_DIR)/routed.json \
	  > $(HOLD_DIR)/pnr.log 2>&1; echo "hold-check: nextpnr exit status $$?"
	@test -s $(HOLD_DIR)/clock_arrivals.json || { echo "hold-check: FAIL no clock arrivals written"; exit 1; }
	@grep -E "^Info: [1-9][0-9]* Hold/min time violations" $(HOLD_DIR)/pnr.log || \
	  { echo "hold-check: FAIL nextpnr printed no hold violation"; exit 1; }
	@grep -A 12 -E "Hold/min time violation for" $(HOLD_DIR)/pnr.log | grep -E "hold|clk-|Hold"
	@if $(PYTHON) scripts/timing_summary.py $(HOLD_DIR)/report.json $(HOLD_DIR)/pnr.log \
	  --clocks tests/cases/hold/clocks.csv > $(HOLD_DIR)/summary.md 2>&1; then \
	  echo "hold-check: FAIL the timing summary passed a run with a hold violation"; exit 1; fi
	@grep -E "^\| (clock|delayed)|^timing_summary" $(HOLD_DIR)/summary.md
	@echo "hold-check: passed, the hold analysis runs and the summary fails on its violation"

# Check the flow scripts on bad inputs: a clock frequency in the LPF that
# differs from the clock table, a crossing bound below its clock-corrected
# delay, clock arrivals that lack a capturing cell, and an unpacked netlist
# for the utilization table
flow-check: hold-check
	@$(PYTHON) scripts/check_clocks.py $(LPF) > $(HOLD_DIR)/check_clocks.txt || \
	  { cat $(HOLD_DIR)/check_clocks.txt; exit 1; }
	@sed 's/"oscillator" 125 MHz/"oscillator" 120 MHz/' $(LPF) > $(HOLD_DIR)/bad_clock.lpf
	@if $(PYTHON) scripts/check_clocks.py $(HOLD_DIR)/bad_clock.lpf > $(HOLD_DIR)/bad_clock.txt; then \
	  echo "flow-check: FAIL check_clocks passed an LPF with the oscillator at 120 MHz"; exit 1; fi
	@grep FAIL $(HOLD_DIR)/bad_clock.txt
	@$(PYTHON) scripts/crossing_report.py $(HOLD_DIR)/report.json tests/cases/hold/crossings.txt \
	  --arrivals $(HOLD_DIR)/clock_arrivals.json --clocks tests/cases/hold/clocks.csv > $(HOLD_DIR)/crossings.md 2>&1 || \
	  { cat $(HOLD_DIR)/crossings.md; echo "flow-check: FAIL the crossing report did not subtract the capture clock"; exit 1; }
	@if $(PYTHON) scripts/crossing_report.py $(HOLD_DIR)/report.json tests/cases/hold/crossings_tight.txt \
	  --arrivals $(HOLD_DIR)/clock_arrivals.json --clocks tests/cases/hold/clocks.csv > $(HOLD_DIR)/crossings_tight.md 2>&1; then \
	  echo "flow-check: FAIL the crossing report passed a bound below the clock-corrected delay"; exit 1; fi
	@grep -E "EXCEEDED" $(HOLD_DIR)/crossings_tight.md
	@sed 's/"stage_two_TRELLIS_FF_Q.CLK"/"stage_two_missing.CLK"/' $(HOLD_DIR)/clock_arrivals.json > $(HOLD_DIR)/arrivals_cut.json
	@if $(PYTHON) scripts/crossing_report.py $(HOLD_DIR)/report.json tests/cases/hold/crossings.txt \
	  --arrivals $(HOLD_DIR)/arrivals_cut.json --clocks tests/cases/hold/clocks.csv > $(HOLD_DIR)/crossings_cut.md 2>&1; then \
	  echo "flow-check: FAIL the crossing report passed without the capture clock's arrival"; exit 1; fi
	@tail -1 $(HOLD_DIR)/crossings_cut.md
	@$(PYTHON) scripts/unit_utilization.py $(HOLD_DIR)/routed.json > $(HOLD_DIR)/utilization.md
	@if $(PYTHON) scripts/unit_utilization.py $(HOLD_DIR)/hold_check.json > $(HOLD_DIR)/utilization_unpacked.md 2>&1; then \
	  echo "flow-check: FAIL the utilization table was made from an unpacked netlist"; exit 1; fi
	@tail -1 $(HOLD_DIR)/utilization_unpacked.md
	@echo "flow-check: passed, the clock and crossing checks fail on their bad inputs"

TEST_STEPS += flow-check

# Reset trees, alone and where the image builds them, and the same
# testbenches on a tree whose second register lacks its asynchronous set,
# which both must fail
RESET_TREE_BAD = $(BUILD)/reset_tree_bad

reset-tree-test: unit-sys-icarus-reset_tree unit-sys-verilator-reset_tree unit-top
	@mkdir -p $(RESET_TREE_BAD)
	@sed 's/always_ff @(posedge clk or posedge near)/always_ff @(posedge clk)/' rtl/sys/sys_reset_tree.sv \
	  > $(RESET_TREE_BAD)/sys_reset_tree.sv
	@cmp -s rtl/sys/sys_reset_tree.sv $(RESET_TREE_BAD)/sys_reset_tree.sv && \
	  { echo "reset-tree-test: FAIL the broken tree is the same as the tree"; exit 1; } || true
	@echo "reset-tree-test: tb_reset_tree on the broken tree"
	@iverilog -g2012 -s tb_reset_tree -o $(RESET_TREE_BAD)/icarus.vvp rtl/sys/sys_reset_sync.sv \
	  $(RESET_TREE_BAD)/sys_reset_tree.sv tb/unit/sys/tb_tree_check.sv tb/unit/sys/tb_reset_tree.sv
	@if vvp -n $(RESET_TREE_BAD)/icarus.vvp | tee $(RESET_TREE_BAD)/icarus.log | grep -qx "tb_reset_tree: PASSED"; then \
	  echo "reset-tree-test: FAIL tb_reset_tree passed a tree without asynchronous assertion"; exit 1; fi
	@grep -m1 "FAIL" $(RESET_TREE_BAD)/icarus.log
	@echo "reset-tree-test: tb_jet_top on the broken tree"
	@iverilog -g2012 -Itb/unit/sys -s tb_jet_top -o $(RESET_TREE_BAD)/top.vvp \
	  $(subst rtl/sys/sys_reset_tree.sv,$(RESET_TREE_BAD)/sys_reset_tree.sv,$(SYS_TOP_RTL)) $(SYS_PRIMITIVES) \
	  tb/unit/sys/tb_tree_check.sv tb/unit/sys/tb_jet_top.sv > $(RESET_TREE_BAD)/top_build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(RESET_TREE_BAD)/top_build.log | tail -20; exit 1; }
	@if vvp -n $(RESET_TREE_BAD)/top.vvp | tee $(RESET_TREE_BAD)/top.log | grep -qx "tb_jet_top: PASSED"; then \
	  echo "reset-tree-test: FAIL tb_jet_top passed a tree without asynchronous assertion"; exit 1; fi
	@grep -m1 "FAIL" $(RESET_TREE_BAD)/top.log
	@echo "reset-tree-test: passed, and both testbenches fail on the broken tree"

TEST_STEPS += reset-tree-test

# Users of every reset tree branch in the synthesized image. Each root may
# feed its tree's first registers only, and the script must fail on a net
# that is not there and on a wrong branch count.
RESET_TREES = --net rst_core:13 --net rst_sclk_l:6 --net rst_sclk_r:6 --tree core_tree=12 \
              --tree left_side.side_tree=5 --tree right_side.side_tree=5 --tree system.core_bridge_tree=1 \
              --tree system.sclk_l_bridge_tree=1 --tree system.sclk_r_bridge_tree=1 --tree system.sys_tree=12

reset-users: $(FLOW)/$(TOP).json
	@$(PYTHON) scripts/reset_users.py $< $(RESET_TREES) > $(FLOW)/reset_users.md 2>&1 \
	  || { cat $(FLOW)/reset_users.md; exit 1; }
	@grep -E "^\| (rst_|core_tree|left_side)" $(FLOW)/reset_users.md | cut -d'|' -f2-4
	@tail -1 $(FLOW)/reset_users.md
	@if $(PYTHON) scripts/reset_users.py $< --net rst_core --net rst_core_absent > /dev/null 2>&1; then \
	  echo "reset-users: FAIL the script passed a net that is not in the netlist"; exit 1; fi
	@if $(PYTHON) scripts/reset_users.py $< --tree core_tree=13 > /dev/null 2>&1; then \
	  echo "reset-users: FAIL the script passed a tree with a branch missing"; exit 1; fi
	@echo "reset-users: passed, table in $(FLOW)/reset_users.md, and the script fails on a missing net and branch"

TEST_STEPS += reset-users

# Synchronizers and asynchronous inputs of the synthesized image, each driven
# straight from a register in the right clock. The script must pass the small
# design of tests/cases/async_inputs and fail on each faulty copy of it in
# faults.tsv, on a clock table that lacks a clock and on a missing netlist.
ASYNC_DIR   := $(BUILD)/async_inputs
ASYNC_CASES := tests/cases/async_inputs
ASYNC_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: async-inputs async-inputs-test

async-inputs-test:
	@mkdir -p $(ASYNC_DIR) && rm -f $(ASYNC_DIR)/*
	@echo "async-inputs-test: the design and $$(wc -l < $(ASYNC_CASES)/faults.tsv) faulty copies"
	@set -e; cp $(ASYNC_CASES)/async_inputs.sv $(ASYNC_DIR)/good.sv; \
	  while IFS='	' read -r name edit expected; do \
	    sed "$$edit" $(ASYNC_CASES)/async_inputs.sv > $(ASYNC_DIR)/$$name.sv; \
	    if cmp -s $(ASYNC_CASES)/async_inputs.sv $(ASYNC_DIR)/$$name.sv; then \
	      echo "async-inputs-test: FAIL the edit of $$name changed nothing"; exit 1; fi; \
	  done < $(ASYNC_CASES)/faults.tsv
	@for copy in good $$(cut -f1 $(ASYNC_CASES)/faults.tsv); do \
	  yosys -q -l $(ASYNC_DIR)/$$copy.log -p "read_slang -v $(ASYNC_CELLS) $(ASYNC_DIR)/$$copy.sv --top async_inputs; \
	    synth_ecp5 -nowidelut -top async_inputs -json $(ASYNC_DIR)/$$copy.json" > /dev/null \
	    || { echo "async-inputs-test: FAIL $$copy does not synthesize"; tail -5 $(ASYNC_DIR)/$$copy.log; exit 1; }; \
	done
	@$(PYTHON) scripts/check_async_inputs.py $(ASYNC_DIR)/good.json --clocks $(ASYNC_CASES)/clocks.csv \
	  > $(ASYNC_DIR)/good.txt 2>&1 || { cat $(ASYNC_DIR)/good.txt; echo "async-inputs-test: FAIL on the good design"; exit 1; }
	@echo "async-inputs-test: good design: $$(tail -1 $(ASYNC_DIR)/good.txt)"
	@while IFS='	' read -r name edit expected; do \
	  if $(PYTHON) scripts/check_async_inputs.py $(ASYNC_DIR)/$$name.json --clocks $(ASYNC_CASES)/clocks.csv \
	      > $(ASYNC_DIR)/$$name.txt 2>&1; then \
	    echo "async-inputs-test: FAIL the check passed $$name"; exit 1; fi; \
	  grep -qF "$$expected" $(ASYNC_DIR)/$$name.txt || \
	    { cat $(ASYNC_DIR)/$$name.txt; echo "async-inputs-test: FAIL $$name failed without '$$expected'"; exit 1; }; \
	  echo "async-inputs-test: $$name: $$(grep -m1 -F "$$expected" $(ASYNC_DIR)/$$name.txt | sed 's/^check_async_inputs: //')"; \
	done < $(ASYNC_CASES)/faults.tsv
	@sed '/^divided,/d' $(ASYNC_CASES)/clocks.csv > $(ASYNC_DIR)/clocks_short.csv
	@if $(PYTHON) scripts/check_async_inputs.py $(ASYNC_DIR)/good.json --clocks $(ASYNC_DIR)/clocks_short.csv \
	  > $(ASYNC_DIR)/clocks_short.txt 2>&1; then echo "async-inputs-test: FAIL the check passed a clock not in the table"; exit 1; fi
	@grep -q "not in the clock table" $(ASYNC_DIR)/clocks_short.txt
	@if $(PYTHON) scripts/check_async_inputs.py $(ASYNC_DIR)/absent.json > /dev/null 2>&1; then \
	  echo "async-inputs-test: FAIL the check passed a missing netlist"; exit 1; fi
	@echo "async-inputs-test: passed, and the check fails on every faulty copy, a clock not in the table and a missing netlist"

async-inputs: $(FLOW)/$(TOP).json async-inputs-test
	@$(PYTHON) scripts/check_async_inputs.py $< --crossings constraints/crossings.txt > $(FLOW)/async_inputs.md 2>&1 \
	  || { grep FAIL $(FLOW)/async_inputs.md | head -40; exit 1; }
	@grep -E "^\| (synchronizer|reset|EHXPLLL RST|ECLKSYNCB|CLKDIVF RST|timed)" $(FLOW)/async_inputs.md | cut -d'|' -f2-4
	@echo "async-inputs: $$(tail -1 $(FLOW)/async_inputs.md | sed 's/^check_async_inputs: //'), table in $(FLOW)/async_inputs.md"

TEST_STEPS += async-inputs

# dual-boot flash image with this build as primary, golden and alternate image, and the
# primary region cut out of it as the update file
flash-image:
	@test -s $(RUN_DIR)/$(TOP).bit || { echo "flash-image: no $(RUN_DIR)/$(TOP).bit, run make full"; exit 1; }
	@echo "flash-image: ecpmulti, log in $(RUN_DIR)/ecpmulti.log"
	@ecpmulti --input $(RUN_DIR)/$(TOP).bit --input $(RUN_DIR)/$(TOP).bit --address 0x800000 \
	  --golden $(RUN_DIR)/$(TOP).bit --goldenaddr 0x400000 --flashsize 128 $(RUN_DIR)/$(TOP)_flash.bin \
	  > $(RUN_DIR)/ecpmulti.log 2>&1 || { tail -5 $(RUN_DIR)/ecpmulti.log; exit 1; }
	@$(PYTHON) scripts/flash_image.py $(RUN_DIR)/$(TOP)_flash.bin --update $(RUN_DIR)/$(TOP)_primary.bin
