# Lane receivers, crossing transfer, lane FIFOs and deskew

# the synchronizers are shared with sys, so the lane's own runs read them from there
LANE_SHARED := rtl/sys/sys_sync_bit.sv rtl/sys/sys_reset_sync.sv rtl/sys/sys_reset_tree.sv
RTL_LANE := rtl/lane/bx_counter.sv \
            rtl/lane/crossing_transfer.sv rtl/lane/lane_rx.sv rtl/lane/lane_trainer.sv \
            rtl/lane/lane_fifo.sv rtl/lane/lane_side.sv rtl/lane/deskew.sv

LANE_BUILD  := $(BUILD)/lane
LANE_WAIVE  := tb/unit/lane/lint.vlt
LANE_MODELS := $(sort $(wildcard sim/primitives/*.sv))
LANE_IO     := sim/primitives/DELAYF.sv sim/primitives/IDDRX2F.sv
LANE_DEVICE := --85k --package CABGA554 --speed 8

# full scenario on one clock setup, training and clean frames on another
LANE_RUN_FULL  := +seed=1 +right_delay=3300 +phase_l=1 +phase_r=0 +frames=4 +latest_bits=1.3
LANE_RUN_SHORT := +seed=2 +right_delay=11000 +phase_l=0 +phase_r=1 +frames=12 +latest_bits=11.6 +short
# lane 31 joining 4 and 7 crossings after the others without a stored latency
LANE_RUN_JOIN  := +seed=3 +right_delay=6000 +phase_l=1 +phase_r=1 +frames=2 +latest_bits=6 +join

# tb_lane build, with the deskew source given as the argument
TB_LANE_CC := verilator --binary --timing -j 3 -O3 --timescale 1ps/1ps -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_lane
tb_lane_sources = rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(filter-out rtl/lane/deskew.sv,$(RTL_LANE)) $(1) $(LANE_MODELS) tb/unit/lane/tb_lane.sv

.PHONY: lint-lane unit-lane unit-lane-primitives unit-lane-side unit-lane-transfer mutants-lane-transfer ooc-lane

lint-lane:
	@mkdir -p $(LANE_BUILD)
	@for top in lane_side deskew bx_counter; do \
	  echo "lint-lane: verilator -Wall, top $$top"; \
	  verilator --lint-only --quiet -Wall --timescale 1ps/1ps $(LANE_WAIVE) rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) \
	    $(LANE_IO) --top-module $$top || exit 1; \
	done
	@echo "lint-lane: yosys read_slang"
	@yosys -q -l $(LANE_BUILD)/slang.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) --top lane_side --top deskew --top bx_counter; hierarchy -check" \
	  > /dev/null || { tail -20 $(LANE_BUILD)/slang.log; exit 1; }
	@echo "lint-lane: icarus -g2012"
	@iverilog -g2012 -o /dev/null $(LANE_MODELS) rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) > $(LANE_BUILD)/icarus.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(LANE_BUILD)/icarus.log; exit 1; }
	@echo "lint-lane: passed"

$(LANE_BUILD)/primitives/tb: $(LANE_MODELS) tb/unit/lane/tb_primitives.sv
	@mkdir -p $(@D)
	@echo "unit-lane: verilating tb_primitives"
	@verilator --binary --timing -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_primitives \
	  $(LANE_MODELS) tb/unit/lane/tb_primitives.sv --Mdir $(@D) -o tb > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(LANE_BUILD)/primitives.vvp: $(LANE_MODELS) tb/unit/lane/tb_primitives.sv
	@mkdir -p $(@D)
	@echo "unit-lane: compiling tb_primitives with icarus"
	@iverilog -g2012 -o $@ $(LANE_MODELS) tb/unit/lane/tb_primitives.sv

$(LANE_BUILD)/side/tb: $(LANE_MODELS) rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) tb/unit/lane/tb_lane.sv
	@mkdir -p $(@D)
	@echo "unit-lane: verilating tb_lane"
	@$(TB_LANE_CC) $(call tb_lane_sources,rtl/lane/deskew.sv) --Mdir $(@D) -o tb > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# a run passes only on its own closing line
unit-lane-primitives: $(LANE_BUILD)/primitives/tb $(LANE_BUILD)/primitives.vvp
	@$(LANE_BUILD)/primitives/tb > $(LANE_BUILD)/primitives_verilator.log 2>&1; \
	  grep -q "^[0-9]* passed, 0 failed" $(LANE_BUILD)/primitives_verilator.log \
	  && echo "unit-lane: verilator primitives: $$(grep '^[0-9]* passed' $(LANE_BUILD)/primitives_verilator.log)" \
	  || { grep -E "FAIL|passed|Error" $(LANE_BUILD)/primitives_verilator.log; exit 1; }
	@vvp -n $(LANE_BUILD)/primitives.vvp > $(LANE_BUILD)/primitives_icarus.log 2>&1; \
	  grep -q "^[0-9]* passed, 0 failed" $(LANE_BUILD)/primitives_icarus.log \
	  && echo "unit-lane: icarus primitives: $$(grep '^[0-9]* passed' $(LANE_BUILD)/primitives_icarus.log)" \
	  || { grep -E "FAIL|passed|Error" $(LANE_BUILD)/primitives_icarus.log; exit 1; }

unit-lane-side: $(LANE_BUILD)/side/tb
	@failed=0; \
	for run in full short join; do \
	  case $$run in full) args="$(LANE_RUN_FULL)";; short) args="$(LANE_RUN_SHORT)";; *) args="$(LANE_RUN_JOIN)";; esac; \
	  echo "unit-lane: tb_lane $$run run ($$args)"; \
	  $(LANE_BUILD)/side/tb $$args > $(LANE_BUILD)/side_$$run.log 2>&1; \
	  grep -E "^[a-z].* after |worst latency|frames checked|frames stamped|behind its pace|FIFO fill|slot 2 read|majority" $(LANE_BUILD)/side_$$run.log | sed "s/^/unit-lane:   /"; \
	  if grep -q "^[0-9]* passed, 0 failed" $(LANE_BUILD)/side_$$run.log; then \
	    echo "unit-lane: tb_lane $$run: $$(grep '^[0-9]* passed' $(LANE_BUILD)/side_$$run.log)"; \
	  else echo "unit-lane: tb_lane $$run FAILED"; grep -E "FAIL|passed|limit" $(LANE_BUILD)/side_$$run.log | head -20; failed=1; fi; \
	done; exit $$failed

LANE_TRANSFER_RTL := rtl/pkg/jet_pkg.sv rtl/lane/bx_counter.sv
LANE_TRANSFER_TB  := $(LANE_MODELS) tb/unit/lane/tb_transfer.sv
LANE_TRANSFER_CC  := verilator --binary --timing -j 3 -O3 --timescale 1ps/1ps -Wno-lint -Wno-style -Wno-ZERODLY \
                     --top-module tb_transfer

$(LANE_BUILD)/transfer/tb: $(LANE_TRANSFER_RTL) rtl/lane/crossing_transfer.sv $(LANE_TRANSFER_TB)
	@mkdir -p $(@D)
	@echo "unit-lane: verilating tb_transfer"
	@$(LANE_TRANSFER_CC) $(LANE_TRANSFER_RTL) rtl/lane/crossing_transfer.sv $(LANE_TRANSFER_TB) --Mdir $(@D) -o tb \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(LANE_BUILD)/transfer.vvp: $(LANE_TRANSFER_RTL) rtl/lane/crossing_transfer.sv $(LANE_TRANSFER_TB)
	@mkdir -p $(@D)
	@echo "unit-lane: compiling tb_transfer with icarus"
	@iverilog -g2012 -o $@ $(LANE_MODELS) $(LANE_TRANSFER_RTL) rtl/lane/crossing_transfer.sv tb/unit/lane/tb_transfer.sv \
	  > $(LANE_BUILD)/transfer_icarus_build.log 2>&1 || { grep -v "sorry: constant selects" $(LANE_BUILD)/transfer_icarus_build.log; exit 1; }

unit-lane-transfer: $(LANE_BUILD)/transfer/tb $(LANE_BUILD)/transfer.vvp
	@failed=0; \
	for simulator in verilator icarus; do \
	  echo "unit-lane: tb_transfer phase sweep in $$simulator"; \
	  log=$(LANE_BUILD)/transfer_$$simulator.log; \
	  if [ $$simulator = verilator ]; then $(LANE_BUILD)/transfer/tb +seed=1 > $$log 2>&1; \
	  else timeout 120 vvp -n $(LANE_BUILD)/transfer.vvp +seed=1 > $$log 2>&1; fi; \
	  grep -E "^tb_transfer: [0-9]+ phases|smallest|error|moved in|failures of" $$log | sed "s/^tb_transfer: /unit-lane:   /"; \
	  if grep -q "^[0-9]* passed, 0 failed" $$log; then \
	    echo "unit-lane: tb_transfer $$simulator: $$(grep '^[0-9]* passed' $$log)"; \
	  else echo "unit-lane: tb_transfer $$simulator FAILED"; grep -E "FAIL|passed" $$log | head -20; failed=1; fi; \
	done; exit $$failed

unit-lane: unit-lane-primitives unit-lane-side
	@echo "unit-lane: passed"

# outside CI: every faulty transfer, and the sweep without jitter, must fail
LANE_MUTANTS := at_point one_point one_point_offset rerun_on_move quiet_three never_located

mutants-lane-transfer:
	@mkdir -p $(LANE_BUILD)/casec
	@python3 tb/unit/lane/transfer_mutants.py rtl/lane/crossing_transfer.sv $(LANE_BUILD)/casec/source > /dev/null
	@missed=0; \
	for fault in $(LANE_MUTANTS) no_jitter; do \
	  if [ $$fault = no_jitter ]; then rtl=rtl/lane/crossing_transfer.sv; args="+jitter=0"; \
	  else rtl=$(LANE_BUILD)/casec/source/$$fault.sv; args=""; fi; \
	  echo "mutants-lane-transfer: $$fault"; \
	  $(LANE_TRANSFER_CC) $(LANE_TRANSFER_RTL) $$rtl $(LANE_TRANSFER_TB) --Mdir $(LANE_BUILD)/casec/$$fault -o tb \
	    > $(LANE_BUILD)/casec/$$fault.build.log 2>&1 || { tail -20 $(LANE_BUILD)/casec/$$fault.build.log; exit 1; }; \
	  timeout 300 $(LANE_BUILD)/casec/$$fault/tb +seed=1 $$args > $(LANE_BUILD)/casec/$$fault.log 2>&1; \
	  grep -E "failures of|smallest" $(LANE_BUILD)/casec/$$fault.log | sed "s/^tb_transfer: /mutants-lane-transfer:   /"; \
	  if grep -q "^[0-9]* passed, 0 failed" $(LANE_BUILD)/casec/$$fault.log; then \
	    echo "mutants-lane-transfer: $$fault was not detected"; missed=1; \
	  elif ! grep -q "^[0-9]* passed, [0-9]* failed" $(LANE_BUILD)/casec/$$fault.log; then \
	    echo "mutants-lane-transfer: $$fault run did not finish"; missed=1; \
	  else echo "mutants-lane-transfer: $$fault detected, $$(grep '^[0-9]* passed' $(LANE_BUILD)/casec/$$fault.log)"; fi; \
	done; exit $$missed

# outside CI: the lane test must fail on a deskew without the pace rule. The
# short run holds three lanes before slot 65 of one frame, which only the pace
# rule cuts to one time-out in all.
mutant-deskew-pace: $(LANE_MODELS) rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) tb/unit/lane/tb_lane.sv
	@mkdir -p $(LANE_BUILD)/pace
	@sed "s/leave = timed_out || overdue;/leave = timed_out;/" rtl/lane/deskew.sv > $(LANE_BUILD)/pace/deskew.sv
	@! cmp -s rtl/lane/deskew.sv $(LANE_BUILD)/pace/deskew.sv || { echo "mutant-deskew-pace: the rule was not found"; exit 1; }
	@echo "mutant-deskew-pace: verilating tb_lane with a deskew without the pace rule"
	@$(TB_LANE_CC) $(call tb_lane_sources,$(LANE_BUILD)/pace/deskew.sv) --Mdir $(LANE_BUILD)/pace -o tb \
	  > $(LANE_BUILD)/pace/build.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/pace/build.log; exit 1; }
	@$(LANE_BUILD)/pace/tb $(LANE_RUN_SHORT) > $(LANE_BUILD)/pace/run.log 2>&1; \
	  grep -E "FAIL|stalled frame" $(LANE_BUILD)/pace/run.log | head -5 | sed "s/^ */mutant-deskew-pace:   /"; \
	  if grep -q "^[0-9]* passed, 0 failed" $(LANE_BUILD)/pace/run.log; then echo "mutant-deskew-pace: not detected"; exit 1; \
	  elif grep -q "behind its pace (at" $(LANE_BUILD)/pace/run.log; then echo "mutant-deskew-pace: detected by the pace check"; \
	  else echo "mutant-deskew-pace: the run failed without the pace check"; exit 1; fi

.PHONY: mutant-deskew-pace

# outside CI: the lane test must fail on a deskew that starts the pace of every
# frame from its last header
mutant-deskew-carry: $(LANE_MODELS) rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) tb/unit/lane/tb_lane.sv
	@mkdir -p $(LANE_BUILD)/carry
	@sed "s/carried <= measured_start ?/1'b1 ?/" rtl/lane/deskew.sv > $(LANE_BUILD)/carry/deskew.sv
	@! cmp -s rtl/lane/deskew.sv $(LANE_BUILD)/carry/deskew.sv || { echo "mutant-deskew-carry: the rule was not found"; exit 1; }
	@echo "mutant-deskew-carry: verilating tb_lane with a deskew that restarts the pace of every frame"
	@$(TB_LANE_CC) $(call tb_lane_sources,$(LANE_BUILD)/carry/deskew.sv) --Mdir $(LANE_BUILD)/carry -o tb \
	  > $(LANE_BUILD)/carry/build.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/carry/build.log; exit 1; }
	@$(LANE_BUILD)/carry/tb $(LANE_RUN_SHORT) > $(LANE_BUILD)/carry/run.log 2>&1; \
	  grep -E "FAIL|stalled frame" $(LANE_BUILD)/carry/run.log | tail -4 | sed "s/^ */mutant-deskew-carry:   /"; \
	  if grep -q "^[0-9]* passed, 0 failed" $(LANE_BUILD)/carry/run.log; then echo "mutant-deskew-carry: not detected"; exit 1; \
	  elif grep -q "beyond the .* that the pace allows" $(LANE_BUILD)/carry/run.log; then \
	    echo "mutant-deskew-carry: detected by the pace bound of slot 65"; \
	  else echo "mutant-deskew-carry: the run failed without the pace bound check"; exit 1; fi

.PHONY: mutant-deskew-carry

# outside CI: the join run must fail on a deskew that stamps a frame with the
# stored latencies alone, as before a lane without one took part
mutant-deskew-stamp: $(LANE_MODELS) rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) tb/unit/lane/tb_lane.sv
	@mkdir -p $(LANE_BUILD)/stamp
	@sed -e "s/s7_value   <= s6_replace ? s6_latency : s6_stored;/s7_value   <= s6_stored;/" \
	  -e "s/s8_valid      <= s7_valid \&\& (s7_has || s7_ok);/s8_valid      <= s7_valid \&\& s7_has;/" \
	  -e "s/stamp_valid <= stored_seen \&\& !unmeasured \&\& agreed \&\& confirmed;/stamp_valid <= stored_seen \&\& agreed \&\& confirmed;/" \
	  rtl/lane/deskew.sv > $(LANE_BUILD)/stamp/deskew.sv
	@test $$(diff rtl/lane/deskew.sv $(LANE_BUILD)/stamp/deskew.sv | grep -c "^>") = 3 \
	  || { echo "mutant-deskew-stamp: the three lines of the rule were not all found"; exit 1; }
	@echo "mutant-deskew-stamp: verilating tb_lane with a deskew that stamps from the stored latencies alone"
	@$(TB_LANE_CC) $(call tb_lane_sources,$(LANE_BUILD)/stamp/deskew.sv) --Mdir $(LANE_BUILD)/stamp -o tb \
	  > $(LANE_BUILD)/stamp/build.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/stamp/build.log; exit 1; }
	@$(LANE_BUILD)/stamp/tb $(LANE_RUN_JOIN) > $(LANE_BUILD)/stamp/run.log 2>&1; \
	  grep -E "FAIL" $(LANE_BUILD)/stamp/run.log | head -6 | sed "s/^ */mutant-deskew-stamp:   /"; \
	  if grep -q "^[0-9]* passed, 0 failed" $(LANE_BUILD)/stamp/run.log; then echo "mutant-deskew-stamp: not detected"; exit 1; \
	  elif grep -q "arrival of lane 31 in crossing" $(LANE_BUILD)/stamp/run.log && grep -q "a lane unmeasured 1" $(LANE_BUILD)/stamp/run.log; then \
	    echo "mutant-deskew-stamp: detected by the stamp of lane 31 and by the unstamped frame"; \
	  else echo "mutant-deskew-stamp: the run failed without the stamp checks"; exit 1; fi

