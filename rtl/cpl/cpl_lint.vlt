`verilator_config
// Descriptors are decoded field by field, so the fields a unit does not use stay unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpl/cpl_tracker.sv" -match "*'np_fields'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpl/cpl_tracker.sv" -match "*'r_desc'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpl/cpl_merge.sv" -match "*'down_fields'*"
// The shared package holds the constants of every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/bridge_pkg.sv"
// The lowest bit never decides the highest set bit
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpl/cpl_tracker.sv" -match "*'v'[0]*"
// The merge takes a chunk's poison from its stamp entry, not from the count
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpl/cpl_merge.sv" -match "*'view_slot*'[8]*"
// Stage C takes the shifted mark already folded into its grid address
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpl/cpl_tracker.sv" -match "*'c_static'[13]*"
// Compares written as sums use only the carry out
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpl/cpl_tracker.sv" -match "*'split_bc_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpl/cpl_tracker.sv" -match "*'in_over_*'*"
// The merge's end-count assertion reads the port's reset in a clocked block
lint_off -rule SYNCASYNCNET -file "*rtl/cpl/cpl_port.sv" -match "*'rst_n'*"
