#!/usr/bin/env bash
# Release run on a clean checkout: the CI set, then make full, then make model, each timed
#
# Run it from a fresh clone with no build folder and an empty HOME, for example
#   git clone REPO rel && cd rel && HOME=$(mktemp -d) bash scripts/release.sh
# Nothing is changed between the steps. The logs and the figures they give are
# written to build/release.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ -e build ] && [ -n "$(ls -A build 2>/dev/null)" ]; then
  echo "release: build/ is not empty, start from a clean checkout"; exit 1
fi
if [ -n "$(ls -A "$HOME" 2>/dev/null)" ]; then
  echo "release: HOME ($HOME) is not empty"; exit 1
fi
if [ -n "$(git status --porcelain)" ]; then
  echo "release: the checkout has changes"; git status --short; exit 1
fi

out=build/release
mkdir -p "$out"
git rev-parse HEAD > "$out/commit"
git log -1 --format='%h %s' > "$out/commit_line"
date -u '+%Y-%m-%d %H:%M:%S UTC' > "$out/started"

# Debian's rumur for the models, as the CI entry installs its own packages
if ! command -v rumur > /dev/null; then
  apt-get install -y -q rumur > "$out/rumur_install.log" 2>&1 || { echo "release: rumur not installable"; exit 1; }
fi

# Tool versions
{
  yosys -V
  nextpnr-ecp5 --version 2>&1 | head -1
  ecppack --help 2>&1 | head -1
  verilator --version
  iverilog -V 2>&1 | head -1
  rumur --version 2>&1 | head -1
  python3 --version
  nproc
} > "$out/tools.txt" 2>&1

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  echo "$name exit $code in $(( $(date +%s) - start )) s" | tee -a "$out/steps.txt"
}

step ci bash .ci/run
step full make full
step model make model

# Figures that the record quotes
sha256sum build/synth/bridge_top.json > "$out/netlist.sha256"
# The pin plan was frozen at b59cdd9: the LPF must not differ from it
step lpf bash scripts/check_lpf_frozen.sh b59cdd9 "$out/lpf_since_freeze.diff"
ls -l build/pnr/seed-1/bridge.bit > "$out/bitstream.txt" 2>&1
date -u '+%Y-%m-%d %H:%M:%S UTC' > "$out/finished"
cat "$out/steps.txt"
! grep -qv ' exit 0 ' "$out/steps.txt"
