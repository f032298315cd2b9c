#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : flat timing of illite_ioc across its partitions
# ---------------------------------------------------------------------------
# scripts/flat_timing/run.sh ss|ff [--b0] [--stage STAGE] [--no-spef] [--sdc-overlay FILE]
#                                  [--netlist LEVEL=FILE] [--spef LEVEL=FILE] [--out DIR]
# scripts/flat_timing/run.sh --expect-fail [the options above, without a corner]
set -u
cd "$(dirname "$0")/../.."

levels="ioc_slice ioc_fabric illite_ioc"
cases=tests/cases/flat_timing/cases.txt
threads=3

usage() {
  sed -n '5,6p' "$0" | sed 's/^# //'
  exit 1
}

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------
corner=""
revision=""
sdc=constraints/illite_ioc.func.sdc
stage=final
no_spef=0
overlay=""
out=""
expect_fail=0
declare -A netlist=() spef=()
passed_on=()
while [ $# -gt 0 ]; do
  case $1 in
    ss|ff)          corner=$1 ;;
    --expect-fail)  expect_fail=1 ;;
    --b0)           revision=b0/; sdc=constraints/illite_ioc.b0.func.sdc; passed_on+=("$1") ;;
    --no-spef)      no_spef=1; passed_on+=("$1") ;;
    --stage)        stage=${2:?}; passed_on+=("$1" "$2"); shift ;;
    --sdc-overlay)  overlay=${2:?}; shift ;;
    --out)          out=${2:?}; shift ;;
    --netlist|--spef)
      value=${2:?}
      level=${value%%=*}
      case " $levels " in *" $level "*) ;; *) echo "run.sh: unknown level '$level' in $1 $value"; exit 1 ;; esac
      if [ "$1" = --netlist ]; then netlist[$level]=${value#*=}; else spef[$level]=${value#*=}; fi
      passed_on+=("$1" "$2")
      shift ;;
    *) usage ;;
  esac
  shift
done
if [ $no_spef = 1 ] && [ ${#spef[@]} -gt 0 ]; then
  echo "run.sh: --spef and --no-spef exclude each other"
  exit 1
fi
for level in $levels; do
  netlist[$level]=${netlist[$level]:-build/$revision$level/$stage/$stage.v}
  spef[$level]=${spef[$level]:-build/$revision$level/$stage/$stage.spef}
done

# ---------------------------------------------------------------------------
# One flat run
# ---------------------------------------------------------------------------
# flat_run CORNER DIR: leaves report.txt and sta.log in DIR, prints the
# report, and returns 0 on PASS, 2 on UNPARASITIC and 1 otherwise
flat_run() {
  local corner=$1 dir=$2
  local report=$dir/report.txt log=$dir/sta.log
  rm -rf "$dir"
  mkdir -p "$dir"

  local missing=()
  local files="${netlist[*]} $sdc /opt/signoff/sdc.tcl $overlay"
  if [ $no_spef = 0 ]; then
    files="$files ${spef[*]}"
  fi
  for file in $files; do
    [ -f "$file" ] || missing+=("$file")
  done
  for tool in sta /usr/bin/time; do
    command -v $tool >/dev/null || missing+=("$tool")
  done
  if [ ${#missing[@]} -gt 0 ]; then
    {
      echo "Flat timing of illite_ioc, corner ${corner^^}"
      echo
      for file in "${missing[@]}"; do
        echo "  FAIL: missing input $file"
      done
      echo "Failed checks: inputs"
      echo "FLAT TIMING FAIL"
    } | tee "$report"
    return 1
  fi

  FLAT_CORNER=$corner FLAT_NO_SPEF=$no_spef FLAT_SDC=$sdc FLAT_SDC_OVERLAY=$overlay FLAT_REPORT=$report \
  FLAT_NETLIST_ioc_slice=${netlist[ioc_slice]} FLAT_NETLIST_ioc_fabric=${netlist[ioc_fabric]} \
  FLAT_NETLIST_illite_ioc=${netlist[illite_ioc]} FLAT_SPEF_ioc_slice=${spef[ioc_slice]} \
  FLAT_SPEF_ioc_fabric=${spef[ioc_fabric]} FLAT_SPEF_illite_ioc=${spef[illite_ioc]} \
    /usr/bin/time -f "run: %e s, peak memory %M KB" -o "$dir/usage.txt" \
    sta -no_init -no_splash -threads $threads -exit scripts/flat_timing/flat_timing.tcl > "$log" 2>&1
  local status=$?
  cat "$dir/usage.txt" >> "$log"

  # A session that stops early leaves no verdict of its own
  local verdict
  verdict=$(tail -n 1 "$report" 2>/dev/null)
  case "$status:$verdict" in
    "0:FLAT TIMING PASS"|"1:FLAT TIMING FAIL"|"2:FLAT TIMING UNPARASITIC") ;;
    *)
      {
        echo "  FAIL: the STA session stopped (exit $status):"
        grep -E "^Error" "$log" | head -n 5 | sed 's/^/    /'
        echo "Failed checks: session"
        echo "FLAT TIMING FAIL"
      } >> "$report"
      status=1 ;;
  esac
  cat "$dir/usage.txt" 2>/dev/null
  cat "$report"
  return $status
}

# ---------------------------------------------------------------------------
# Normal run
# ---------------------------------------------------------------------------
if [ $expect_fail = 0 ]; then
  [ -n "$corner" ] || usage
  if [ $no_spef = 1 ]; then
    echo "run.sh: no parasitics are read, so this result is not a sign-off figure"
  fi
  suffix=$([ $no_spef = 1 ] && echo _no_spef)
  flat_run $corner "${out:-build/${revision}flat_timing/$stage/$corner$suffix}"
  exit $?
fi

# ---------------------------------------------------------------------------
# Expected failures
# ---------------------------------------------------------------------------
# Each case must fail for its own reason: its check must be among the failed
# checks of the report. A case that cannot run counts as missed.
slice_spef=${spef[ioc_slice]}
count=0
missed=0
mkdir -p build/flat_timing/cases
[ -f "$cases" ] || { echo "run.sh: $cases is missing"; echo "EXPECTED FAILURES FAIL"; exit 1; }
while read -r name case_corner reason options; do
  case $name in ""|"#"*) continue ;; esac
  count=$((count + 1))
  eval "case_options=($options)"
  if [ $no_spef = 1 ] && [[ " ${case_options[*]} " == *" --spef "* ]]; then
    echo "case $name: not run, it needs parasitics"
    missed=$((missed + 1))
    continue
  fi
  dir=build/flat_timing/cases/$name
  echo "case $name: $case_corner ${case_options[*]}"
  ( "$0" $case_corner "${passed_on[@]}" "${case_options[@]}" --out "$dir" > "$dir.out" 2>&1 )
  status=$?
  failed_checks=$(grep -E "^Failed checks:" "$dir/report.txt" 2>/dev/null)
  if [ $status -ne 0 ] && [[ "$failed_checks, " == *" $reason,"* ]]; then
    echo "case $name: failed as expected ($failed_checks)"
  else
    echo "case $name: MISSED, exit $status, '${failed_checks:-no report}' does not name $reason"
    missed=$((missed + 1))
  fi
done < "$cases"

if [ $count -eq 0 ] || [ $missed -gt 0 ]; then
  echo "EXPECTED FAILURES FAIL"
  exit 1
fi
echo "EXPECTED FAILURES PASS"
