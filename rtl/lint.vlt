`verilator_config
// The package holds every constant of the specification, and each unit uses only some
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/bridge_pkg.sv"
// The simulation models of the vendor primitives are checked by their own tests
lint_off -file "*sim/models/*"
// Each side of async_fifo samples the far side's reset through sync_bit to refuse transfers during it
lint_off -rule SYNCASYNCNET -file "*rtl/common/async_fifo.sv"
