`verilator_config
// package constants serve every unit, not each one
lint_off -rule UNUSEDPARAM -file "*jet_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*regmap_pkg.sv"
// device models belong to their own area and are linted there
lint_off -file "*sim/primitives/*"
// the queues hold one entry per slot at most, so they never fill
lint_off -rule PINCONNECTEMPTY -file "*event_buffer.sv" -match "*full*"
// the rising-edge sample of the accept pin is not used
lint_off -rule UNUSEDSIGNAL -file "*evb_bx.sv" -match "*accept_rising*"
// the scaled Et of each list entry is not stored
lint_off -rule UNUSEDSIGNAL -file "*evb_core.sv" -match "*list_data*"
// the register bus is 32 bits wide, and these registers use fewer bits
lint_off -rule UNUSEDSIGNAL -file "*evb_sys.sv" -match "*reg_wdata*"
// each handover reset is also synchronized into the partner domains
lint_off -rule SYNCASYNCNET -file "*event_buffer.sv" -match "*_hold*"
