# Top-level testbench
.PHONY: known-list-check tb-build tb-ci tb-case tb-full tb-cov tb-cov-full tb-netlist tb-icarus tb-planted tb-refmodel

TB_BUILD   := $(BUILD)/tb
TB_JOBS    ?= 3
TB_RUN     := $(PYTHON) sim/tb/run_cases.py
TB_FAREND  := sim/farend/farend_pkg.sv sim/farend/farend_wires.sv sim/channel/lvds_channel.sv
TB_OWN     := sim/refmodel/refmodel_pkg.sv sim/tb/tb_pkg.sv sim/tb/spi_master.sv sim/tb/tb_top.sv
TB_HEADERS := sim/tb/tb_cases.svh sim/tb/tb_checks.svh sim/tb/tb_paths.svh sim/tb/tb_probes.svh \
              sim/tb/tb_caps.svh sim/tb/tb_cap_cases.svh sim/tb/tb_config_cases.svh sim/tb/tb_fault_cases.svh
TB_RTL     := $(filter %_pkg.sv,$(RTL_SRC)) $(filter-out %_pkg.sv,$(RTL_SRC))
TB_GUARDS  := sim/tb/tb_reset_guards.sv
TB_SOURCES := $(TB_RTL) $(SIM_MODELS) $(TB_FAREND) $(TB_OWN) $(TB_GUARDS)
TB_CASES   := tests/cases/tb_ci.cases tests/cases/tb_checks.cases
TB_CASE_LISTS := $(addprefix --list ,$(TB_CASES))
TB_KNOWN   := --known tests/known_failures.txt
TB_VFLAGS  := --binary --timing -j 3 --timescale 1ps/1ps -Isim/tb --top-module tb_top \
              -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD
# The requester caps probes reach into the pool, trackers and merges of a design that has the caps
TB_CAPS    := $(if $(wildcard rtl/core/cap_counts.sv),-DTB_CAPS_RTL)
TB_CFLAGS  := $(filter-out --binary -j 3,$(TB_VFLAGS)) $(TB_CAPS) --main --exe
TB_SIM     := $(TB_BUILD)/obj/Vtb_top
TB_COV_SIM := $(TB_BUILD)/cov_obj/Vtb_top
TB_NET_SIM := $(TB_BUILD)/netlist_obj/Vtb_top
TB_REF_SIM := $(TB_BUILD)/refmodel_obj/Vrefmodel_test
ECP5_CELLS := /usr/local/share/yosys/ecp5

# Verilator builds; the generated makefile recompiles only what changed
# The cases end up in one coroutine of about 10 MB of C++, which g++ takes half an
# hour to build at -Os and 20 s at -O0, so the files that hold it are built first
# without optimization, and without the precompiled header, which holds only for
# the -Os flags. The rest of the model keeps Verilator's -Os.
TB_COROUTINE := eval_initial__TOP__tb_top__Vtiming

tb_compile = cases=$$(grep -l '$(TB_COROUTINE)' $(1)/Vtb_top_tb_top__*.cpp | grep -v '__Slow'); \
  if test -z "$$cases"; then echo "tb: no generated file holds $(TB_COROUTINE)"; false; else \
  $(MAKE) --no-print-directory -C $(1) -f Vtb_top.mk Vtb_top__pch.h.fast.gch && \
  $(MAKE) --no-print-directory -C $(1) -f Vtb_top.mk -j 3 OPT_FAST=-O0 VK_PCH_I_FAST= \
    $$(for f in $$cases; do basename $${f%.cpp}.o; done) && \
  $(MAKE) --no-print-directory -C $(1) -f Vtb_top.mk -j 3 Vtb_top; fi

$(TB_SIM): $(TB_SOURCES) $(TB_HEADERS) mk/tb.mk
	@mkdir -p $(TB_BUILD)
	{ verilator $(TB_CFLAGS) -Mdir $(TB_BUILD)/obj $(TB_SOURCES) && \
	  $(call tb_compile,$(TB_BUILD)/obj); } > $(TB_BUILD)/build.log 2>&1 || \
	  { grep -m 20 '%Error\|^tb:' $(TB_BUILD)/build.log; tail -5 $(TB_BUILD)/build.log; exit 1; }

$(TB_COV_SIM): $(TB_SOURCES) $(TB_HEADERS) sim/tb/coverage.vlt mk/tb.mk
	@mkdir -p $(TB_BUILD)
	{ verilator $(TB_CFLAGS) --coverage-line -Mdir $(TB_BUILD)/cov_obj sim/tb/coverage.vlt $(TB_SOURCES) && \
	  $(call tb_compile,$(TB_BUILD)/cov_obj); } > $(TB_BUILD)/cov_build.log 2>&1 || \
	  { grep -m 20 '%Error\|^tb:' $(TB_BUILD)/cov_build.log; tail -5 $(TB_BUILD)/cov_build.log; exit 1; }

