#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff.sh : sign-off and own checks of every routed level
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
levels="ioc_slice ioc_fabric illite_ioc"
rm -f "$out"/*.verdict "$out"/*.started

# record NAME COMMAND...: runs one check, keeps its log and its verdict in a
# file of its own, since the partitions' runs go on in a background shell
record() {
  local name=$1
  shift
  local start=$(date +%s)
  touch "$out/$name.started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" > "$out/$name.verdict"
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)" > "$out/$name.verdict"
  fi
}

# The command's own verdict line decides, so an open item still counts as open
signoff_level() {
  local level=$1
  signoff run signoff/$level.toml --out $out/$level > $out/$level.txt 2>&1
  tail -n 1 $out/$level.txt
  tail -n 1 $out/$level.txt | grep -q '^SIGNOFF PASS'
}

# ---------------------------------------------------------------------------
# Sign-off of each level
# ---------------------------------------------------------------------------
# The partitions run side by side, the top after them
record signoff_ioc_slice signoff_level ioc_slice &
slice_job=$!
record signoff_ioc_fabric signoff_level ioc_fabric
wait $slice_job
record signoff_illite_ioc signoff_level illite_ioc

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
for level in $levels; do
  record targets_$level scripts/targets/run.sh $level
done
record ir_shares scripts/targets/ir_shares.sh $out/ioc_slice $out/ioc_fabric $out/illite_ioc
record targets_bad scripts/targets/run.sh --expect-fail
for corner in ss ff; do
  record flat_timing_$corner scripts/flat_timing/run.sh $corner
done
record flat_timing_bad scripts/flat_timing/run.sh --expect-fail
for level in $levels; do
  record scan_shift_$level scripts/scan_shift/run.sh $level final
done
record xreset_rtl scripts/xreset/run.sh rtl
record xreset_netlist scripts/xreset/run.sh netlist

# Every check that started must have left a verdict
cat "$out"/*.verdict > $out/summary.txt
for started in "$out"/*.started; do
  name=$(basename "$started" .started)
  [ -f "$out/$name.verdict" ] || echo "FAIL $name (no verdict)" >> $out/summary.txt
done
cat $out/summary.txt
! grep -q '^FAIL' $out/summary.txt
