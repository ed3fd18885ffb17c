# Request decode, completion arbiter and register file
CORE_DIR   := $(BUILD)/core
CORE_UNITS := decode_queues cpl_arbiter regfile
CORE_OOC   := decode_queues cpl_arbiter
CORE_SRC   := rtl/pkg/bridge_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/core/*.sv rtl/reg/*.sv))
CORE_TESTS := tb_decode tb_regfile tb_arbiter tb_cap_counts
CORE_TOP_READY := $(and $(wildcard rtl/bridge_top.sv),$(wildcard rtl/io/bridge_io.sv),$(wildcard rtl/link/link_layer.sv),$(wildcard rtl/cpl/cpl_port.sv))

# Whole design with every package ahead of its users, and every unit's waivers
CORE_ALL_SV   := $(sort $(filter-out rtl/io/io_ring_top.sv,$(shell find rtl -name '*.sv')))
CORE_ALL_PKG  := rtl/pkg/bridge_pkg.sv $(filter-out rtl/pkg/bridge_pkg.sv,$(filter %_pkg.sv,$(CORE_ALL_SV)))
CORE_ALL_SRC  := $(CORE_ALL_PKG) $(filter-out %_pkg.sv,$(CORE_ALL_SV))
CORE_WAIVERS  := $(sort $(wildcard rtl/*.vlt rtl/*/*.vlt)) tests/core/lint.vlt

.PHONY: core-lint core-synth core-test core-ooc

# Whole design once every unit exists, our own units until then
core-lint:
	@mkdir -p $(CORE_DIR)/lint
ifneq ($(CORE_TOP_READY),)
	verilator --lint-only -Wall --timing --top-module bridge_top $(CORE_WAIVERS) \
	  $(SIM_MODELS) $(CORE_ALL_SRC) 2>&1 | tee $(CORE_DIR)/lint/bridge_top.log
	@! grep -q '^%\(Warning\|Error\)' $(CORE_DIR)/lint/bridge_top.log
else
	@echo "core-lint: bridge_top or a unit behind it is missing, linting our units only"
	set -o pipefail; for top in $(CORE_UNITS); do \
	  verilator --lint-only -Wall --top-module $$top tests/core/lint.vlt $(CORE_SRC) 2>&1 \
	    | tee $(CORE_DIR)/lint/$$top.log || exit 1; \
	  ! grep -q '^%\(Warning\|Error\)' $(CORE_DIR)/lint/$$top.log || exit 1; \
	done
endif

$(CORE_DIR)/synth/%.json: $(CORE_SRC)
	@mkdir -p $(CORE_DIR)/synth
	yosys -q -l $(CORE_DIR)/synth/$*.log -p "read_slang -D SYNTHESIS --top $* $(CORE_SRC); \
	  synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(CORE_DIR)/synth/$*.stat stat -width"

core-synth: $(addprefix $(CORE_DIR)/synth/,$(addsuffix .json,$(CORE_UNITS)))
	@for top in $(CORE_UNITS); do \
	  $(PYTHON) scripts/synth/report_units.py $(CORE_DIR)/synth/$$top.stat | tail -n +2 || exit 1; \
	done

# Developer tests, each closing with its own count line
$(CORE_DIR)/%/sim: tests/core/%.sv tests/core/tb_core_pkg.sv $(CORE_SRC)
	@mkdir -p $(CORE_DIR)/$*
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module $* \
	  -Mdir $(CORE_DIR)/$* -o sim $(CORE_SRC) tests/core/tb_core_pkg.sv $< > $(CORE_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(CORE_DIR)/$*/build.log; exit 1; }

