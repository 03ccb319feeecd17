`verilator_config
// The package is shared by every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*jet_pkg.sv"
// Only the threshold field and the clear bit of the register write data are defined.
lint_off -rule UNUSEDSIGNAL -file "*seed_unit.sv" -match "*reg_wdata*"
