# Bridge image flow
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   ?= build
PYTHON  ?= python3
DEVICE  := --85k --package CABGA381 --speed 8
SEED    ?= 1
JOBS    ?= 4

RTL_PKG := rtl/pkg/bridge_pkg.sv
RTL_ALL := $(sort $(filter-out rtl/io/io_ring_top.sv,$(shell find rtl -name '*.sv')))
RTL_SRC := $(RTL_PKG) $(filter-out $(RTL_PKG),$(filter %_pkg.sv,$(RTL_ALL))) $(filter-out %_pkg.sv,$(RTL_ALL))
SIM_MODELS := $(sort $(wildcard sim/models/*.sv))
LPF     := constraints/bridge.lpf

CACHED  = $(PYTHON) scripts/cached_run.py

include $(sort $(wildcard mk/*.mk))

.PHONY: help lint lpf-frozen synth unit-table pack bitstream ci full model ooc clean-cache

help:
	@echo "make ci      lint, unit and top-level tests, synthesis, packing, planted faults (the CI set)"
	@echo "make full    full-size runs: place and route on four seeds, timing and crossing checks,"
	@echo "             long simulations, coverage, netlist and four-state runs, bitstream"
	@echo "make model   Murphi models of the link protocol, the tracker pipeline and the requester caps, each with its planted bugs"
	@echo "make ooc     out-of-context timing of each unit"
	@echo "make unit-table  cells of the synthesized netlist by unit, beside the estimates (BASE=netlist for the growth)"
	@echo "make lpf-frozen  constraints/bridge.lpf against the pin plan frozen at b59cdd9"

# Lint of the whole design against our primitive models
lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --timing -Wno-fatal --top-module bridge_top \
	  $(sort $(shell find rtl -name "*.vlt")) $(SIM_MODELS) $(RTL_SRC) 2>&1 | tee $(BUILD)/lint/lint.log
	@! grep -q '^%\(Warning\|Error\)' $(BUILD)/lint/lint.log || \
	  { echo "lint: warnings or errors above"; exit 1; }

# Synthesis of the whole design
$(BUILD)/synth/bridge_top.json: $(RTL_SRC) scripts/synth/synth.tcl
	@mkdir -p $(BUILD)/synth
	$(CACHED) --stamp $(BUILD)/synth/.stamp --inputs $(RTL_SRC) scripts/synth/synth.tcl \
	  --outputs $@ $(BUILD)/synth/stat.txt -- \
	  env RTL_SRC="$(RTL_SRC)" OUT_DIR=$(BUILD)/synth TOP=bridge_top \
	  yosys -q -l $(BUILD)/synth/yosys.log -c scripts/synth/synth.tcl

synth: $(BUILD)/synth/bridge_top.json
	$(PYTHON) scripts/synth/report_units.py $(BUILD)/synth/stat.txt

# Cells by unit of the requirements, beside the estimates; BASE=other.json gives the growth
unit-table: $(BUILD)/synth/bridge_top.json
	$(PYTHON) scripts/synth/unit_table.py $< --controls $(if $(BASE),--base $(BASE))

# Packing for the device
pack: $(BUILD)/synth/bridge_top.json $(LPF)
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	  --report $(BUILD)/pack/report.json -l $(BUILD)/pack/nextpnr.log -q
	$(PYTHON) scripts/synth/check_pack.py $(BUILD)/pack/report.json

# CI set: targets in one group run side by side. The testbench is built in the
# first group, so that the cases of the second find it built rather than each
# building it at once in one folder. The planted faults run beside the
# top-level cases, which are the two longest checks.
CI_GROUP1 := tb-build known-list-check lint lpf-frozen pins-check pins-check-bad pnr-check-bad phy-test models-test link-test linkit-test cpl-test core-test
CI_GROUP2 := tb-ci tb-planted synth mutate
CI_GROUP3 := pack unit-table
CI_TB_JOBS ?= 5
ci:
	TB_JOBS=$(CI_TB_JOBS) $(PYTHON) scripts/run_checks.py --jobs $(JOBS) $(CI_GROUP1) : $(CI_GROUP2) : $(CI_GROUP3)

full:
	$(PYTHON) scripts/run_checks.py --jobs 4 --log-dir $(BUILD)/full \
	  synth : unit-table pnr tb-full tb-cov tb-netlist tb-icarus : pnr-check pnr-controls bitstream tb-cov-full

model: model-link model-link-bug model-tracker model-tracker-bug model-caps model-caps-bug

ooc: phy-ooc link-ooc cpl-ooc core-ooc

clean-cache:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/ci

# The pin plan frozen at b59cdd9: constraints/bridge.lpf must not differ from it
lpf-frozen:
	bash scripts/check_lpf_frozen.sh b59cdd9

# Bitstream of the committed seed, packed whatever its timing result
bitstream:
	@test -f $(PNR_DIR)/seed-$(PNR_SEED)/bridge.config || \
	  { echo "bitstream: no routed configuration of seed $(PNR_SEED), run make pnr first"; exit 1; }
	ecppack --compress $(PNR_DIR)/seed-$(PNR_SEED)/bridge.config $(PNR_DIR)/seed-$(PNR_SEED)/bridge.bit
	@test -s $(PNR_DIR)/seed-$(PNR_SEED)/bridge.bit
