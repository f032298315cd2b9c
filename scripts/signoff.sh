#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff.sh : sign-off and own checks of A0 and B0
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

# The command's own verdict line decides, so an open item still counts as
# open. NAME is a configuration in signoff/, ioc_slice or ioc_slice_b0.
signoff_level() {
  local name=$1
  signoff run signoff/$name.toml --out $out/$name > $out/$name.txt 2>&1
  tail -n 1 $out/$name.txt
  tail -n 1 $out/$name.txt | grep -q '^SIGNOFF PASS'
}

# ---------------------------------------------------------------------------
# Sign-off of each level, A0 and B0
# ---------------------------------------------------------------------------
# The partitions run side by side, the top after them. The hand-off copy of
# each revision's views (make views) reads these verdicts.
for revision in "" _b0; do
  record signoff_ioc_slice$revision signoff_level ioc_slice$revision &
  slice_job=$!
  record signoff_ioc_fabric$revision signoff_level ioc_fabric$revision
  wait $slice_job
  record signoff_illite_ioc$revision signoff_level illite_ioc$revision
done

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
record xreset_final scripts/xreset/run.sh final

# Every check that started must have left a verdict
cat "$out"/*.verdict > $out/summary.txt
for started in "$out"/*.started; do
  name=$(basename "$started" .started)
  [ -f "$out/$name.verdict" ] || echo "FAIL $name (no verdict)" >> $out/summary.txt
done
cat $out/summary.txt
! grep -q '^FAIL' $out/summary.txt
