`verilator_config
// The package holds every constant of the specification, and each unit uses only some
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/bridge_pkg.sv"
// The register file samples each domain's reset in the other domain to refuse
// transfers while that side is held, so these resets are also sampled as data
lint_off -rule SYNCASYNCNET -file "*rtl/reg/regfile.sv"
