#!/bin/bash
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/flat_timing}
command -v sta > /dev/null || { echo "flat_timing: FAIL sta is missing"; exit 1; }
for file in "$@"; do
  [ -f "$file" ] || { echo "flat_timing: FAIL $file is missing"; exit 1; }
done
top_netlist=$(realpath "$1")
top_spef=$(realpath "$2")
tile_netlist=$(realpath "$3")
tile_spef=$(realpath "$4")
mkdir -p "$out"
cd "$root"

# one session for each mode and corner, as sign-off times them
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_${corner}.log
    start=$SECONDS
    SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$out FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
      FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef \
      timeout ${FLAT_TIMEOUT:-1800} sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
      < /dev/null > "$log" 2>&1
    status=$?
    grep '^flat_timing:' "$log"
    echo "flat_timing: $mode $corner took $((SECONDS - start)) s"
    if [ $status -ne 0 ] || ! grep -q "^flat_timing: $mode $corner finished with 0 failures" "$log"; then
      grep -q "^flat_timing: $mode $corner finished" "$log" || { tail -5 "$log"; echo "flat_timing: FAIL $mode $corner stopped with $status"; }
      failed=$((failed + 1))
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL in $failed of 4 sessions"
  exit 1
fi
echo "flat_timing: passed"
