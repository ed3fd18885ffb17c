`verilator_config
// The package holds every constant of the specification, and each unit uses only some
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/bridge_pkg.sv"
// The simulation models of the vendor primitives are checked by their own tests
lint_off -file "*sim/models/*"