.PHONY: mutant-deskew-stamp

# build and run tb_lane on the copy of the deskew that $$edit makes for
# $$fault, inside the fault loop of a mutant target: $(1) names the target and
# $(2) its folder, and missed is set when the fault is not caught by $$expect
deskew_mutant_verdict = \
	  sed "$$edit" rtl/lane/deskew.sv > $(2)/deskew_$$fault.sv; \
	  if cmp -s rtl/lane/deskew.sv $(2)/deskew_$$fault.sv; then \
	    echo "$(1): $$fault: the rule was not found"; missed=1; continue; fi; \
	  echo "$(1): $$fault: verilating tb_lane"; \
	  $(TB_LANE_CC) $(call tb_lane_sources,$(2)/deskew_$$fault.sv) --Mdir $(2)/$$fault -o tb \
	    > $(2)/$$fault.build.log 2>&1 \
	    || { tail -20 $(2)/$$fault.build.log; exit 1; }; \
	  $(2)/$$fault/tb $(LANE_RUN_FULL) > $(2)/$$fault.log 2>&1; \
	  grep -E "FAIL" $(2)/$$fault.log | head -3 | sed "s/^ */$(1):   /"; \
	  if grep -q "^[0-9]* passed, 0 failed" $(2)/$$fault.log; then \
	    echo "$(1): $$fault not detected"; missed=1; \
	  elif grep -q "$$expect" $(2)/$$fault.log; then \
	    echo "$(1): $$fault detected, $$(grep -c FAIL $(2)/$$fault.log) failures"; \
	  else echo "$(1): $$fault failed without the check \"$$expect\""; missed=1; fi;

