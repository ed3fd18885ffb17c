`verilator_config
// Coverage counts the design only; instrumenting the class-based far ends also breaks their short-circuit tests
coverage_off -file "sim/*"
