# Planted faults in the RTL, constraints and flow settings

.PHONY: faults-ci faults faults-draw

# the rows marked for CI, after synthesis so that a settings row reuses its netlist
faults-ci: synth
	@$(PYTHON) scripts/plant_faults.py run --ci --jobs 2

# every active row, outside CI
faults:
	@$(PYTHON) scripts/plant_faults.py run --jobs 3

TEST_STEPS += faults-ci
