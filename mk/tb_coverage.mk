# Line coverage of the RTL under the top-level testbench, outside CI

COV_BUILD   := $(BUILD)/coverage
COV_BINARY  := $(COV_BUILD)/obj/tb_top
COV_SOURCES := $(TB_SOURCES) tb/top/tb_coverage.sv
COV_HARNESS := $(TB_HARNESS) tb/top/coverage.cpp
COV_MIN     ?= 90

.PHONY: coverage coverage-build coverage-report

$(COV_BINARY): $(TB_RTL) $(TB_MODELS) $(COV_SOURCES) $(COV_HARNESS) $(TB_HEADERS) $(MODEL_LIB)
	@mkdir -p $(@D)
	@echo "coverage: verilating tb_top with --coverage-line, log in $(COV_BUILD)/build.log"
	@verilator --cc --exe --build --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --coverage-line --top-module tb_top $(TB_DEFINES) -CFLAGS "-O2 -std=c++17 -I$(abspath model/include)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" --Mdir $(@D) -o tb_top \
	  $(TB_RTL) $(TB_MODELS) $(COV_SOURCES) $(COV_HARNESS) > $(COV_BUILD)/build.log 2>&1 \
	  || { grep -E "%Error|error:" $(COV_BUILD)/build.log | head -20; exit 1; }
	@echo "coverage: $(COV_BINARY) built"

coverage-build: $(COV_BINARY)

# Run every short scenario, each writing its own counts. A scenario that fails
# still writes them, so the report is made before the run's status is returned.
coverage: $(COV_BINARY)
	@rm -rf $(COV_BUILD)/data $(COV_BUILD)/logs && mkdir -p $(COV_BUILD)/data
	@date +%s > $(COV_BUILD)/start
	@TB_COVERAGE_DIR=$(abspath $(COV_BUILD)/data) $(PYTHON) $(TB_RUNNER) --binary $(COV_BINARY) \
	  --jobs $(TB_JOBS) --known $(TB_MISSES) --logs $(COV_BUILD)/logs --timeout 1800 \
	  $(sort $(wildcard $(TB_CASES)/short_*.scn)); echo $$? > $(COV_BUILD)/run.status
	@$(MAKE) --no-print-directory coverage-report COV_START=$(COV_BUILD)/start
	@test "$$(cat $(COV_BUILD)/run.status)" = 0 || { echo "coverage: a scenario failed, see $(COV_BUILD)/logs"; exit 1; }

# merge the scenarios' counts and tabulate the lines of rtl/
coverage-report:
	@echo "coverage: merging $$(ls $(COV_BUILD)/data/*.dat 2>/dev/null | wc -l) files of counts"
	@verilator_coverage --write $(COV_BUILD)/merged.dat --write-info $(COV_BUILD)/merged.info \
	  $(COV_BUILD)/data/*.dat > $(COV_BUILD)/merge.log 2>&1 || { cat $(COV_BUILD)/merge.log; exit 1; }
	@rm -rf $(COV_BUILD)/annotated
	@verilator_coverage --annotate $(COV_BUILD)/annotated --annotate-min 1 $(COV_BUILD)/merged.dat \
	  > $(COV_BUILD)/annotate.log 2>&1 || { cat $(COV_BUILD)/annotate.log; exit 1; }
	@$(PYTHON) scripts/coverage_report.py $(COV_BUILD)/merged.info --rtl rtl \
	  --scenarios $(TB_CASES) --data $(COV_BUILD)/data --minimum $(COV_MIN) \
	  $(if $(COV_START),--start $(COV_START)) --markdown $(COV_BUILD)/summary.md
