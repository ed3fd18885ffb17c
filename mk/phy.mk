# Receive and transmit PHY: lint, TS marker proof, synthesis, out-of-context timing, loopback
PHY_DIR     := $(BUILD)/phy
PHY_CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
PHY_COMMON  := rtl/pkg/bridge_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/async_fifo.sv
PHY_RTL     := $(sort $(wildcard rtl/phy/*.sv))
PHY_SRC     := $(PHY_COMMON) $(PHY_RTL)
PHY_IO_SRC  := $(PHY_SRC) rtl/io/clock_gen.sv rtl/io/bridge_io.sv
PHY_TB      := sim/channel/lvds_channel.sv rtl/phy/test/phy_loopback_tb.svh
PHY_SEEDS   ?= 1 2 3 4
PHY_LINT_TOPS := phy_rx phy_tx phy_tx_startup bridge_io

.PHONY: phy-lint phy-ts-proof phy-ts-proof-bad phy-synth phy-ooc phy-sim phy-sim-bad phy-test

phy-lint:
	@mkdir -p $(PHY_DIR)/lint
	set -o pipefail; for top in $(PHY_LINT_TOPS); do \
	  verilator --lint-only -Wall --timing --top-module $$top rtl/phy/phy_lint.vlt \
	    $(SIM_MODELS) $(PHY_IO_SRC) 2>&1 | tee $(PHY_DIR)/lint/$$top.log || exit 1; \
	  ! grep -q '^%\(Warning\|Error\)' $(PHY_DIR)/lint/$$top.log || exit 1; \
	done

# No bit shift of a repeated TS but the true one shows T0 T0 T0 T1
phy-ts-proof:
	$(PYTHON) rtl/phy/ts_marker_proof.py --package $(RTL_PKG)

# The proof must reject a marker that repeats within itself
phy-ts-proof-bad:
	! $(PYTHON) rtl/phy/ts_marker_proof.py --package $(RTL_PKG) --t0 0x55 --t1 0x55

# Synthesis of each PHY core on its own and of the whole I/O block
PHY_SYNTH_UNITS := phy_rx_core.6 phy_rx_core.2 phy_tx_core.6 phy_tx_core.2

$(PHY_DIR)/synth/%.json: $(PHY_SRC)
	@mkdir -p $(PHY_DIR)/synth
	yosys -q -l $(PHY_DIR)/synth/$*.log -p "read_slang -D SYNTHESIS -G LANES=$(subst .,,$(suffix $*)) \
	  --top $(basename $*) -v $(PHY_CELLS) $(PHY_SRC); \
	  synth_ecp5 -nowidelut -top $(basename $*) -json $@; tee -q -o $(PHY_DIR)/synth/$*.stat stat"

$(PHY_DIR)/synth/bridge_io.json: $(PHY_IO_SRC)
	@mkdir -p $(PHY_DIR)/synth
	yosys -q -l $(PHY_DIR)/synth/bridge_io.log -p "read_slang -D SYNTHESIS --top bridge_io \
	  -v $(PHY_CELLS) $(PHY_IO_SRC); \
	  synth_ecp5 -nowidelut -top bridge_io -json $@; tee -q -o $(PHY_DIR)/synth/bridge_io.stat stat"

phy-synth: $(addprefix $(PHY_DIR)/synth/,$(addsuffix .json,$(PHY_SYNTH_UNITS)) bridge_io.json)
	@for unit in $(PHY_SYNTH_UNITS) bridge_io; do \
	  printf '%-16s' $$unit; \
	  awk '/LUT4$$/ {l=$$1} /CCU2C$$/ {c=$$1} /TRELLIS_DPR16X4$$/ {r=$$1} /TRELLIS_FF$$/ {f=$$1} \
	    END {printf " LUT4 %5d  CCU2C %4d  DPR16X4 %3d  FF %5d\n", l, c, r, f}' $(PHY_DIR)/synth/$$unit.stat; \
	done

# Out-of-context place and route of the PHY cores on both lane counts, clocks a third above their
# rates, on three seeds side by side. nextpnr fails a run that misses a clock, and
# the summary gives each clock's figure after routing.
PHY_OOC_UNITS := phy_rx_core.6 phy_tx_core.6 phy_rx_core.2 phy_tx_core.2
PHY_OOC_SEEDS ?= 1 2 3

define phy_ooc_run
$(PHY_DIR)/ooc/seed$(2)/$(1).log: $(PHY_DIR)/synth/$(1).json rtl/phy/phy_ooc_clocks.py
	@mkdir -p $(PHY_DIR)/ooc/seed$(2)
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $$< --pre-pack rtl/phy/phy_ooc_clocks.py \
	  --seed $(2) --threads 1 --report $(PHY_DIR)/ooc/seed$(2)/$(1).json -l $$@.part -q > /dev/null || \
	  { grep -E 'ERROR|Max frequency' $$@.part; exit 1; }
	mv $$@.part $$@
endef

$(foreach unit,$(PHY_OOC_UNITS),$(foreach seed,$(PHY_OOC_SEEDS),$(eval $(call phy_ooc_run,$(unit),$(seed)))))

PHY_OOC_LOGS := $(foreach unit,$(PHY_OOC_UNITS),$(foreach seed,$(PHY_OOC_SEEDS),$(PHY_DIR)/ooc/seed$(seed)/$(unit).log))

phy-ooc: $(PHY_OOC_UNITS:%=$(PHY_DIR)/synth/%.json)
	$(MAKE) --no-print-directory -j3 $(PHY_OOC_LOGS)
	@for unit in $(PHY_OOC_UNITS); do \
	  echo "$$unit: $$(grep -E 'Total (LUT4|DFF)s' $(PHY_DIR)/ooc/seed$(firstword $(PHY_OOC_SEEDS))/$$unit.log | \
	    head -2 | sed 's/.*Total //' | tr -s ' ' | paste -sd, -)"; \
	  for seed in $(PHY_OOC_SEEDS); do \
	    awk -v seed=$$seed -F"'" '/Max frequency for clock/ {last[$$2] = $$3} \
	      END {for (clock in last) printf "  seed %s %-9s%s\n", seed, clock, last[clock]}' \
	      $(PHY_DIR)/ooc/seed$$seed/$$unit.log | sort -k3; \
	  done; \
	done

# Loopback through a skewed channel with our primitive models
$(PHY_DIR)/sim/lanes%/phy_loopback: $(PHY_SRC) $(PHY_TB) $(SIM_MODELS)
	@mkdir -p $(PHY_DIR)/sim/lanes$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLANES=$* --top-module phy_loopback_tb \
	  -Mdir $(PHY_DIR)/sim/lanes$* -o phy_loopback $(SIM_MODELS) $(PHY_SRC) $(PHY_TB) \
	  > $(PHY_DIR)/sim/lanes$*/build.log 2>&1 || { grep -m 5 '%Error' $(PHY_DIR)/sim/lanes$*/build.log; exit 1; }

phy-sim: $(PHY_DIR)/sim/lanes6/phy_loopback $(PHY_DIR)/sim/lanes2/phy_loopback
	$(PYTHON) rtl/phy/run_loopback.py --build $(PHY_DIR)/sim --lanes 6 2 --seeds $(PHY_SEEDS) --jobs 3

# The loopback must fail for lanes skewed beyond what the TS can resolve, for a
# copy of the receive gearbox that swaps the first two bytes of each beat, and
# with either PHY's SCLK half an edge clock cycle late, which the gearbox models
# must flag
PHY_PLANTED := $(PHY_DIR)/planted

$(PHY_PLANTED)/lanes6/phy_loopback: $(PHY_SRC) $(PHY_TB) $(SIM_MODELS) mk/phy.mk
	@mkdir -p $(PHY_PLANTED)/rtl $(PHY_PLANTED)/lanes6
	cp $(PHY_RTL) $(PHY_PLANTED)/rtl/
	sed -i 's/complete\[1\], complete\[0\]}/complete[0], complete[1]}/' $(PHY_PLANTED)/rtl/phy_rx_gearbox.sv
	grep -q 'complete\[0\], complete\[1\]}' $(PHY_PLANTED)/rtl/phy_rx_gearbox.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLANES=6 --top-module phy_loopback_tb \
	  -Mdir $(PHY_PLANTED)/lanes6 -o phy_loopback $(SIM_MODELS) $(PHY_COMMON) \
	  $(addprefix $(PHY_PLANTED)/rtl/,$(notdir $(PHY_RTL))) $(PHY_TB) \
	  > $(PHY_PLANTED)/lanes6/build.log 2>&1 || { grep -m 5 '%Error' $(PHY_PLANTED)/lanes6/build.log; exit 1; }

phy-sim-bad: $(PHY_DIR)/sim/lanes6/phy_loopback $(PHY_DIR)/sim/lanes2/phy_loopback $(PHY_PLANTED)/lanes6/phy_loopback
	$(PYTHON) rtl/phy/run_loopback.py --build $(PHY_DIR)/sim --lanes 6 2 --seeds 1 --expect-fail \
	  --extra +spread_ui=40 +limit_us=3000
	$(PYTHON) rtl/phy/run_loopback.py --build $(PHY_PLANTED) --lanes 6 --seeds 1 --expect-fail
	$(PYTHON) rtl/phy/run_loopback.py --build $(PHY_DIR)/sim --lanes 2 --seeds 1 --expect-fail \
	  --expect-message '^.*ODDRX2F .*SCLK edge' --extra +tx_sclk_shift_ps=1667
	$(PYTHON) rtl/phy/run_loopback.py --build $(PHY_DIR)/sim --lanes 2 --seeds 1 --expect-fail \
	  --expect-message '^.*IDDRX2F .*SCLK edge' --extra +rx_sclk_shift_ps=1667

phy-test: phy-lint phy-ts-proof phy-ts-proof-bad phy-sim phy-sim-bad
