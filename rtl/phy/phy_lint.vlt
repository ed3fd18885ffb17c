`verilator_config
// The shared package holds constants for every unit, most of them unused here
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/bridge_pkg.sv"
// Each FIFO side samples the other side's reset to refuse transfers while it is
// held, and the capture release is also flopped as the FIFO read reset, so
// these resets are both asynchronous and sampled by design
lint_off -rule SYNCASYNCNET
// The primitive models are checked by their own tests
lint_off -file "*sim/models/*"
// Unused PLL outputs are left open in the clock generator
lint_off -rule PINCONNECTEMPTY -file "*rtl/io/clock_gen.sv"
