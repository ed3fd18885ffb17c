# Tracker model, completion port RTL, developer tests and out-of-context timing

CPL_BUILD := build/cpl
CPL_MODEL_DIR := $(CPL_BUILD)/model
CPL_RUMUR := rumur --threads 3 --deadlock-detection stuttering
CPL_RUMUR_CC := cc -O2 -mcx16
CPL_MODEL_TIMEOUT := 150

# Model configurations, each under the time-out: errors has endpoint errors and no flush,
# abandon one upstream flush, sweep one lost link
CPL_MODEL_SED_errors := -e 's/^  FLUSHMAX: 1;/  FLUSHMAX: 0;/' -e 's/^  DOWNMAX: 1;/  DOWNMAX: 0;/'
CPL_MODEL_SED_abandon := -e 's/^  ERRMAX: 1;/  ERRMAX: 0;/' -e 's/^  DOWNMAX: 1;/  DOWNMAX: 0;/'
CPL_MODEL_SED_sweep := -e 's/^  ERRMAX: 1;/  ERRMAX: 0;/' -e 's/^  FLUSHMAX: 1;/  FLUSHMAX: 0;/'
CPL_MODEL_BUGS := 1 2 3 4 5 6 7

.PHONY: model-tracker model-tracker-bug

# Build and run one configuration: $(1) name, $(2) sed arguments, $(3) expected outcome (pass or fail)
define cpl_model_run
	@mkdir -p $(CPL_MODEL_DIR)
	@sed $(2) model/tracker.m > $(CPL_MODEL_DIR)/$(1).m
	@grep -q "BUG: 0;" model/tracker.m
	@$(CPL_RUMUR) $(CPL_MODEL_DIR)/$(1).m --output $(CPL_MODEL_DIR)/$(1).c
	@$(CPL_RUMUR_CC) -o $(CPL_MODEL_DIR)/$(1) $(CPL_MODEL_DIR)/$(1).c -lpthread
	@rc=0; timeout $(CPL_MODEL_TIMEOUT) $(CPL_MODEL_DIR)/$(1) > $(CPL_MODEL_DIR)/$(1).log 2>&1 || rc=$$?; \
	grep -E 'states, .* rules fired' $(CPL_MODEL_DIR)/$(1).log | tail -1; \
	if [ $$rc -eq 124 ]; then echo "model $(1): timed out after $(CPL_MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(3)" = pass ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(CPL_MODEL_DIR)/$(1).log; then echo "model $(1): no error found"; \
	  else echo "model $(1): FAILED, see $(CPL_MODEL_DIR)/$(1).log"; grep -m1 -A2 'error trace' $(CPL_MODEL_DIR)/$(1).log; exit 1; fi; \
	else \
	  if [ $$rc -ne 0 ] && grep -q 'error(s) found' $(CPL_MODEL_DIR)/$(1).log; then \
	    echo "model $(1): caught: $$(grep -m1 -A2 'error trace' $(CPL_MODEL_DIR)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else echo "model $(1): planted bug NOT caught"; exit 1; fi; \
	fi
endef

model-tracker:
	$(call cpl_model_run,errors,$(CPL_MODEL_SED_errors),pass)
	$(call cpl_model_run,abandon,$(CPL_MODEL_SED_abandon),pass)
	$(call cpl_model_run,sweep,$(CPL_MODEL_SED_sweep),pass)

model-tracker-bug: $(addprefix cpl-model-bug-,$(CPL_MODEL_BUGS))

# Planted bugs: 1 bypass ignores uncommitted pieces, 2 allocation ignores the bank written by stage C,
# 3 a discarded piece keeps the old write pointer, 4 merge reads the head count only once,
# 5 tag returned at the last piece's commit, 6 no forward from stage C to a descriptor of the same tag,
# 7 no correction from the write still pending in stage D
cpl-model-bug-%:
	$(call cpl_model_run,bug$*,$(CPL_MODEL_SED_errors) -e 's/^  BUG: 0;/  BUG: $*;/',fail)

# Completion port sources and developer tests
CPL_SRC := rtl/pkg/bridge_pkg.sv rtl/common/sdp_ram.sv rtl/cpl/cpl_pkg.sv rtl/cpl/cpl_rob.sv \
           rtl/cpl/cpl_tracker.sv rtl/cpl/cpl_merge.sv rtl/cpl/cpl_port.sv
