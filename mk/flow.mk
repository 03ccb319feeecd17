# Synthesis, packing and full place and route

FLOW       := $(BUILD)/flow
TOP        := jet_top
LPF        := constraints/jet_top.lpf
DEVICE     := --85k --package CABGA554 --speed 8
PNR_SEED   ?= 1
PNR_ROUTER ?= router2
PNR_PLACER ?= heap
SEEDS      ?= 1 2 3 4
RUN_NAME   ?= full_seed$(PNR_SEED)

RTL_ALL = rtl/pkg/jet_pkg.sv $(wildcard rtl/pkg/regmap_pkg.sv) \
          $(RTL_LANE) $(RTL_SEED) $(RTL_CONE) $(RTL_CORE) $(RTL_SYS) $(RTL_TOP)

.PHONY: synth pack full full-seeds FORCE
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
	@set -o pipefail; nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	  > $(FLOW)/pack.log 2>&1 || { tail -30 $(FLOW)/pack.log; exit 1; }
	@grep -E "^Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO):" $(FLOW)/pack.log || true
	@echo "pack: passed"

# Diagnostic runs of the rest of the image put the seed unit's stand-in in
# place of the unit: RTL_SEED=flow/stand_ins/seed_unit_stand_in.sv
# FLOW=build/flow_stand_in.

# full place and route of one seed, outside CI, in two nextpnr runs so that
# the router settings can be set on the placed design; nextpnr fails on a
# missed clock after writing its outputs, so the summary is made before the
# status is returned
PNR_THREADS        ?= 4
PNR_ROUTE_SETTINGS ?= router2/currCongWeightMult=1.1

full: $(FLOW)/$(TOP).json $(LPF)
	@mkdir -p $(FLOW)/$(RUN_NAME)
	@echo "full: placing seed $(PNR_SEED), log in $(FLOW)/$(RUN_NAME)/place.log"
	@set -o pipefail; /usr/bin/time -v nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) \
	  --placer $(PNR_PLACER) --router $(PNR_ROUTER) --seed $(PNR_SEED) --threads $(PNR_THREADS) \
	  --pre-place flow/floorplan.py --no-route --write $(FLOW)/$(RUN_NAME)/placed.json \
	  > $(FLOW)/$(RUN_NAME)/place.log 2>&1 || { tail -5 $(FLOW)/$(RUN_NAME)/place.log; exit 1; }
	@grep -E "floorplan:|Max frequency" $(FLOW)/$(RUN_NAME)/place.log
	@$(PYTHON) scripts/pnr_settings.py $(FLOW)/$(RUN_NAME)/placed.json $(FLOW)/$(RUN_NAME)/placed_route.json \
	  $(PNR_ROUTE_SETTINGS)
	@echo "full: routing, log in $(FLOW)/$(RUN_NAME)/pnr.log"
	@/usr/bin/time -v nextpnr-ecp5 $(DEVICE) --json $(FLOW)/$(RUN_NAME)/placed_route.json --lpf $(LPF) \
	  --no-pack --no-place --router $(PNR_ROUTER) --threads $(PNR_THREADS) --pre-route flow/route_clocks.py \
	  --report $(FLOW)/$(RUN_NAME)/report.json --detailed-timing-report \
	  --write $(FLOW)/$(RUN_NAME)/routed.json --textcfg $(FLOW)/$(RUN_NAME)/$(TOP).config \
	  > $(FLOW)/$(RUN_NAME)/pnr.log 2>&1; echo $$? > $(FLOW)/$(RUN_NAME)/pnr.status
	@tail -3 $(FLOW)/$(RUN_NAME)/pnr.log
	@test -s $(FLOW)/$(RUN_NAME)/report.json || { echo "full: no report written"; exit 1; }
	@$(PYTHON) scripts/timing_summary.py $(FLOW)/$(RUN_NAME)/report.json | tee $(FLOW)/$(RUN_NAME)/summary.md
	@$(PYTHON) scripts/placement_png.py $(FLOW)/$(RUN_NAME)/routed.json $(FLOW)/$(RUN_NAME)/placement.png
	@set -o pipefail; $(PYTHON) scripts/crossing_report.py $(FLOW)/$(RUN_NAME)/report.json constraints/crossings.txt \
	  | tee $(FLOW)/$(RUN_NAME)/crossings.md; echo $$? > $(FLOW)/$(RUN_NAME)/crossings.status
	@ecppack --compress $(FLOW)/$(RUN_NAME)/$(TOP).config $(FLOW)/$(RUN_NAME)/$(TOP).bit
	@status=$$(cat $(FLOW)/$(RUN_NAME)/pnr.status); \
	  if [ "$$status" != 0 ]; then echo "full: nextpnr exit status $$status (see summary)"; exit 1; fi
	@test "$$(cat $(FLOW)/$(RUN_NAME)/crossings.status)" = 0 || { echo "full: a crossing exceeds its bound"; exit 1; }
	@echo "full: every clock met on seed $(PNR_SEED)"

# four seeds side by side
full-seeds: $(FLOW)/$(TOP).json
	@$(MAKE) --no-print-directory -j4 $(addprefix full-seed-,$(SEEDS))
full-seed-%:
	@$(MAKE) --no-print-directory full PNR_SEED=$*