# outside CI: the full run must fail on each of four faults of the bunch-counter
# rule, each caught by its own check: a frame without a majority that keeps its
# latencies, one that is stamped, a counter bit set by exactly half of the
# lanes, and slot 1 leaving a cycle late
BUNCH_MUTANTS := keep stamp half late

mutant-deskew-bunch: $(LANE_MODELS) rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) tb/unit/lane/tb_lane.sv
	@mkdir -p $(LANE_BUILD)/bunch
	@missed=0; \
	for fault in $(BUNCH_MUTANTS); do \
	  case $$fault in \
	    keep)  edit="s/(s7_replace \&\& !clear_seen \&\& agreed)/(s7_replace \&\& !clear_seen)/"; \
	           expect="changed their stored latency in frames without a majority";; \
	    stamp) edit="s/stamp_valid <= stored_seen \&\& !unmeasured \&\& agreed \&\& confirmed;/stamp_valid <= stored_seen \&\& !unmeasured \&\& confirmed;/"; \
	           expect="stamp valid 1, majority 0";; \
	    half)  edit="s/majority\[b\] = {bit_count\[b\], 1'b0} > /majority[b] = {bit_count[b], 1'b0} >= /"; \
	           expect="the lanes read form";; \
	    late)  edit="s/work == MAJORITY/work == COMPARE/g"; \
	           expect="slot 1 leaves 3 cycles after its read";; \
	    *)     echo "mutant-deskew-bunch: $$fault: no such fault"; missed=1; continue;; \
	  esac; \
	  $(call deskew_mutant_verdict,mutant-deskew-bunch,$(LANE_BUILD)/bunch) \
	done; exit $$missed

