# I/O ring build and pin plan checks
RING_DIR   := $(BUILD)/pins/ring
RING_SRC   := rtl/pkg/bridge_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
              rtl/io/clock_gen.sv rtl/io/io_ring_top.sv
RING_CELLS_BB  = $(shell yosys-config --datdir)/ecp5/cells_bb.v
PINOUT     := doc/pinout.rst
PIN_TOPS   := rtl/io/io_ring_top.sv $(wildcard rtl/bridge_top.sv)

.PHONY: ring-synth ring-pnr pins-check pins-check-bad

$(RING_DIR)/io_ring_top.json: $(RING_SRC)
	@mkdir -p $(RING_DIR)
	yosys -q -l $(RING_DIR)/yosys.log -p "read_slang -D SYNTHESIS --top io_ring_top $(RING_CELLS_BB) $(RING_SRC); \
	  synth_ecp5 -nowidelut -top io_ring_top -json $@; tee -q -o $(RING_DIR)/stat.txt stat"

ring-synth: $(RING_DIR)/io_ring_top.json

$(RING_DIR)/routed.json: $(RING_DIR)/io_ring_top.json $(LPF)
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --write $@ --seed 1 \
	  --report $(RING_DIR)/report.json --detailed-timing-report \
	  --placed-svg $(RING_DIR)/placed.svg -l $(RING_DIR)/nextpnr.log -q

ring-pnr: $(RING_DIR)/routed.json
	set -o pipefail; $(PYTHON) scripts/pins/read_clock_cells.py $< --report $(RING_DIR)/report.json | tee $(RING_DIR)/clock_cells.txt
	$(PYTHON) scripts/pnr/check_timing.py --report $(RING_DIR)/report.json --log $(RING_DIR)/nextpnr.log

pins-check:
	$(PYTHON) scripts/pins/check_pins.py --lpf $(LPF) --pinout $(PINOUT) $(addprefix --top ,$(PIN_TOPS))

pins-check-bad:
	$(PYTHON) scripts/pins/run_bad_cases.py --cases tests/cases/pins --lpf $(LPF) --pinout $(PINOUT) \
	  --top rtl/io/io_ring_top.sv --work $(BUILD)/pins/cases
