#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"

# one step: its log, then a line with its result
step() {
  local name=$1
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name" > "$log_dir/$name.result"
  else
    echo "FAIL $name (exit $?)" > "$log_dir/$name.result"
  fi
}

tile_results=build/vpc_tile/results/asap7/vpc_tile/base
top_results=build/catbird_vpc/results/asap7/catbird_vpc/base
rm -f "$log_dir"/*.result

# function: bench, coverage (from RTL freeze) and mutants at both levels
(
  step function_top signoff run signoff/catbird_vpc.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top -j 3
  step function_tile signoff run signoff/vpc_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/function_tile -j 3
  step reset_x tb/reset_x/run.sh
) &

# tile flow through global placement, then its early sign-off and floorplan check
(
  step tile_gpl make ci-tile-gpl
  step early_tile signoff run signoff/vpc_tile.toml --early "$tile_results/3_3_place_gp.odb" --out build/ci/early_tile -j 2
) &

# top synthesis and its early sign-off
(
  step top_synth make top-synth
  step early_top signoff run signoff/catbird_vpc.toml --early "$top_results/1_2_yosys.v" --out build/ci/early_top -j 2
) &

wait

passed=0
failed=0
for result in "$log_dir"/*.result; do
  cat "$result"
  case $(cat "$result") in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)); tail -n 30 "${result%.result}.log" ;;
  esac
done
if [ "$passed" -eq 0 ]; then
  echo "ci: no step ran"
  failed=1
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
