`verilator_config
// The device cells are empty black-box declarations of the synthesis library
lint_off -file "*/ecp5/cells_bb.v"
// Unused outputs of the PLLs are listed open on purpose, so every cell port is visible
lint_off -rule PINCONNECTEMPTY -file "*/jet_clocks.sv"
lint_off -rule PINCONNECTEMPTY -file "*/jet_pll.sv"
// The generated register map lists every area's addresses, and each unit uses only its own
lint_off -rule UNUSEDPARAM -file "*/regmap_pkg.sv"
// The lane sides report transfer_done through their own status register, and
// the port serves their unit testbench only
lint_off -rule PINCONNECTEMPTY -file "*/jet_top.sv" -match "*'transfer_done'*"
// The top-level testbench takes frame_end and late from inside core_top and
// decision_output, and no unit of the image consumes them
lint_off -rule PINCONNECTEMPTY -file "*/jet_top.sv" -match "*'frame_end'*"
lint_off -rule PINCONNECTEMPTY -file "*/jet_top.sv" -match "*'late'*"
// MDIO is a released input until its controller exists
lint_off -rule UNUSEDSIGNAL -file "*/jet_top.sv" -match "*'mdio'*"
// The tap limit flag of the RGMII receive delays is not needed, because the tap logic counts the taps
lint_off -rule PINCONNECTEMPTY -file "*/sys_rgmii_io.sv" -match "*CFLAG*"
// The sys reset request is a sys register. It sets the sys reset synchronizer and is also taken
// into the bridge reset requests, which the sequencer registers in sys.
lint_off -rule SYNCASYNCNET -file "*/sys_top.sv" -match "*sys_reset_request*"
