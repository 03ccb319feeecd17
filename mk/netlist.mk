# Synthesized netlist in the top-level testbench

NETLIST_BUILD     := $(BUILD)/netlist
NETLIST_VERILOG   := $(NETLIST_BUILD)/jet_top_netlist.v
NETLIST_BINARY    := $(NETLIST_BUILD)/obj/tb_top
NETLIST_CELLS     := $(shell yosys-config --datdir)/ecp5
NETLIST_MODELS    := tb/netlist/DP16KD.sv tb/netlist/MULT18X18D.sv
NETLIST_SCENARIOS ?= short_readout short_back_to_back
NETLIST_JOBS      ?= 2
NETLIST_TIMEOUT   ?= 3600

# Yosys's own cell models are read where they lie. Its library has DP16KD as a
# blackbox and no MULT18X18D, so those two come from tb/netlist, and the clock
# and I/O primitives are the project's models, as in the RTL runs.
NETLIST_LIBRARY   := $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh
NETLIST_FLAGS     := --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                     +define+NO_INCLUDES

.PHONY: sim-netlist-models sim-netlist sim-netlist-build sim-netlist-rtl sim-netlist-fault

# Memories and products synthesized alone, RTL against gates
MODELS_BUILD := $(NETLIST_BUILD)/models

$(MODELS_BUILD)/model_check_netlist.v: tests/cases/netlist/model_check.sv
	@mkdir -p $(@D)
	@echo "sim-netlist-models: synthesizing tests/cases/netlist/model_check.sv"
	@yosys -q -l $(@D)/synth.log -p "read_slang $< --top model_check; hierarchy -top model_check; \
	  synth_ecp5 -nowidelut -top model_check; rename model_check model_check_netlist; rename -hide w:* c:*; \
	  tee -q -o $(@D)/stat.txt stat; write_verilog -noattr $@" > /dev/null
	@grep -E "DP16KD|MULT18X18D" $(@D)/stat.txt

# build and run the check on one copy of the models, in $(1)
define model_check_run
	verilator --binary $(NETLIST_FLAGS) -j 2 -Wno-ZERODLY --top-module tb_model_check \
	  --Mdir $(1)/obj -o tb $(NETLIST_LIBRARY) $(1)/DP16KD.sv $(1)/MULT18X18D.sv tests/cases/netlist/model_check.sv \
	  $(MODELS_BUILD)/model_check_netlist.v tb/netlist/tb_model_check.sv > $(1)/build.log 2>&1 \
	  || { grep -E "%Error" $(1)/build.log | head; exit 1; }; \
	$(1)/obj/tb > $(1)/run.log 2>&1
endef

# The check must fail on models with the wide byte enables reversed, the
# synchronous read reset dropped, the signed operand taken as unsigned, and a
# byte written without its enable
MODEL_MUTANTS := wide_enables sync_reset signed write_enable

