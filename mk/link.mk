# Link layer: model, lint, developer tests, synthesis and out-of-context place and route

LINK_BUILD := build/link
LINK_RTL := rtl/pkg/bridge_pkg.sv rtl/common/sdp_ram.sv rtl/link/link_crc_pkg.sv rtl/link/link_crc32.sv \
            rtl/link/link_tx.sv rtl/link/link_rx.sv rtl/link/link_layer.sv

.PHONY: model-link model-link-bug link-lint link-test link-synth link-ooc

# Replay protocol model. Each limit is about three times the run's time on an idle
# machine to leave room for a loaded one.
model-link:
	bash model/link_run.sh $(BUILD)/link/model single 150 pass
	bash model/link_run.sh $(BUILD)/link/model double 200 pass \
	  FAULT_MAX=2 CALM_FAULTS=2 OUTSIDE_LOSS=false LATER_ANY=false NEW_AFTER_FAULT=false
	bash model/link_run.sh $(BUILD)/link/model triple 100 pass \
	  FAULT_MAX=3 WINDOW=1 DEPTH=2 REPLAY_LIMIT=2 CALM_FAULTS=3 OUTSIDE_LOSS=false LATER_ANY=false \
	  NEW_AFTER_FAULT=false
	bash model/link_run.sh $(BUILD)/link/model mask 260 pass MASK_CHANGES=2 WINDOW=1

model-link-bug:
	bash model/link_run.sh $(BUILD)/link/model ignore_epoch 80 'a single fault took the link down' \
	  BUG_IGNORE_EPOCH=true
	bash model/link_run.sh $(BUILD)/link/model ignore_epoch_triple 80 'a single fault took the link down' \
	  BUG_IGNORE_EPOCH=true FAULT_MAX=3 WINDOW=1 DEPTH=2 REPLAY_LIMIT=2 CALM_FAULTS=3 OUTSIDE_LOSS=false \
	  LATER_ANY=false NEW_AFTER_FAULT=false
	bash model/link_run.sh $(BUILD)/link/model no_control_after_resync 80 'far hold mask is stale' \
	  BUG_NO_CONTROL_AFTER_RESYNC=true MASK_CHANGES=1
	bash model/link_run.sh $(BUILD)/link/model no_control_after_resync_deadline 80 \
	  'a single fault took the link down' BUG_NO_CONTROL_AFTER_RESYNC=true

# Lint of the link layer, both kinds of port
LINK_LINT := verilator --lint-only -Wall rtl/link/link_lint.vlt $(LINK_RTL) --top-module link_layer

link-lint:
	$(LINK_LINT) -GIS_UPSTREAM=0
	$(LINK_LINT) -GIS_UPSTREAM=1

# Developer tests: two link layers back to back at the upstream and downstream beat rates
LINK_TB := tests/link/link_wire.sv tests/link/link_tb.sv
LINK_VFLAGS := --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
               --top-module link_tb

$(LINK_BUILD)/sim_up/Vlink_tb: $(LINK_RTL) $(LINK_TB) mk/link.mk
	@mkdir -p $(@D)
	verilator $(LINK_VFLAGS) -GRATE_NUM=5 -GRATE_DEN=8 -Mdir $(@D) $(LINK_RTL) $(LINK_TB) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

$(LINK_BUILD)/sim_dn/Vlink_tb: $(LINK_RTL) $(LINK_TB) mk/link.mk
	@mkdir -p $(@D)
	verilator $(LINK_VFLAGS) -GRATE_NUM=5 -GRATE_DEN=24 -GUP=0 -Mdir $(@D) $(LINK_RTL) $(LINK_TB) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

link-test: $(LINK_BUILD)/sim_up/Vlink_tb $(LINK_BUILD)/sim_dn/Vlink_tb
	@set -o pipefail; for rate in up dn; do \
	  echo "beat rate $$rate"; \
	  timeout 900 $(LINK_BUILD)/sim_$$rate/Vlink_tb | tee $(LINK_BUILD)/sim_$$rate/run.log | grep -E 'PASS|FAIL|ERROR|passed'; \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $(LINK_BUILD)/sim_$$rate/run.log || exit 1; \
	done

# Synthesis of both kinds of port, and place and route of each out of context at 120 MHz
link-synth: $(LINK_BUILD)/synth_up/link_layer.json $(LINK_BUILD)/synth_dn/link_layer.json

$(LINK_BUILD)/synth_up/link_layer.json: $(LINK_RTL) mk/link.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS -G IS_UPSTREAM=1 -G LANES=6 --top link_layer $(LINK_RTL); \
	  synth_ecp5 -nowidelut -top link_layer -json $@; tee -o $(@D)/stat.txt stat"

$(LINK_BUILD)/synth_dn/link_layer.json: $(LINK_RTL) mk/link.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS -G IS_UPSTREAM=0 -G LANES=2 --top link_layer $(LINK_RTL); \
	  synth_ecp5 -nowidelut -top link_layer -json $@; tee -o $(@D)/stat.txt stat"

# Three seeds side by side per port. Cells on the worst path count its start and end
# registers and every LUT, carry cell (both halves as one) and RAM it passes.
LINK_OOC_SEEDS := 1 2 3

define LINK_OOC_SUMMARY
import json, sys
ok = True
for report in sys.argv[1:]:
    try:
        data = json.load(open(report))
        fmax = data["fmax"]
        path = data["critical_paths"][0]["path"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{report}: no usable report ({error})")
        ok = False
        continue
    if not fmax:
        print(f"{report}: no clock was timed")
        ok = False
        continue
    passed = {step["from"]["cell"].split("$CCU2_")[0] for step in path if step["type"] == "logic"}
    cells = len(passed) + 2
    start = path[0]["from"]["cell"]
    end = path[-1]["to"]["cell"]
    used = data["utilization"]
    for clock, value in fmax.items():
        met = value["achieved"] >= value["constraint"]
        ok = ok and met
        print(f"{report}: {clock} {value['achieved']:.2f} MHz (target {value['constraint']:.1f}) "
              f"{'met' if met else 'MISSED'}, worst path {cells} cells, {start[:60]} -> {end[:60]}")
    print("  " + ", ".join(f"{kind} {used[kind]['used']}" for kind in
                           ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD") if kind in used))
sys.exit(0 if ok else 1)
endef
export LINK_OOC_SUMMARY

link-ooc: $(LINK_BUILD)/synth_up/link_layer.json $(LINK_BUILD)/synth_dn/link_layer.json
	@set -e; for port in up dn; do \
	  for seed in $(LINK_OOC_SEEDS); do \
	    rm -f $(LINK_BUILD)/synth_$$port/ooc_$$seed.json; \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --seed $$seed \
	      --threads 1 --json $(LINK_BUILD)/synth_$$port/link_layer.json \
	      --report $(LINK_BUILD)/synth_$$port/ooc_$$seed.json \
	      > $(LINK_BUILD)/synth_$$port/ooc_$$seed.log 2>&1 & \
	  done; \
	  wait; \
	done
	python3 -c "$$LINK_OOC_SUMMARY" $(foreach port,up dn,$(foreach seed,$(LINK_OOC_SEEDS),\
	  $(LINK_BUILD)/synth_$(port)/ooc_$(seed).json))