.PHONY: mutant-deskew-bunch

# outside CI: the full run must fail on each of twelve faults of the
# confirmation of the bunch counter by the stored latencies, each caught by
# its own check: an unconfirmed frame that is stamped, one that keeps its
# measurements in a run once the latencies are established, a replacing
# frame that keeps nothing, or which leaves the lanes that it does not
# measure their latencies, a confirmation range of a whole crossing, a
# counter beyond the orbit taken as a majority, a run that never replaces,
# one that replaces at its second frame, a confirmed frame that does not end
# the run, a replacing frame that leaves the latencies established, and a
# frame without a majority that adds to the run or ends it.
# CONFIRM_MUTANTS=orbit runs one of them.
CONFIRM_MUTANTS := stamp keep never partial range orbit norelearn second unended established adds ends

mutant-deskew-confirm: $(LANE_MODELS) rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) tb/unit/lane/tb_lane.sv
	@mkdir -p $(LANE_BUILD)/confirm
	@missed=0; \
	for fault in $(CONFIRM_MUTANTS); do \
	  case $$fault in \
	    stamp)       edit="s/stamp_valid <= stored_seen \&\& !unmeasured \&\& agreed \&\& confirmed;/stamp_valid <= stored_seen \&\& !unmeasured \&\& agreed;/"; \
	                 expect="lane 5 alone: frame [0-9]* must be unstamped";; \
	    keep)        edit="/else if (established \&\& unconfirmed_run/{n;s/pending_replace <= '0;/pending_replace <= pending_replace;/;}"; \
	                 expect="lane 5 alone: lanes 00000020 changed their stored latency";; \
	    never)       edit="/unconfirmed_run <= unconfirmed_run + 2'd1;/,/latency_has/s/latency_has     <= '0;/pending_replace <= '0;/"; \
	                 expect="a clean frame that confirms the latencies of the one before: lanes 00000000 have a stored latency";; \
	    partial)     edit="/unconfirmed_run <= unconfirmed_run + 2'd1;/,/latency_has/s/latency_has     <= '0;/latency_has     <= latency_has;/"; \
	                 expect="a clean frame against the wrong latencies: lanes ffdfffff have a stored latency";; \
	    range)       edit="s/localparam int CONFIRM_RANGE  = CROSSING_SIXTEENTHS \/ 2;/localparam int CONFIRM_RANGE  = CROSSING_SIXTEENTHS;/"; \
	                 expect="lane 5 alone 4 bits earlier, its counter 1 crossing behind: frame [0-9]* must be unstamped";; \
	    orbit)       edit="s/ \&\& bunch_in_orbit;/;/"; \
	                 expect="on counter [0-9]* beyond the orbit: frame [0-9]* must be unstamped";; \
	    norelearn)   edit="s/unconfirmed_run <= unconfirmed_run + 2'd1;/unconfirmed_run <= unconfirmed_run;/"; \
	                 expect="a counter offset of 3 crossings for six frames, frame 6: lanes ffffffff have a stored latency";; \
	    second)      edit="s/localparam int RELEARN_FRAMES = 4;/localparam int RELEARN_FRAMES = 2;/"; \
	                 expect="three counters 2 crossings behind, frame 4: lanes ffffffff changed their stored latency";; \
	    unended)     edit="/established     <= 1'b1;/{n;s/unconfirmed_run <= 2'd0;/unconfirmed_run <= unconfirmed_run;/;}"; \
	                 expect="a right counter between two and three counters 2 crossings ahead, frame 7: lanes ffffffff changed";; \
	    established) edit="/unconfirmed_run <= unconfirmed_run + 2'd1;/,/established/s/established     <= 1'b0;/established     <= established;/"; \
	                 expect="for seven frames, 7 in the fourth, frame 7: lanes ffffffff have a stored latency";; \
	    adds)        edit="s/            if (agreed \&\& !clear_seen) begin/            if (!agreed \&\& !clear_seen \&\& established) unconfirmed_run <= unconfirmed_run + 2'd1;\n&/"; \
	                 expect="around a frame without a majority, frame 6: lanes ffffffff changed their stored latency";; \
	    ends)        edit="s/            if (agreed \&\& !clear_seen) begin/            if (!agreed \&\& !clear_seen) unconfirmed_run <= 2'd0;\n&/"; \
	                 expect="two without a majority, frame 8: lanes ffffffff have a stored latency";; \
	    *)           echo "mutant-deskew-confirm: $$fault: no such fault"; missed=1; continue;; \
	  esac; \
	  $(call deskew_mutant_verdict,mutant-deskew-confirm,$(LANE_BUILD)/confirm) \
	done; exit $$missed