CPL_CASES := interleave back_to_back frame_abort byte_count tag_pool buffer_full tag_return \
             link_down up_flush model_cex flush_edge link_edge \
             split_poison stamps latency count_saturation late_piece
CPL_SIM := $(CPL_BUILD)/sim/obj/tb_cpl

.PHONY: cpl-lint cpl-test cpl-synth cpl-ooc

cpl-lint:
	verilator --lint-only -Wall --top-module cpl_port rtl/cpl/cpl_lint.vlt $(CPL_SRC)

$(CPL_SIM): $(CPL_SRC) tests/cpl/tb_cpl.sv
	@mkdir -p $(CPL_BUILD)/sim
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cpl \
	  -Mdir $(CPL_BUILD)/sim/obj -o tb_cpl $(CPL_SRC) tests/cpl/tb_cpl.sv > $(CPL_BUILD)/sim.log 2>&1 \
	  || (tail -20 $(CPL_BUILD)/sim.log; exit 1)

# Every case must print its own result line; a case that hangs, stops or prints none fails
cpl-test: $(CPL_SIM)
	@total_pass=0; total_fail=0; \
	for c in $(CPL_CASES); do \
	  line=$$(timeout 600 $(CPL_SIM) +case=$$c 2>&1 | tee $(CPL_BUILD)/sim/$$c.log | grep -E "^$$c: [0-9]+ passed, [0-9]+ failed$$"); \
	  if [ -z "$$line" ]; then echo "$$c: no result"; total_fail=$$((total_fail + 1)); continue; fi; \
	  echo "$$line"; \
	  p=$$(echo "$$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/'); f=$$(echo "$$line" | sed -E 's/.* ([0-9]+) failed/\1/'); \
	  total_pass=$$((total_pass + p)); total_fail=$$((total_fail + f)); \
	done; \
	echo "$$total_pass passed, $$total_fail failed"; test $$total_fail -eq 0

# Synthesis of the port and of its units on their own, with the logic depth of every path
CPL_SYNTH_TOPS := cpl_port cpl_tracker cpl_merge cpl_rob
CPL_DEPTH_LIMIT := 8

cpl-synth: $(addprefix $(CPL_BUILD)/synth/,$(addsuffix .json,$(CPL_SYNTH_TOPS)))
	@for t in $(CPL_SYNTH_TOPS); do \
	  printf '%-12s' $$t; grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$' $(CPL_BUILD)/synth/$$t.stat \
	    | awk '{printf " %s=%s", $$2, $$1} END {print ""}'; \
	done
	@rc=0; for t in $(CPL_SYNTH_TOPS); do \
	  python3 tests/cpl/logic_depth.py $(CPL_BUILD)/synth/$$t.json --top $$t --limit $(CPL_DEPTH_LIMIT) --show 4 || rc=1; \
	done; exit $$rc

$(CPL_BUILD)/synth/%.json: $(CPL_SRC)
	@mkdir -p $(CPL_BUILD)/synth
	yosys -q -l $(CPL_BUILD)/synth/$*.log -p "read_slang -D SYNTHESIS $(CPL_SRC) --top $*; hierarchy -top $*; proc; \
	  setattr -set keep 1 w:*_replica %ci1:+[Q] w:*_replica %d; \
	  synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(CPL_BUILD)/synth/$*.stat stat"

# Out-of-context place and route at 120 MHz, three seeds of each top side by side
CPL_OOC_TOPS := cpl_tracker cpl_merge cpl_rob cpl_port
CPL_OOC_SEEDS := 1 2 3
CPL_OOC_MHZ := 120

cpl-ooc: $(addprefix $(CPL_BUILD)/synth/,$(addsuffix .json,$(CPL_OOC_TOPS)))
	@mkdir -p $(CPL_BUILD)/ooc
	@for t in $(CPL_OOC_TOPS); do \
	  for s in $(CPL_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $(CPL_OOC_MHZ) --seed $$s \
	      --json $(CPL_BUILD)/synth/$$t.json --report $(CPL_BUILD)/ooc/$$t-$$s.json \
	      --log $(CPL_BUILD)/ooc/$$t-$$s.log > /dev/null 2>&1 & \
	  done; wait; \
	done
	python3 tests/cpl/ooc_report.py $(CPL_OOC_MHZ) $(foreach t,$(CPL_OOC_TOPS),$(foreach s,$(CPL_OOC_SEEDS),$(CPL_BUILD)/ooc/$(t)-$(s)))
