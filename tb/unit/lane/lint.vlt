`verilator_config
// The package is shared by every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*jet_pkg.sv"
// The primitive models are behavioural simulation code, not synthesizable RTL.
lint_off -file "*sim/primitives/*"
lint_off -rule ZERODLY -file "*sim/primitives/*"
// The delay line flag is not needed because the receiver counts its own taps.
lint_off -rule PINCONNECTEMPTY -file "*lane_rx.sv" -match "*CFLAG*"
// The tap scaling keeps the low product bits only to drop them.
lint_off -rule UNUSEDSIGNAL -file "*deskew.sv" -match "*tap_scaled*"
// Lane and deskew registers are at most 16 bits wide.
lint_off -rule UNUSEDSIGNAL -file "*lane_side.sv" -match "*value_2*"
lint_off -rule UNUSEDSIGNAL -file "*deskew.sv" -match "*reg_wdata*"
// The arrival needs only the age part of the slip, its low two bits.
lint_off -rule UNUSEDSIGNAL -file "*deskew.sv" -match "*head_slip*"
// The receiver keeps the state the trainer gave it for tb_lane, which compares it with the status word.
lint_off -rule UNUSEDSIGNAL -file "*lane_rx.sv" -match "*state_code*"