.PHONY: mutant-deskew-confirm

# out-of-context timing, outside CI; the input cells become fabric registers
# because nextpnr places DELAYF and IDDRX2F only behind a real pad
$(LANE_BUILD)/ooc_%/netlist.json: rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) tb/unit/lane/ooc_io_cells.v
	@mkdir -p $(@D)
	@echo "ooc-lane: yosys synth_ecp5 -nowidelut, top $*"
	@yosys -l $(@D)/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang rtl/pkg/jet_pkg.sv $(LANE_SHARED) $(RTL_LANE) --top $*; \
	  read_verilog tb/unit/lane/ooc_io_cells.v; chtype -map DELAYF ooc_delay -map IDDRX2F ooc_gearbox; \
	  hierarchy -top $*; synth_ecp5 -nowidelut -top $* -json $@.tmp; stat" > /dev/null || { tail -20 $(@D)/synth.log; exit 1; }
	@mv $@.tmp $@

$(LANE_BUILD)/ooc_%/report.json: $(LANE_BUILD)/ooc_%/netlist.json
	@freq=160; [ $* = deskew ] && freq=120; \
	  echo "ooc-lane: nextpnr-ecp5 --out-of-context at $$freq MHz, top $*"; \
	  /usr/bin/time -o $(@D)/time.txt -f "ooc-lane: nextpnr wall time %e s, peak memory %M kB" \
	  nextpnr-ecp5 --out-of-context $(LANE_DEVICE) --json $< --freq $$freq --placer static --threads 1 \
	  --report $@.tmp --detailed-timing-report > $(@D)/pnr.log 2>&1; status=$$?; \
	  grep -E "(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" $(@D)/pnr.log | tr -s " \t" " " | sed "s/^Info: /ooc-lane: /"; \
	  grep -E "Max frequency" $(@D)/pnr.log | tail -2 | sed "s/^[A-Za-z]*: */ooc-lane: /"; \
	  cat $(@D)/time.txt; \
	  if [ $$status != 0 ]; then echo "ooc-lane: $* missed its clock"; exit 1; fi
	@mv $@.tmp $@