sim-netlist-models: $(MODELS_BUILD)/model_check_netlist.v $(NETLIST_MODELS) tb/netlist/tb_model_check.sv
	@mkdir -p $(MODELS_BUILD)/good && cp $(NETLIST_MODELS) $(MODELS_BUILD)/good/
	@$(call model_check_run,$(MODELS_BUILD)/good) || true
	@grep -E "tb_model_check: [0-9]+ write|FAIL" $(MODELS_BUILD)/good/run.log | head -5
	@grep -qx "tb_model_check: PASSED" $(MODELS_BUILD)/good/run.log || { echo "sim-netlist-models: FAIL"; exit 1; }
	@for mutant in $(MODEL_MUTANTS); do \
	  dir=$(MODELS_BUILD)/$$mutant; mkdir -p $$dir; cp $(NETLIST_MODELS) $$dir/; \
	  case $$mutant in \
	    wide_enables) sed -i 's/if (address_a\[lane\])/if (address_a[3 - lane])/' $$dir/DP16KD.sv ;; \
	    sync_reset)   sed -i 's/if (async_reset_b || sync_reset_b)/if (async_reset_b)/' $$dir/DP16KD.sv ;; \
	    signed)       sed -i "s/{SIGNEDA & a\[17\], a}/{1'b0, a}/" $$dir/MULT18X18D.sv ;; \
	    write_enable) sed -i 's/if (!address\[0\]) merge\[8:0\]  = old\[8:0\];//' $$dir/DP16KD.sv ;; \
	  esac; \
	  if cmp -s $$dir/DP16KD.sv tb/netlist/DP16KD.sv && cmp -s $$dir/MULT18X18D.sv tb/netlist/MULT18X18D.sv; then \
	    echo "sim-netlist-models: FAIL mutant $$mutant changed nothing"; exit 1; fi; \
	  $(call model_check_run,$$dir); \
	  if ! grep -qx "tb_model_check: FAILED" $$dir/run.log; then \
	    echo "sim-netlist-models: FAIL the check did not find the $$mutant mutant"; exit 1; fi; \
	  echo "sim-netlist-models: $$mutant mutant caught, $$(grep -E -o '[0-9]+ mismatches' $$dir/run.log)"; \
	done
	@echo "sim-netlist-models: passed, and each of the $(words $(MODEL_MUTANTS)) mutants fails"

TEST_STEPS += sim-netlist-models

# The image as synthesized, with its internal names hidden to keep the
# Verilator build small; only the ports keep their names
$(NETLIST_VERILOG): $(FLOW)/$(TOP).json
	@mkdir -p $(@D)
	@echo "sim-netlist: writing $@ from $<"
	@yosys -q -l $(NETLIST_BUILD)/write.log -p "read_json $<; rename -hide w:* c:*; \
	  tee -q -o $(NETLIST_BUILD)/stat.txt stat; write_verilog -noattr $@.tmp" > /dev/null
	@mv $@.tmp $@
	@grep -E "^ +[0-9]+ +[A-Z]" $(NETLIST_BUILD)/stat.txt

# Verilate one netlist with the testbench in its pins-only mode into $(1)
define netlist_build
	@mkdir -p $(1)
	@echo "sim-netlist: verilating $(2), log in $(1)/build.log"
	@set -o pipefail; start=$$(date +%s); \
	  verilator $(NETLIST_FLAGS) --cc --exe --build -j 4 +define+TB_NETLIST --top-module tb_top \
	  -CFLAGS "-std=c++17 -DTB_NETLIST -I$(abspath model/include)" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" --Mdir $(1) -o tb_top \
	  $(NETLIST_LIBRARY) $(NETLIST_MODELS) $(TB_MODELS) $(2) $(TB_SOURCES) $(TB_HARNESS) > $(1)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(1)/build.log | head -20; exit 1; }; \
	  echo "sim-netlist: $(1)/tb_top built in $$(( $$(date +%s) - start )) s"
endef

# the testbench's file lists are defined in a fragment read after this one
$(NETLIST_BINARY): $(NETLIST_VERILOG) $(NETLIST_MODELS) $$(TB_MODELS) $$(TB_SOURCES) $$(TB_HARNESS) $$(TB_HEADERS) \
                   $(MODEL_LIB)
	$(call netlist_build,$(@D),$(NETLIST_VERILOG))

sim-netlist-build: $(NETLIST_BINARY)

# The scenarios on the netlist, outside CI because the Verilator build alone
# takes about twelve minutes
sim-netlist: sim-netlist-models $(NETLIST_BINARY)
	@$(PYTHON) $(TB_RUNNER) --binary $(NETLIST_BINARY) --jobs $(NETLIST_JOBS) --timeout $(NETLIST_TIMEOUT) \
	  --logs $(NETLIST_BUILD)/runs $(addprefix $(TB_CASES)/,$(addsuffix .scn,$(NETLIST_SCENARIOS)))