tb-build: $(TB_SIM)

# Short cases, side by side
tb-ci: $(TB_SIM)
	$(TB_RUN) --sim $(TB_SIM) $(TB_CASE_LISTS) --jobs $(TB_JOBS) --timeout 1500 --log-dir $(TB_BUILD)/ci $(TB_KNOWN)

tb-case: $(TB_SIM)
	@test -n "$(CASE)" || { echo "tb-case: give CASE=label"; exit 1; }
	$(TB_RUN) --sim $(TB_SIM) $(TB_CASE_LISTS) --list tests/cases/tb_full.cases \
	  --list tests/cases/tb_planted.cases --only $(CASE) --jobs 1 --timeout 14400 --log-dir $(TB_BUILD)/case

# Reference model against the specification's worked example and its mutants
$(TB_REF_SIM): sim/farend/farend_wires.sv sim/farend/farend_pkg.sv sim/refmodel/refmodel_pkg.sv \
               sim/refmodel/refmodel_test.sv mk/tb.mk
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -j 3 --timescale 1ps/1ps --top-module refmodel_test -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(TB_BUILD)/refmodel_obj $(filter %.sv,$^) > $(TB_BUILD)/refmodel_build.log 2>&1 || \
	  { grep -m 20 '%Error' $(TB_BUILD)/refmodel_build.log; exit 1; }

tb-refmodel: $(TB_REF_SIM)
	$(TB_REF_SIM) > $(TB_BUILD)/refmodel.log 2>&1; grep '^refmodel_test\|^TEST' $(TB_BUILD)/refmodel.log
	@grep -q '^TEST tb_refmodel PASS' $(TB_BUILD)/refmodel.log

# Faults planted in the scoreboard input: passes only when every one is caught
tb-planted: tb-refmodel $(TB_SIM)
	$(TB_RUN) --sim $(TB_SIM) --list tests/cases/tb_planted.cases --expect-fail --jobs $(TB_JOBS) \
	  --timeout 1500 --log-dir $(TB_BUILD)/planted

# Long runs: rates, latency, long traffic
tb-full: $(TB_SIM)
	$(TB_RUN) --sim $(TB_SIM) --list tests/cases/tb_full.cases --jobs 3 --timeout 14400 \
	  --log-dir $(TB_BUILD)/full $(TB_KNOWN)

