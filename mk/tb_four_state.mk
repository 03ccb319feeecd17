# Four-state power-up run of the whole image in Icarus

FOUR_BUILD := $(BUILD)/four_state
FOUR_TB    := tb/top/tb_four_state.sv

.PHONY: sim-four-state sim-four-state-planted

# each run must end in its pass line with a zero status
four_state_run = set -o pipefail; timeout 900 vvp -n $(1)/run.vvp $(2) 2>&1 | tee $(1)/run.log \
  | awk '/^tb_four_state: / { print; fflush() }' && grep -qx "tb_four_state: PASSED" $(1)/run.log

sim-four-state:
	@mkdir -p $(FOUR_BUILD)
	@echo "sim-four-state: building jet_top in Icarus on $(words $(SYS_TOP_RTL)) design files"
	@iverilog -g2012 -Itb/unit/sys -o $(FOUR_BUILD)/run.vvp $(SYS_PRIMITIVES) $(SYS_TOP_RTL) $(FOUR_TB) \
	  > $(FOUR_BUILD)/build.log 2>&1 || { grep -v "sorry: constant selects" $(FOUR_BUILD)/build.log | tail -20; exit 1; }
	@echo "sim-four-state: running about 58 us of simulated time, log in $(FOUR_BUILD)/run.log"
	@$(call four_state_run,$(FOUR_BUILD))

# The same run must fail on a copy of the top level whose MDC comes from a
# register without reset, and on a board whose bunch clock never starts.
FOUR_PLANTED := $(BUILD)/four_state_planted

sim-four-state-planted:
	@mkdir -p $(FOUR_PLANTED)/register $(FOUR_PLANTED)/no_clock
	@sed 's/^  assign mdc = 1.b0;/  logic mdc_register;\n  always_ff @(posedge sys_clk) if (ext_req \&\& ext_we \&\& flash_select) mdc_register <= ext_wdata[0];\n  assign mdc = mdc_register;/' \
	  rtl/top/jet_top.sv > $(FOUR_PLANTED)/register/jet_top.sv
	@grep -q "mdc_register <= ext_wdata" $(FOUR_PLANTED)/register/jet_top.sv || \
	  { echo "sim-four-state-planted: the MDC line of rtl/top/jet_top.sv was not found"; exit 1; }
	@echo "sim-four-state-planted: MDC from a register without reset"
	@iverilog -g2012 -Itb/unit/sys -o $(FOUR_PLANTED)/register/run.vvp $(SYS_PRIMITIVES) \
	  $(filter-out rtl/top/jet_top.sv,$(SYS_TOP_RTL)) $(FOUR_PLANTED)/register/jet_top.sv $(FOUR_TB) \
	  > $(FOUR_PLANTED)/register/build.log 2>&1 || { grep -v "sorry: constant selects" $(FOUR_PLANTED)/register/build.log | tail -20; exit 1; }
	@if $(call four_state_run,$(FOUR_PLANTED)/register); then \
	  echo "sim-four-state-planted: FAIL the run passed with MDC unknown"; exit 1; fi
	@grep -q "FAIL mdc unknown" $(FOUR_PLANTED)/register/run.log || \
	  { echo "sim-four-state-planted: FAIL the run did not name MDC"; exit 1; }
	@echo "sim-four-state-planted: bunch clock never started"
	@iverilog -g2012 -Itb/unit/sys -o $(FOUR_PLANTED)/no_clock/run.vvp $(SYS_PRIMITIVES) $(SYS_TOP_RTL) $(FOUR_TB) \
	  > $(FOUR_PLANTED)/no_clock/build.log 2>&1 || { grep -v "sorry: constant selects" $(FOUR_PLANTED)/no_clock/build.log | tail -20; exit 1; }
	@if $(call four_state_run,$(FOUR_PLANTED)/no_clock,+no_bunch_clock); then \
	  echo "sim-four-state-planted: FAIL the run passed without a bunch clock"; exit 1; fi
	@grep -q "FAIL time-out" $(FOUR_PLANTED)/no_clock/run.log || \
	  { echo "sim-four-state-planted: FAIL the run did not time out"; exit 1; }
	@echo "sim-four-state-planted: passed, both runs failed as they must"

TEST_STEPS += sim-four-state
