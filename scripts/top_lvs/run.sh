#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : top LVS of illite_ioc against its LEF views
# ---------------------------------------------------------------------------
# scripts/top_lvs/run.sh [--gds FILE] [--netlist FILE] [--view BLOCK=FILE] [--no-supply] [--out DIR]
# scripts/top_lvs/run.sh --expect-fail [the options above]
set -u
cd "$(dirname "$0")/../.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-/opt/eda/bin/python3}
blocks="ioc_slice ioc_fabric"
cases=tests/cases/top_lvs/cases.txt

# The machine is shared with routing runs of 40 GB and more
memory_kb=8000000
time_limit=1800
threads=2

usage() {
  sed -n '5,6p' "$0" | sed 's/^# //'
  exit 1
}

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------
gds=${TOP_LVS_GDS:-build/illite_ioc/final/final.gds}
netlist=${TOP_LVS_NETLIST:-build/illite_ioc/final/final.v}
declare -A view=()
for block in $blocks; do
  view[$block]=build/$block/${TOP_VIEWS:-handoff}/$block.lef
done
supply=""
out=""
expect_fail=0
passed_on=()
while [ $# -gt 0 ]; do
  case $1 in
    --expect-fail) expect_fail=1 ;;
    --gds)         gds=${2:?}; passed_on+=("$1" "$2"); shift ;;
    --netlist)     netlist=${2:?}; passed_on+=("$1" "$2"); shift ;;
    --no-supply)   supply=$1; passed_on+=("$1") ;;
    --out)         out=${2:?}; shift ;;
    --view)
      value=${2:?}
      block=${value%%=*}
      case " $blocks " in *" $block "*) ;; *) echo "run.sh: unknown block '$block' in --view $value"; exit 1 ;; esac
      view[$block]=${value#*=}
      passed_on+=("$1" "$2")
      shift ;;
    *) usage ;;
  esac
  shift
done

# ---------------------------------------------------------------------------
# One check
# ---------------------------------------------------------------------------
# check_run DIR: leaves report.txt, findings.txt and log.txt in DIR, prints
# the report and returns 0 on PASS and 1 otherwise
check_run() {
  local dir=$1
  local report=$dir/report.txt
  rm -rf "$dir"
  mkdir -p "$dir"

  local arguments=(--gds "$gds" --netlist "$netlist" --threads $threads
                   --report "$report" --findings "$dir/findings.txt" $supply)
  for block in $blocks; do
    arguments+=(--block-lef "${view[$block]}")
  done
  (
    ulimit -v $memory_kb
    /usr/bin/time -f "run: %e s, peak memory %M KB" -o "$dir/usage.txt" \
      timeout $time_limit "$python" scripts/top_lvs/top_lvs.py "${arguments[@]}"
  ) > "$dir/log.txt" 2>&1
  local status=$?
  cat "$dir/usage.txt" >> "$dir/log.txt" 2>/dev/null

  # A run that stops early leaves no verdict of its own
  local verdict
  verdict=$(tail -n 1 "$report" 2>/dev/null)
  case "$status:$verdict" in
    "0:TOP LVS PASS"|"1:TOP LVS FAIL") ;;
    *)
      {
        echo "  FAIL session: the check stopped (exit $status):"
        grep -v "^run:" "$dir/log.txt" | tail -n 5 | sed 's/^/    /'
        echo "Failed checks: session"
        echo "TOP LVS FAIL"
      } >> "$report"
      status=1 ;;
  esac
  cat "$report"
  grep "^run:" "$dir/usage.txt" 2>/dev/null
  return $status
}

# ---------------------------------------------------------------------------
# Normal run
# ---------------------------------------------------------------------------
if [ $expect_fail = 0 ]; then
  check_run "${out:-build/top_lvs}"
  exit $?
fi

# ---------------------------------------------------------------------------
# Expected failures
# ---------------------------------------------------------------------------
# Each case must fail with its check among the failed checks and must add
# every finding that bad_case.py expects, none of which the unchanged inputs
# may show. A case that cannot be made or run counts as missed.
root=${out:-build/top_lvs/cases}
mkdir -p "$root"
[ -f "$cases" ] || { echo "run.sh: $cases is missing"; echo "EXPECTED FAILURES FAIL"; exit 1; }

echo "baseline: the unchanged inputs"
check_run "$root/baseline" > "$root.baseline.out" 2>&1
baseline_checks=$(grep -E "^Failed checks:" "$root/baseline/report.txt")
echo "baseline: $baseline_checks"
case "$baseline_checks" in
  *inputs*|*session*)
    echo "baseline: cannot be judged, so no case can"
    echo "EXPECTED FAILURES FAIL"
    exit 1 ;;
esac

has_finding() {
  local file=$1 expected=$2
  local kind=${expected%% *} words=${expected#* }
  while read -r line; do
    [ "${line%% *}" = "$kind" ] || continue
    local found=1
    for word in $words; do
      [[ " $line " == *" $word "* ]] || { found=0; break; }
    done
    [ $found = 1 ] && return 0
  done < "$file"
  return 1
}

count=0
missed=0
while read -r name check options; do
  case $name in ""|"#"*) continue ;; esac
  count=$((count + 1))
  case_dir=$root/$name
  rm -rf "$case_dir"

  if ! (ulimit -v $memory_kb; "$python" scripts/top_lvs/bad_case.py "$name" --gds "$gds" --netlist "$netlist" \
        --block-lef "${view[ioc_slice]}" --block-lef "${view[ioc_fabric]}" \
        --findings "$root/baseline/findings.txt" --dir "$case_dir/input") > "$case_dir.make.out" 2>&1; then
    echo "case $name: MISSED, the bad input could not be made:"
    tail -n 3 "$case_dir.make.out" | sed 's/^/    /'
    missed=$((missed + 1))
    continue
  fi
  echo "case $name: $(tail -n 1 "$case_dir.make.out")"

  eval "case_options=($options)"
  ( "$0" "${passed_on[@]}" "${case_options[@]}" --out "$case_dir/run" > "$case_dir.out" 2>&1 )
  status=$?
  failed_checks=$(grep -E "^Failed checks:" "$case_dir/run/report.txt" 2>/dev/null)
  result=""
  if [ $status -eq 0 ] || [[ "$failed_checks, " != *" $check,"* ]]; then
    result="exit $status, '${failed_checks:-no report}' does not name $check"
  fi
  while read -r expected; do
    [ -n "$expected" ] || continue
    if ! has_finding "$case_dir/run/findings.txt" "$expected"; then
      result="$result; '$expected' not found"
    elif has_finding "$root/baseline/findings.txt" "$expected"; then
      result="$result; '$expected' is found on the unchanged inputs too"
    else
      echo "case $name: found '$expected'"
    fi
  done < "$case_dir/input/expect.txt"
  if [ -z "$result" ]; then
    echo "case $name: failed as expected ($failed_checks)"
  else
    echo "case $name: MISSED, ${result#; }"
    missed=$((missed + 1))
  fi
done < "$cases"

if [ $count -eq 0 ] || [ $missed -gt 0 ]; then
  echo "EXPECTED FAILURES FAIL"
  exit 1
fi
echo "EXPECTED FAILURES PASS"