.PRECIOUS: $(LANE_BUILD)/ooc_%/netlist.json

ooc-lane: $(LANE_BUILD)/ooc_lane_rx/report.json $(LANE_BUILD)/ooc_lane_side/report.json $(LANE_BUILD)/ooc_deskew/report.json

# The deskew with its 32 lane FIFOs, out of context and outside CI, with the
# core clock at 120 MHz and both write clocks at 160 MHz, on two placer seeds
# side by side. OOC_DESKEW_ROOT and OOC_DESKEW_TOP read the sources and the
# wrapper from another checkout.
OOC_DESKEW_ROOT  ?= .
OOC_DESKEW_TOP   ?= tb/unit/lane/ooc_deskew.sv
OOC_DESKEW_BUILD ?= $(LANE_BUILD)/ooc_deskew_fifos
OOC_DESKEW_SEEDS ?= 1 2
OOC_DESKEW_RTL    = $(addprefix $(OOC_DESKEW_ROOT)/,rtl/pkg/jet_pkg.sv $(LANE_SHARED) rtl/lane/lane_fifo.sv rtl/lane/deskew.sv)

.PHONY: ooc-deskew

$(OOC_DESKEW_BUILD)/netlist.json: $(OOC_DESKEW_RTL) $(OOC_DESKEW_TOP)
	@mkdir -p $(@D)
	@echo "ooc-deskew: yosys synth_ecp5 -nowidelut, deskew and 32 lane FIFOs from $(OOC_DESKEW_ROOT)"
	@yosys -l $(@D)/synth.log -p "read_slang $(OOC_DESKEW_RTL) $(OOC_DESKEW_TOP) --top ooc_deskew; \
	  synth_ecp5 -nowidelut -top ooc_deskew -json $@.tmp; tee -o $(@D)/stat.txt stat" > /dev/null \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@mv $@.tmp $@

