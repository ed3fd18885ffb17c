#!/usr/bin/env bash
# Model, channel, far-end and receive PHY self-tests, each also run on a bad input
set -u

build=${1:?usage: run_models_tests.sh BUILD_FOLDER}
mkdir -p "$build"
passed=0
failed=0

models=(sim/models/*.sv)
farend=(sim/farend/farend_wires.sv sim/farend/farend_pkg.sv sim/channel/lvds_channel.sv)
phy_rtl=(rtl/pkg/bridge_pkg.sv rtl/common/*.sv rtl/phy/*.sv)
verilate=(verilator --binary --timing --timescale 1ps/1ps -j 3)

record() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$2"
}

# Build: name, then the compiler command
build_test() {
  local name=$1
  shift
  if ! "$@" > "$build/$name.build.log" 2>&1; then
    record fail "$name: build FAILED, see $build/$name.build.log"
    return 1
  fi
}

# Run: pass or fail expected, name, optional --check NAME and --holds NAME
# (repeatable), then the command
# A bad input counts as caught only when the test ran to its summary and
# reported a failed check, each check named with --check is among the
# failures, and each named with --holds was reported as passed. A crash or a
# missing summary is never a pass.
run_test() {
  local expect=$1 name=$2
  shift 2
  local checks=() holds=()
  while [ "${1:-}" = --check ] || [ "${1:-}" = --holds ]; do
    if [ "$1" = --check ]; then
      checks+=("$2")
    else
      holds+=("$2")
    fi
    shift 2
  done
  local log="$build/$name.log"
  "$@" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  local failures=${summary#*, }
  failures=${failures%% *}
  if [ -z "$summary" ]; then
    record fail "$name: no summary line (exit $status), see $log"
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && [ "$failures" -eq 0 ]; then
    record ok "$name: $summary"
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && [ "$failures" -gt 0 ]; then
    local check missed="" broken=""
    for check in "${checks[@]}"; do
      grep -qF "FAIL $check" "$log" || missed="$missed '$check'"
    done
    for check in "${holds[@]}"; do
      grep -qF "ok $check" "$log" || broken="$broken '$check'"
    done
    if [ -n "$missed" ]; then
      record fail "$name: bad input caught, but not by$missed ($summary), see $log"
    elif [ -n "$broken" ]; then
      record fail "$name: bad input caught, but$broken did not hold ($summary), see $log"
    else
      record ok "$name: bad input caught ($summary)"
    fi
  elif [ "$expect" = fail ]; then
    record fail "$name: bad input NOT caught ($summary, exit $status), see $log"
  else
    record fail "$name: FAILED ($summary, exit $status), see $log"
  fi
}

# Copy of the models with one planted fault
plant() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  local folder="$build/planted/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp sim/models/*.sv "$folder/"
  sed -i "s/$pattern/$replacement/" "$folder/$file"
  if cmp -s "sim/models/$file" "$folder/$file"; then
    record fail "$name: fault could not be planted in $file"
    return 1
  fi
}

# Primitive models
if build_test primitives "${verilate[@]}" --Mdir "$build/primitives" --top-module primitives_test \
     "${models[@]}" tests/phy/primitives_test.sv -o primitives_test; then
  run_test pass primitives "$build/primitives/primitives_test" +verilator+quiet
fi

if build_test primitives_icarus iverilog -g2012 -o "$build/primitives_icarus.vvp" \
     "${models[@]}" tests/phy/primitives_test.sv; then
  run_test pass primitives_icarus vvp -n "$build/primitives_icarus.vvp"
fi

planted_primitives() {
  local name=$1
  if plant "$@" && build_test "$name" "${verilate[@]}" -Wno-fatal --Mdir "$build/planted/$name/obj" \
       --top-module primitives_test "$build/planted/$name"/*.sv tests/phy/primitives_test.sv \
       -o primitives_test; then
    run_test fail "$name" "$build/planted/$name/obj/primitives_test" +verilator+quiet
  fi
}

planted_primitives alignwd_disabled IDDRX2F.sv 'if (ALIGNWD) slip' 'if (1'"'"'b0) slip'
planted_primitives no_setup_hold_window IDDRX2F.sv 'SETUP_PS = 150' 'SETUP_PS = 0'
planted_primitives divider_release_misaligned CLKDIVF.sv 'count   <= RATIO - 2;' 'count   <= RATIO - 1;'
planted_primitives cflag_stuck_low DELAYF.sv 'assign CFLAG = .*;' 'assign CFLAG = 1'"'"'b0;'
planted_primitives pll_locks_early EHXPLLL.sv 'LOCK_TIME_PS    = 10_000_000' 'LOCK_TIME_PS    = 2_000_000'

# The four-state check of LOCK runs in Icarus only
if plant pll_lock_low_at_time_zero EHXPLLL.sv '#1 {CLKOP' '#0 {CLKOP' &&
   build_test pll_lock_low_at_time_zero iverilog -g2012 -o "$build/planted/pll_lock_low_at_time_zero/test.vvp" \
     "$build/planted/pll_lock_low_at_time_zero"/*.sv tests/phy/primitives_test.sv; then
  run_test fail pll_lock_low_at_time_zero --check "EHXPLLL LOCK falls after time zero in a four-state simulator" \
    vvp -n "$build/planted/pll_lock_low_at_time_zero/test.vvp"
fi

# Far ends back to back
for lanes in 2 6; do
  if build_test "farend_loop_$lanes" "${verilate[@]}" --Mdir "$build/farend_loop_$lanes" \
       --top-module farend_loop_test -GLANES=$lanes "${farend[@]}" tests/phy/farend_loop_test.sv \
       -o farend_loop_test; then
    run_test pass "farend_loop_$lanes" "$build/farend_loop_$lanes/farend_loop_test"
    if [ "$lanes" = 2 ]; then
      run_test fail farend_loop_skew_beyond_range "$build/farend_loop_$lanes/farend_loop_test" \
        +extra_skew_ui=40 +time_limit_us=1500
      run_test fail farend_loop_late_hunt_deadline \
        --check "far end sees the TS within" \
        "$build/farend_loop_$lanes/farend_loop_test" +hunt_deadline_ns=8600
    fi
  fi
done

# Far-end agent with one planted fault: name, lanes, sed script, then --check NAME...
planted_farend() {
  local name=$1 lanes=$2 script=$3
  shift 3
  local folder="$build/planted/$name"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp sim/farend/farend_pkg.sv "$folder/"
  sed -i "$script" "$folder/farend_pkg.sv"
  if cmp -s sim/farend/farend_pkg.sv "$folder/farend_pkg.sv"; then
    record fail "$name: fault could not be planted in farend_pkg.sv"
    return 1
  fi
  if build_test "$name" "${verilate[@]}" --Mdir "$folder/obj" --top-module farend_loop_test \
       -GLANES=$lanes sim/farend/farend_wires.sv "$folder/farend_pkg.sv" sim/channel/lvds_channel.sv \
       tests/phy/farend_loop_test.sv -o farend_loop_test; then
    run_test fail "$name" "$@" "$folder/obj/farend_loop_test"
  fi
}

tlp_while_hunting='/NAK repetition/,/start_frame/s/if (hunt_open) begin/if (1'"'"'b0) begin/'
planted_farend tlp_frames_while_hunting_2 2 "$tlp_while_hunting" \
  --check "hunt after a lost NAK ends within" \
  --check "a hunting far end sends no TLP frame after the one in progress"
planted_farend tlp_frames_while_hunting_6 6 "$tlp_while_hunting" \
  --check "hunt after a lost NAK ends within" \
  --check "a hunting far end sends no TLP frame after the one in progress" \
  --check "TS starts within" \
  --check "far end sees the TS within"

# Control frames alone while hunting: when both receivers hunt at once neither
# sees a resync run, so both retrain at the hunt deadline
no_resync_while_hunting='/NAK repetition/,/start_frame/s/if (hunt_step == 0) begin/if (1'"'"'b0) begin/'
for lanes in 2 6; do
  planted_farend "no_resync_while_hunting_$lanes" $lanes "$no_resync_while_hunting" \
    --holds "mutual hunt, errors 1400 ns apart: both receivers hunt before either sees a NAK" \
    --holds "mutual hunt, errors 400 ns apart: both receivers hunt before either sees a NAK" \
    --check "mutual hunt, errors 1400 ns apart: both receivers recover by resync without a retrain" \
    --check "mutual hunt, errors 1400 ns apart: every TLP arrives exactly once and in order" \
    --check "mutual hunt, errors 400 ns apart: both receivers recover by resync without a retrain" \
    --check "mutual hunt, errors 400 ns apart: every TLP arrives exactly once and in order"
done

# Receive PHY of the design through the channel
if [ ! -f rtl/phy/phy_rx.sv ]; then
  record fail "phy_rx: rtl/phy/phy_rx.sv is missing"
else
  for lanes in 6 2; do
    if build_test "phy_rx_$lanes" "${verilate[@]}" -Wno-fatal --Mdir "$build/phy_rx_$lanes" \
         --top-module phy_rx_test -GLANES=$lanes "${phy_rtl[@]}" "${models[@]}" \
         sim/channel/lvds_channel.sv tests/phy/phy_rx_test.sv -o phy_rx_test; then
      run_test pass "phy_rx_$lanes" "$build/phy_rx_$lanes/phy_rx_test"
      if [ "$lanes" = 6 ]; then
        run_test fail phy_rx_skew_beyond_range "$build/phy_rx_$lanes/phy_rx_test" +extra_skew_ui=40
      fi
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
