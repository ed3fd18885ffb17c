#!/usr/bin/env bash
# The pin plan was frozen at b59cdd9 (the I/O-ring build): constraints/bridge.lpf
# at HEAD, and in the working tree, must equal that commit's copy.
#   check_lpf_frozen.sh [FROZEN_COMMIT] [DIFF_FILE]
# A diff is written to DIFF_FILE (empty when equal) and any difference fails.
set -uo pipefail
cd "$(dirname "$0")/.."
frozen=${1:-b59cdd9}
diff_file=${2:-/dev/stdout}

git cat-file -e "$frozen:constraints/bridge.lpf" 2>/dev/null \
  || { echo "lpf: $frozen has no constraints/bridge.lpf"; exit 1; }
git diff "$frozen" -- constraints/bridge.lpf > "$diff_file" || { echo "lpf: git diff failed"; exit 1; }
changed=$(git diff --numstat "$frozen" -- constraints/bridge.lpf | wc -l)
if [ "$changed" -ne 0 ]; then
  echo "lpf: FAIL, constraints/bridge.lpf differs from $frozen"
  exit 1
fi
echo "lpf: pass, constraints/bridge.lpf equals $frozen"
