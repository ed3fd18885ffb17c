# Place and route of the whole design on the committed seed and three others
PNR_JSON      ?= $(BUILD)/synth/bridge_top.json
PNR_DESIGN    ?= bridge
PNR_CROSSINGS ?= constraints/crossings.tsv
PNR_CROSSING_SOURCE ?= netlist
PNR_DIR       ?= $(BUILD)/pnr
PNR_SEED      := 1
PNR_SEEDS     := $(PNR_SEED) 2 3 4
# The default placer stops at its first legalisation on the whole design, and
# router2 does not converge on it, so the static placer and router1 are used.
PNR_PLACER    ?= static
PNR_OPTIONS   ?=
PNR_TARGETS   := constraints/clock_targets.tsv
PNR_FLOORPLAN := constraints/floorplan.py
PNR_ROB       ?= apart
PNR_LINKS     ?= receive
PNR_PATH_CLOCKS := core_clk:11.111 tx_sclk:6.667

.PHONY: pnr pnr-seed pnr-check pnr-controls pnr-ring pnr-check-bad

# Each seed runs on one core and records the exit code of nextpnr, so that a
# failing seed is still reported beside the others. The routed delay of every
# arc is then read back for the crossing check and the list of worst paths.
pnr-run-%: $(PNR_JSON) $(LPF) $(PNR_FLOORPLAN)
	@rm -rf $(PNR_DIR)/seed-$* && mkdir -p $(PNR_DIR)/seed-$*
	sha256sum $(PNR_JSON) > $(PNR_DIR)/seed-$*/netlist.sha256
	FLOORPLAN_DESIGN=$(PNR_DESIGN) FLOORPLAN_ROB=$(PNR_ROB) FLOORPLAN_LINKS=$(PNR_LINKS) /usr/bin/time -f "%e s, %M KB" -o $(PNR_DIR)/seed-$*/time \
	  nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(PNR_JSON) \
	  --seed $* --placer $(PNR_PLACER) --threads 1 --pre-place $(PNR_FLOORPLAN) $(PNR_OPTIONS) \
	  --write $(PNR_DIR)/seed-$*/routed.json --textcfg $(PNR_DIR)/seed-$*/bridge.config --placed-svg $(PNR_DIR)/seed-$*/placed.svg \
	  --report $(PNR_DIR)/seed-$*/report.json --detailed-timing-report \
	  -l $(PNR_DIR)/seed-$*/nextpnr.log -q > /dev/null 2>&1; \
	  echo $$? > $(PNR_DIR)/seed-$*/status
	-ROUTE_DELAYS=$(PNR_DIR)/seed-$*/route_delays.tsv nextpnr-ecp5 $(DEVICE) --lpf $(LPF) \
	  --json $(PNR_DIR)/seed-$*/routed.json --run scripts/pnr/route_delays.py \
	  -l $(PNR_DIR)/seed-$*/route_delays.log -q > /dev/null 2>&1
	-for clock in $(PNR_PATH_CLOCKS); do \
	  $(PYTHON) scripts/pnr/worst_paths.py --routed $(PNR_DIR)/seed-$*/routed.json \
	    --delays $(PNR_DIR)/seed-$*/route_delays.tsv --report $(PNR_DIR)/seed-$*/report.json \
	    --clock $${clock%:*} --period $${clock#*:} --count 8; \
	done > $(PNR_DIR)/seed-$*/paths.txt 2>&1
	-$(PYTHON) scripts/pnr/unit_map.py --routed $(PNR_DIR)/seed-$*/routed.json \
	  --png $(PNR_DIR)/seed-$*/units.png > $(PNR_DIR)/seed-$*/units.txt 2>&1

pnr: $(PNR_JSON)
	$(MAKE) --no-print-directory -j4 $(addprefix pnr-run-,$(PNR_SEEDS))

pnr-check:
	$(PYTHON) scripts/pnr/seed_summary.py --dir $(PNR_DIR) --committed $(PNR_SEED) --seeds $(PNR_SEEDS) \
	  --targets $(PNR_TARGETS) --crossings $(PNR_CROSSINGS) --crossing-source $(PNR_CROSSING_SOURCE)

# The crossing check on the committed seed, once without a row and once with a
# bound below the routed delay, must fail, and every row must list arcs of its own
pnr-controls:
	$(PYTHON) scripts/pnr/crossing_controls.py --routed $(PNR_DIR)/seed-$(PNR_SEED)/routed.json \
	  --delays $(PNR_DIR)/seed-$(PNR_SEED)/route_delays.tsv --crossings $(PNR_CROSSINGS)

pnr-seed: $(PNR_JSON)
	$(MAKE) --no-print-directory pnr-run-$(SEED)
	$(PYTHON) scripts/pnr/check_timing.py --report $(PNR_DIR)/seed-$(SEED)/report.json \
	  --log $(PNR_DIR)/seed-$(SEED)/nextpnr.log --targets $(PNR_TARGETS)
	$(PYTHON) scripts/pnr/check_crossings.py --routed $(PNR_DIR)/seed-$(SEED)/routed.json \
	  --delays $(PNR_DIR)/seed-$(SEED)/route_delays.tsv --crossings $(PNR_CROSSINGS)

# The same flow on the I/O ring, whose crossing list names direct nets only
pnr-ring: $(BUILD)/pins/ring/io_ring_top.json
	$(MAKE) --no-print-directory pnr pnr-check PNR_JSON=$< PNR_DESIGN=ring PNR_CROSSING_SOURCE=report \
	  PNR_CROSSINGS=constraints/io_ring_crossings.tsv PNR_DIR=$(BUILD)/pnr/ring

pnr-check-bad:
	$(PYTHON) scripts/pnr/run_bad_cases.py --cases tests/cases/pnr --targets $(PNR_TARGETS) \
	  --work $(BUILD)/pnr/cases
