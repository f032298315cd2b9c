#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : landing checks run in parallel, one line per result
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Each job writes its log and exit code under build/ci
job() {
  local name=$1
  shift
  ( "$@" >"$out/$name.log" 2>&1
    echo $? >"$out/$name.rc" ) &
}

verdict_ok() {
  tail -n 1 "$1" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Function checks of each level
job bench_illite_ioc signoff run signoff/illite_ioc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_illite_ioc
job bench_ioc_slice  signoff run signoff/ioc_slice.toml  --only lock,design,bench --out build/ci/signoff_ioc_slice
job bench_ioc_fabric signoff run signoff/ioc_fabric.toml --only lock,design,bench --out build/ci/signoff_ioc_fabric

# Slice through global placement, then its early sign-off and floorplan check
job place_ioc_slice bash -c '
  make LEVEL=ioc_slice THREADS=6 ci-place &&
  signoff run signoff/ioc_slice.toml --early build/ioc_slice/gpl/gpl.odb --out build/ci/early_ioc_slice | tee build/ci/early_ioc_slice.txt &&
  tail -n 1 build/ci/early_ioc_slice.txt | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" &&
  make LEVEL=ioc_slice check-floorplan'

# Synthesized netlists of the fabric and the top, then their early sign-off
for level in ioc_fabric illite_ioc; do
  job early_$level bash -c "
    make LEVEL=$level THREADS=4 synth &&
    signoff run signoff/$level.toml --early build/$level/synth/synth.v --out build/ci/early_$level | tee build/ci/early_$level.txt &&
    tail -n 1 build/ci/early_$level.txt | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'"
done

# The floorplan check must fail on a bad input
job check_floorplan_fails make check-floorplan-bad

# The top's plan and pin files, which need no database of the top
job check_floorplan_top scripts/check_floorplan.sh illite_ioc none

wait

passed=0
failed=0
for rc in "$out"/*.rc; do
  name=$(basename "$rc" .rc)
  code=$(cat "$rc")
  log="$out/$name.log"
  if [ "$code" = 0 ] && { [[ $name != bench_* ]] || verdict_ok "$log"; }; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $code)"
    tail -n 30 "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
