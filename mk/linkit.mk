# One link at bit level: receive and transmit PHY and link layer against the far-end agent
.PHONY: linkit-build linkit-test linkit-case linkit-bad linkit-link-present

LINKIT_DIR    := $(BUILD)/linkit
LINKIT_CASES  := train traffic flip_length flip_type lost_nak crc_pairs clock_stop stuck_lane \
                 stuck_ones stuck_zeros mutual_hunt resync_payload hunt_timer \
                 latency starve
LINKIT_JOBS   ?= 4
LINKIT_SEED   ?= 1
LINKIT_RUN    := $(PYTHON) tests/linkit/run_cases.py --build $(LINKIT_DIR) --seed $(LINKIT_SEED) --known tests/linkit/known_failures.txt
LINKIT_LINK   := $(sort $(wildcard rtl/link/*.sv))
LINKIT_SRC    := rtl/pkg/bridge_pkg.sv $(filter %_pkg.sv,$(LINKIT_LINK)) $(sort $(wildcard rtl/common/*.sv)) \
                 $(sort $(wildcard rtl/phy/*.sv)) rtl/io/clock_gen.sv rtl/link/link_layer.sv \
                 $(filter-out %_pkg.sv rtl/link/link_layer.sv,$(LINKIT_LINK)) \
                 $(SIM_MODELS) sim/farend/farend_wires.sv sim/farend/farend_pkg.sv sim/channel/lvds_channel.sv \
                 tests/linkit/linkit_pkg.sv tests/linkit/linkit_tb.sv
LINKIT_VFLAGS := --binary --timing --assert -j 3 --timescale 1ps/1ps -Itests/linkit --top-module linkit_tb \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD

# A missing link layer stops the build here, so no case can pass without it
$(LINKIT_DIR)/lanes%/Vlinkit_tb: $(LINKIT_SRC) tests/linkit/linkit_cases.svh mk/linkit.mk
	@mkdir -p $(@D)
	verilator $(LINKIT_VFLAGS) -GLANES=$* -Mdir $(@D) $(LINKIT_SRC) > $(@D)/build.log 2>&1 || \
	  { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

linkit-build: linkit-link-present $(LINKIT_DIR)/lanes2/Vlinkit_tb $(LINKIT_DIR)/lanes6/Vlinkit_tb

linkit-link-present:
	@test -f rtl/link/link_layer.sv || { echo "linkit: rtl/link/link_layer.sv is missing"; exit 1; }

linkit-test: linkit-build
	$(LINKIT_RUN) --lanes 2 6 --cases $(LINKIT_CASES) --jobs $(LINKIT_JOBS)
	$(LINKIT_RUN) --lanes 2 --cases run_cut --jobs 1

linkit-case: linkit-build
	@test -n "$(CASE)" || { echo "linkit-case: give CASE=name and LANES=2 or 6"; exit 1; }
	$(LINKIT_RUN) --lanes $(or $(LANES),2) --cases $(CASE) --jobs 1 --show

# Bad inputs the cases must reject: lanes skewed by a whole TS period, a far
# end whose CRC differs from the specification's, a receiver that takes a run
# of 60 resync words as a resync, and a link layer that takes every IDLE and
# every R word as a sign of life and leaves NAKs to its replay timer
LINKIT_PLANTED := $(LINKIT_DIR)/planted
LINKIT_RULES   := $(LINKIT_DIR)/planted_rules

$(LINKIT_PLANTED)/lanes2/Vlinkit_tb: $(LINKIT_SRC) tests/linkit/linkit_cases.svh mk/linkit.mk
	@mkdir -p $(LINKIT_PLANTED)/rtl $(@D)
	sed 's/RESYNC_DETECT_WORDS/(RESYNC_DETECT_WORDS - 8)/g' rtl/link/link_rx.sv > $(LINKIT_PLANTED)/rtl/link_rx.sv
	grep -q 'RESYNC_DETECT_WORDS - 8' $(LINKIT_PLANTED)/rtl/link_rx.sv
	verilator $(LINKIT_VFLAGS) -GLANES=2 -Mdir $(@D) $(filter-out rtl/link/link_rx.sv,$(LINKIT_SRC)) \
	  $(LINKIT_PLANTED)/rtl/link_rx.sv > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

$(LINKIT_RULES)/lanes2/Vlinkit_tb: $(LINKIT_SRC) tests/linkit/linkit_cases.svh mk/linkit.mk
	@mkdir -p $(LINKIT_RULES)/rtl $(@D)
	sed -e "s/if (d.idle) begin/if (d.idle) begin tag.life = 1'b1;/" -e "s/tag.life = run_alive;/tag.life = 1'b1;/" \
	  rtl/link/link_rx.sv > $(LINKIT_RULES)/rtl/link_rx.sv
	test $$(grep -c "tag.life = 1'b1;" $(LINKIT_RULES)/rtl/link_rx.sv) -eq 2
	sed "s/assign nak_act = header_valid \&\&/assign nak_act = 1'b0 \&\&/" rtl/link/link_tx.sv > $(LINKIT_RULES)/rtl/link_tx.sv
	grep -q "assign nak_act = 1'b0 &&" $(LINKIT_RULES)/rtl/link_tx.sv
	verilator $(LINKIT_VFLAGS) -GLANES=2 -Mdir $(@D) $(filter-out rtl/link/link_rx.sv rtl/link/link_tx.sv,$(LINKIT_SRC)) \
	  $(LINKIT_RULES)/rtl/link_rx.sv $(LINKIT_RULES)/rtl/link_tx.sv > $(@D)/build.log 2>&1 || \
	  { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

linkit-bad: linkit-build $(LINKIT_PLANTED)/lanes2/Vlinkit_tb $(LINKIT_RULES)/lanes2/Vlinkit_tb
	$(LINKIT_RUN) --lanes 2 6 --cases train --jobs $(LINKIT_JOBS) --expect-fail --extra +bad=skew +limit_us=2500
	$(LINKIT_RUN) --lanes 2 6 --cases traffic --jobs $(LINKIT_JOBS) --expect-fail --extra +bad=crc +limit_us=2500
	$(PYTHON) tests/linkit/run_cases.py --build $(LINKIT_PLANTED) --seed $(LINKIT_SEED) --lanes 2 \
	  --cases resync_payload --jobs 1 --expect-fail
	$(PYTHON) tests/linkit/run_cases.py --build $(LINKIT_RULES) --seed $(LINKIT_SEED) --lanes 2 \
	  --cases stuck_ones stuck_zeros lost_nak --jobs 3 --expect-fail