core-test: $(foreach t,$(CORE_TESTS),$(CORE_DIR)/$(t)/sim)
	@pass=0; fail=0; \
	for t in $(CORE_TESTS); do \
	  timeout 600 $(CORE_DIR)/$$t/sim > $(CORE_DIR)/$$t/run.log 2>&1; rc=$$?; \
	  grep '^FAIL' $(CORE_DIR)/$$t/run.log; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CORE_DIR)/$$t/run.log | tail -1); \
	  if [ $$rc -ne 0 ] || [ -z "$$line" ]; then \
	    echo "$$t: no result (exit $$rc)"; tail -5 $(CORE_DIR)/$$t/run.log; fail=$$((fail + 1)); continue; \
	  fi; \
	  echo "$$t: $$line"; \
	  pass=$$((pass + $${line%% passed*})); f=$${line#*, }; fail=$$((fail + $${f%% failed})); \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]

# Out-of-context timing at 120 MHz, three seeds of one unit side by side
CORE_OOC       := decode_queues cpl_arbiter reg_core
CORE_OOC_SEEDS := 1 2 3
CORE_OOC_MHZ   := 120

$(CORE_DIR)/ooc/%.netlist.json: $(CORE_SRC)
	@mkdir -p $(CORE_DIR)/ooc
	yosys -q -l $(CORE_DIR)/ooc/$*.yosys.log -p "read_slang -D SYNTHESIS --top $* $(CORE_SRC); \
	  synth_ecp5 -nowidelut -top $* -json $@"

core-ooc: $(addprefix $(CORE_DIR)/ooc/,$(addsuffix .netlist.json,$(CORE_OOC)))
	@for top in $(CORE_OOC); do \
	  for s in $(CORE_OOC_SEEDS); do \
	    rm -f $(CORE_DIR)/ooc/$$top-$$s.json; \
	    nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(CORE_OOC_MHZ) --seed $$s \
	      --json $(CORE_DIR)/ooc/$$top.netlist.json --report $(CORE_DIR)/ooc/$$top-$$s.json \
	      -l $(CORE_DIR)/ooc/$$top-$$s.log -q > /dev/null 2>&1 & \
	  done; wait; \
	done
	$(PYTHON) tests/core/ooc_report.py $(CORE_OOC_MHZ) \
	  $(foreach t,$(CORE_OOC),$(foreach s,$(CORE_OOC_SEEDS),$(CORE_DIR)/ooc/$(t)-$(s)))

# Unit tests on the synthesized netlists of decode, the arbiter and the register file.
# The installed cell library declares DP16KD without any behaviour, so our model is read
# first and the library's empty declaration is dropped as a duplicate.
CORE_NET_DIR   := $(CORE_DIR)/netlist
CORE_NET_UNITS := decode_queues cpl_arbiter regfile
CORE_NET_CELLS := $(shell yosys-config --datdir)/ecp5
CORE_NET_TESTS := tb_regfile tb_decode
CORE_NET_VFLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
                   -Wno-MODDUP -j 3 -DTB_NETLIST -I$(CORE_NET_CELLS)

.PHONY: core-netlist

$(CORE_NET_DIR)/%.v: $(CORE_SRC)
	@mkdir -p $(CORE_NET_DIR)
	yosys -q -l $(CORE_NET_DIR)/$*.yosys.log -p "read_slang -D SYNTHESIS --top $* \
	  $(CORE_NET_CELLS)/cells_bb.v $(CORE_SRC); hierarchy -top $*; synth_ecp5 -nowidelut -top $*; \
	  write_verilog -noattr $@"

$(CORE_NET_DIR)/tb_regfile/sim: $(CORE_NET_DIR)/regfile.v tests/core/dp16kd_model.sv tests/core/tb_regfile.sv
	@mkdir -p $(CORE_NET_DIR)/tb_regfile
	verilator $(CORE_NET_VFLAGS) --top-module tb_regfile -Mdir $(CORE_NET_DIR)/tb_regfile -o sim \
	  tests/core/dp16kd_model.sv $(CORE_NET_CELLS)/cells_sim.v $< rtl/pkg/bridge_pkg.sv rtl/reg/reg_bank.sv \
	  tests/core/tb_core_pkg.sv tests/core/tb_regfile.sv > $(CORE_NET_DIR)/tb_regfile/build.log 2>&1 \
	  || { tail -20 $(CORE_NET_DIR)/tb_regfile/build.log; exit 1; }

$(CORE_NET_DIR)/tb_decode/sim: $(addprefix $(CORE_NET_DIR)/,$(addsuffix .v,$(CORE_NET_UNITS))) \
                               tests/core/dp16kd_model.sv tests/core/tb_decode.sv
	@mkdir -p $(CORE_NET_DIR)/tb_decode
	verilator $(CORE_NET_VFLAGS) --top-module tb_decode -Mdir $(CORE_NET_DIR)/tb_decode -o sim \
	  tests/core/dp16kd_model.sv $(CORE_NET_CELLS)/cells_sim.v \
	  $(addprefix $(CORE_NET_DIR)/,$(addsuffix .v,$(CORE_NET_UNITS))) rtl/pkg/bridge_pkg.sv \
	  tests/core/tb_core_pkg.sv tests/core/tb_decode.sv > $(CORE_NET_DIR)/tb_decode/build.log 2>&1 \
	  || { tail -20 $(CORE_NET_DIR)/tb_decode/build.log; exit 1; }

core-netlist: $(foreach t,$(CORE_NET_TESTS),$(CORE_NET_DIR)/$(t)/sim)
	@pass=0; fail=0; \
	for t in $(CORE_NET_TESTS); do \
	  timeout 900 $(CORE_NET_DIR)/$$t/sim > $(CORE_NET_DIR)/$$t/run.log 2>&1; rc=$$?; \
	  grep '^FAIL' $(CORE_NET_DIR)/$$t/run.log | head -20; \
	  line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CORE_NET_DIR)/$$t/run.log | tail -1); \
	  if [ $$rc -ne 0 ] || [ -z "$$line" ]; then \
	    echo "$$t: no result (exit $$rc)"; tail -5 $(CORE_NET_DIR)/$$t/run.log; fail=$$((fail + 1)); continue; \
	  fi; \
	  echo "$$t on the netlist: $$line"; \
	  pass=$$((pass + $${line%% passed*})); f=$${line#*, }; fail=$$((fail + $${f%% failed})); \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]