ooc-deskew-seed-%: $(OOC_DESKEW_BUILD)/netlist.json
	@echo "ooc-deskew: nextpnr-ecp5 --out-of-context, seed $*"
	@/usr/bin/time -o $(OOC_DESKEW_BUILD)/time_$*.txt -f "%e s, peak memory %M kB" \
	  nextpnr-ecp5 --out-of-context $(LANE_DEVICE) --json $< --pre-pack tb/unit/lane/ooc_deskew_clocks.py \
	  --placer heap --seed $* --threads 1 --report $(OOC_DESKEW_BUILD)/report_$*.json --detailed-timing-report \
	  > $(OOC_DESKEW_BUILD)/pnr_$*.log 2>&1; echo $$? > $(OOC_DESKEW_BUILD)/status_$*.txt
	@test -s $(OOC_DESKEW_BUILD)/report_$*.json || { tail -5 $(OOC_DESKEW_BUILD)/pnr_$*.log; exit 1; }
	@$(PYTHON) tb/unit/lane/ooc_deskew_check.py $(OOC_DESKEW_BUILD)/report_$*.json "seed $*"
	@echo "ooc-deskew: seed $* took $$(cat $(OOC_DESKEW_BUILD)/time_$*.txt)"
	@test "$$(cat $(OOC_DESKEW_BUILD)/status_$*.txt)" = 0 || { echo "ooc-deskew: nextpnr failed on seed $*"; exit 1; }

ooc-deskew: $(OOC_DESKEW_BUILD)/netlist.json
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DPR16X4|MULT18X18D)" $(OOC_DESKEW_BUILD)/stat.txt \
	  | tail -6 | sed "s/^ */ooc-deskew: /"
	@$(MAKE) --no-print-directory -j2 --output-sync=target $(addprefix ooc-deskew-seed-,$(OOC_DESKEW_SEEDS))

TEST_STEPS += lint-lane unit-lane unit-lane-transfer