# Line coverage of rtl/ over the short cases
tb-cov: $(TB_COV_SIM)
	rm -rf $(TB_BUILD)/cov
	$(TB_RUN) --sim $(TB_COV_SIM) $(TB_CASE_LISTS) --jobs $(TB_JOBS) --timeout 3000 \
	  --log-dir $(TB_BUILD)/cov/logs --coverage-dir $(TB_BUILD)/cov/data $(TB_KNOWN); cases=$$?; \
	verilator_coverage --write-info $(TB_BUILD)/cov/merged.info $(TB_BUILD)/cov/data/*.dat && \
	verilator_coverage --annotate $(TB_BUILD)/cov/annotated --annotate-min 1 $(TB_BUILD)/cov/data/*.dat > /dev/null && \
	$(PYTHON) sim/tb/coverage_report.py $(TB_BUILD)/cov/merged.info --prefix rtl/ --target 90 --missed \
	  | tee $(TB_BUILD)/cov/report.txt; report=$${PIPESTATUS[0]}; \
	test $$cases -eq 0 && test $$report -eq 0

# Line coverage of the full-length runs, alone and together with the short cases
tb-cov-full: $(TB_COV_SIM)
	rm -rf $(TB_BUILD)/cov_full
	$(TB_RUN) --sim $(TB_COV_SIM) --list tests/cases/tb_full.cases --jobs 4 --timeout 14400 \
	  --log-dir $(TB_BUILD)/cov_full/logs --coverage-dir $(TB_BUILD)/cov_full/data $(TB_KNOWN); cases=$$?; \
	verilator_coverage --write-info $(TB_BUILD)/cov_full/full.info $(TB_BUILD)/cov_full/data/*.dat && \
	$(PYTHON) sim/tb/coverage_report.py $(TB_BUILD)/cov_full/full.info --prefix rtl/ --target 90 \
	  | tee $(TB_BUILD)/cov_full/report_full.txt; \
	test -f $(TB_BUILD)/cov/merged.info || { echo "tb-cov-full: run make tb-cov first for the combined figure"; exit 1; }; \
	verilator_coverage --write-info $(TB_BUILD)/cov_full/combined.info $(TB_BUILD)/cov_full/data/*.dat \
	  $(TB_BUILD)/cov/data/*.dat && \
	$(PYTHON) sim/tb/coverage_report.py $(TB_BUILD)/cov_full/combined.info --prefix rtl/ --target 90 --missed \
	  | tee $(TB_BUILD)/cov_full/report_combined.txt; report=$${PIPESTATUS[0]}; \
	test $$cases -eq 0 && test $$report -eq 0

# Smoke test on the synthesized netlist with the installed ECP5 cell models. The generated C++
# of 80,000 cells takes hours to optimize, so it is compiled without optimization. The installed
# library declares DP16KD without behaviour, so our own block RAM model is read ahead of it.
TB_NETLIST_JSON ?= $(BUILD)/synth/bridge_top.json

$(TB_BUILD)/netlist/bridge_top.v: $(TB_NETLIST_JSON)
	@mkdir -p $(TB_BUILD)/netlist
	yosys -q -l $(TB_BUILD)/netlist/yosys.log -p "read_json $<; write_verilog -noattr $@"

$(TB_NET_SIM): $(TB_BUILD)/netlist/bridge_top.v tests/core/dp16kd_model.sv $(SIM_MODELS) $(TB_FAREND) $(TB_OWN) $(TB_HEADERS) mk/tb.mk
	verilator $(TB_VFLAGS) -DTB_NETLIST -I$(ECP5_CELLS) -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-MODDUP -Mdir $(TB_BUILD)/netlist_obj \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  tests/core/dp16kd_model.sv $(ECP5_CELLS)/cells_sim.v $(SIM_MODELS) $(TB_BUILD)/netlist/bridge_top.v $(TB_FAREND) $(TB_OWN) \
	  > $(TB_BUILD)/netlist_build.log 2>&1 || \
	  { grep -m 20 '%Error' $(TB_BUILD)/netlist_build.log; tail -5 $(TB_BUILD)/netlist_build.log; exit 1; }

tb-netlist: $(TB_NET_SIM)
	$(TB_RUN) --sim $(TB_NET_SIM) $(TB_CASE_LISTS) --only tb_smoke,tb_bar0_spi --jobs 2 --timeout 14400 \
	  --log-dir $(TB_BUILD)/netlist_runs

# Short four-state run in Icarus. Icarus cannot parse the RTL, so yosys turns it into plain
# Verilog first (processes only, no optimization) with the primitives left to sim/models.
$(TB_BUILD)/icarus/bridge_top.v: $(RTL_SRC) $(SIM_MODELS) sim/tb/icarus_convert.tcl
	@mkdir -p $(TB_BUILD)/icarus
	TOP=bridge_top OUT=$@ MODELS="$(SIM_MODELS)" RTL_SRC="$(TB_RTL)" \
	  yosys -q -l $(TB_BUILD)/icarus/convert.log -c sim/tb/icarus_convert.tcl

tb-icarus: $(TB_BUILD)/icarus/bridge_top.v $(SIM_MODELS) sim/tb/spi_master.sv sim/tb/icarus_top.sv
	iverilog -g2012 -o $(TB_BUILD)/icarus/icarus_top.vvp -s icarus_top $(TB_BUILD)/icarus/bridge_top.v \
	  $(SIM_MODELS) sim/tb/spi_master.sv sim/tb/icarus_top.sv > $(TB_BUILD)/icarus/build.log 2>&1 || \
	  { head -40 $(TB_BUILD)/icarus/build.log; exit 1; }
	vvp -n $(TB_BUILD)/icarus/icarus_top.vvp +RUN_US=60 > $(TB_BUILD)/icarus/run.log 2>&1; \
	  tail -8 $(TB_BUILD)/icarus/run.log; grep -q '^TEST tb_icarus PASS' $(TB_BUILD)/icarus/run.log

# The known-miss list waives only the failure it names: a listed case that fails
# on anything else, or passes, must fail the run, and so must a line without its
# failure text. A stand-in simulator prints each verdict.
KNOWN_DIR := tests/cases/known_list
KNOWN_RUN  = $(TB_RUN) --sim $(KNOWN_DIR)/fake_sim.py --jobs 1 --log-dir $(TB_BUILD)/known_list
known-list-check:
	@mkdir -p $(TB_BUILD)
	$(KNOWN_RUN) --list $(KNOWN_DIR)/waived.cases --known $(KNOWN_DIR)/known.txt | tee $(TB_BUILD)/known_list.log
	grep -q '^1 passed, 1 failed, 1 of them known misses$$' $(TB_BUILD)/known_list.log
	for bad in data_error rate_error passes; do \
	  if $(KNOWN_RUN) --list $(KNOWN_DIR)/$$bad.cases --known $(KNOWN_DIR)/known.txt; then \
	    echo "known-list-check: $$bad was waived"; exit 1; fi; done
	if $(KNOWN_RUN) --list $(KNOWN_DIR)/waived.cases --known $(KNOWN_DIR)/bad_line.txt; then \
	  echo "known-list-check: a line without its failure text was read"; exit 1; fi
	@echo "known-list-check: passed"
