`verilator_config
// The shared package holds the constants of every unit, most of them unused here
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/bridge_pkg.sv"
// Framing works on 64-bit beats whatever the lane count, which the PHY alone uses
lint_off -rule UNUSEDPARAM -file "*rtl/link/link_layer.sv" -match "*'LANES'*"
// The core queue bound assertion is disabled during reset, so it samples the reset synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_layer.sv" -match "*'rst_n'*"
