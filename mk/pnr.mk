# Place and route of the whole design on the committed seed and three others
PNR_JSON      ?= $(BUILD)/synth/bridge_top.json
PNR_DESIGN    ?= bridge
PNR_CROSSINGS ?= constraints/crossings.tsv
PNR_DIR       ?= $(BUILD)/pins/pnr
PNR_SEED      := 1
PNR_SEEDS     := $(PNR_SEED) 2 3 4
PNR_PLACER    ?= static
PNR_TARGETS   := constraints/clock_targets.tsv
PNR_FLOORPLAN := constraints/floorplan.py

.PHONY: pnr pnr-seed pnr-check pnr-ring pnr-check-bad

# Each seed runs on one core and records the exit code of nextpnr, so that a
# failing seed is still reported beside the others.
pnr-run-%: $(PNR_JSON) $(LPF) $(PNR_FLOORPLAN)
	@rm -rf $(PNR_DIR)/seed-$* && mkdir -p $(PNR_DIR)/seed-$*
	FLOORPLAN_DESIGN=$(PNR_DESIGN) nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(PNR_JSON) \
	  --seed $* --placer $(PNR_PLACER) --threads 1 --pre-place $(PNR_FLOORPLAN) \
	  --write $(PNR_DIR)/seed-$*/routed.json \
	  --report $(PNR_DIR)/seed-$*/report.json --detailed-timing-report \
	  -l $(PNR_DIR)/seed-$*/nextpnr.log -q > /dev/null 2>&1; \
	  echo $$? > $(PNR_DIR)/seed-$*/status

pnr: $(PNR_JSON)
	$(MAKE) --no-print-directory -j4 $(addprefix pnr-run-,$(PNR_SEEDS))

pnr-check:
	$(PYTHON) scripts/pnr/seed_summary.py --dir $(PNR_DIR) --committed $(PNR_SEED) --seeds $(PNR_SEEDS) \
	  --targets $(PNR_TARGETS) --crossings $(PNR_CROSSINGS)

pnr-seed: $(PNR_JSON)
	$(MAKE) --no-print-directory pnr-run-$(SEED)
	$(PYTHON) scripts/pnr/check_timing.py --report $(PNR_DIR)/seed-$(SEED)/report.json \
	  --log $(PNR_DIR)/seed-$(SEED)/nextpnr.log --targets $(PNR_TARGETS)
	$(PYTHON) scripts/pnr/check_crossings.py --report $(PNR_DIR)/seed-$(SEED)/report.json \
	  --crossings $(PNR_CROSSINGS)

# The same flow on the I/O ring, until the whole design routes
pnr-ring: $(BUILD)/pins/ring/io_ring_top.json
	$(MAKE) --no-print-directory pnr pnr-check PNR_JSON=$< PNR_DESIGN=ring \
	  PNR_CROSSINGS=constraints/io_ring_crossings.tsv PNR_DIR=$(BUILD)/pins/pnr-ring

pnr-check-bad:
	$(PYTHON) scripts/pnr/run_bad_cases.py --cases tests/cases/pnr --targets $(PNR_TARGETS) \
	  --work $(BUILD)/pins/pnr-cases