# The same pins-only checks on the RTL, which tells a harness fault from a netlist fault
NETLIST_RTL_BINARY := $(NETLIST_BUILD)/rtl/tb_top

$(NETLIST_RTL_BINARY): $$(TB_RTL) $$(TB_MODELS) $$(TB_SOURCES) $$(TB_HARNESS) $$(TB_HEADERS) $(MODEL_LIB)
	@mkdir -p $(@D)
	@echo "sim-netlist-rtl: verilating tb_top on the RTL in the pins-only mode"
	@verilator --cc --exe --build --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+TB_NETLIST --top-module tb_top -CFLAGS "-O2 -std=c++17 -DTB_NETLIST -I$(abspath model/include)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" --Mdir $(@D) -o tb_top \
	  $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) $(TB_HARNESS) > $(@D)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(@D)/build.log | head -20; exit 1; }

sim-netlist-rtl: $(NETLIST_RTL_BINARY)
	@$(PYTHON) $(TB_RUNNER) --binary $(NETLIST_RTL_BINARY) --jobs $(NETLIST_JOBS) \
	  --logs $(NETLIST_BUILD)/rtl_runs $(addprefix $(TB_CASES)/,$(addsuffix .scn,$(NETLIST_SCENARIOS)))

# Two bad inputs, each of which must fail the first scenario: a netlist whose
# decision bit 9 (the low bit of the jet count) is stuck at 0 in its output
# register, and the good netlist against a model that expects lane 7 in error
NETLIST_FAULT := $(NETLIST_BUILD)/fault/jet_top_netlist.v
NETLIST_FIRST  = $(TB_CASES)/$(firstword $(NETLIST_SCENARIOS)).scn

$(NETLIST_FAULT): $(NETLIST_VERILOG) tb/netlist/plant_fault.py
	@mkdir -p $(@D)
	@$(PYTHON) tb/netlist/plant_fault.py $< $@ --port "decision[9]"

sim-netlist-fault: $(NETLIST_BINARY) $(NETLIST_FAULT) $(NETLIST_MODELS) $$(TB_MODELS) $$(TB_SOURCES) $$(TB_HARNESS) \
                   $$(TB_HEADERS) $(MODEL_LIB)
	$(call netlist_build,$(NETLIST_BUILD)/fault/obj,$(NETLIST_FAULT))
	@echo "sim-netlist-fault: $(NETLIST_FIRST) on the netlist with decision bit 9 stuck at 0"
	@if timeout $(NETLIST_TIMEOUT) $(NETLIST_BUILD)/fault/obj/tb_top +scenario=$(NETLIST_FIRST) \
	  > $(NETLIST_BUILD)/fault/stuck.log 2>&1; then \
	  echo "sim-netlist-fault: FAIL the testbench passed a netlist with decision bit 9 stuck at 0"; exit 1; fi
	@grep -m2 "ERROR" $(NETLIST_BUILD)/fault/stuck.log
	@grep -q "decision pins 0x" $(NETLIST_BUILD)/fault/stuck.log \
	  || { echo "sim-netlist-fault: FAIL the stuck bit was not reported as a wrong decision"; exit 1; }
	@echo "sim-netlist-fault: $(NETLIST_FIRST) on the netlist with lane 7 expected in error"
	@if timeout $(NETLIST_TIMEOUT) $(NETLIST_BINARY) +scenario=$(NETLIST_FIRST) +fault=mask \
	  > $(NETLIST_BUILD)/fault/mask.log 2>&1; then \
	  echo "sim-netlist-fault: FAIL the testbench passed a wrong expectation"; exit 1; fi
	@grep -m2 "ERROR" $(NETLIST_BUILD)/fault/mask.log
	@grep -q "decision pins 0x" $(NETLIST_BUILD)/fault/mask.log \
	  || { echo "sim-netlist-fault: FAIL the wrong expectation was not reported as a wrong decision"; exit 1; }
	@echo "sim-netlist-fault: passed, both bad inputs fail the run"
