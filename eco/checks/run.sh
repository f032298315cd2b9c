#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : own checks of the B0 databases
# ---------------------------------------------------------------------------
# eco/checks/run.sh [LEVEL ...]
# eco/checks/run.sh --expect-fail
set -u
cd "$(dirname "$0")/../.."

levels="ioc_slice ioc_fabric illite_ioc"
cases=tests/cases/b0/cases.txt
out=build/b0/checks
a0_final=${A0_FINAL:-build/%/final}
b0_final=${B0_FINAL:-build/b0/%/final}

a0_dir()  { echo "${a0_final//%/$1}"; }
b0_dir()  { echo "${b0_final//%/$1}"; }

# One thread and at most ten minutes for each OpenROAD session
openroad_run() {
  timeout 600 openroad -exit -no_init -threads 1 "$1"
}

# ---------------------------------------------------------------------------
# Checks of one level
# ---------------------------------------------------------------------------
# Each prints TARGET lines and returns non-zero on a failure or when a
# session ends without its last line
check_moved() {
  local level=$1 limit=${2:-}
  local log=$out/$level/moved.log
  mkdir -p "$out/$level"
  CHECK_A0_DB=$(a0_dir $level)/final.odb CHECK_B0_DB=$(b0_dir $level)/final.odb \
    CHECK_MOVED_LIMIT=${limit:-3.0} LEVEL=$level openroad_run eco/checks/moved.tcl > "$log" 2>&1
  local code=$?
  grep -E '^(CHECK|REPORT|NOTE|TARGET) ' "$log"
  if [ $code != 0 ] || ! grep -q '^SESSION done' "$log"; then
    echo "CHECK session_moved FAIL exit $code, log in $log"
    return 1
  fi
  ! grep -qE '^(TARGET .* FAIL|CHECK \S+ FAIL)' "$log"
}

# SLVT share and hold buffer area, measured as for A0
check_targets() {
  local level=$1
  shift
  local options=(--db "$(b0_dir $level)/final.odb" --only slvt,hold_buffers)
  mkdir -p "$out/$level"
  if [ "$level" = illite_ioc ]; then
    options+=(--slice-db "$(b0_dir ioc_slice)/final.odb" --fabric-db "$(b0_dir ioc_fabric)/final.odb")
  fi
  TARGETS_OUT=$out/$level/targets scripts/targets/run.sh "$level" "${options[@]}" "$@" \
    > "$out/$level/targets.log" 2>&1
  local code=$?
  grep -E '^(CHECK|TARGET) ' "$out/$level/targets.log"
  [ $code = 0 ] && grep -q '^TARGETS PASS' "$out/$level/targets.log"
}

# Flat timing across the hierarchy with the B0 margins
check_flat() {
  local corner=$1
  shift
  local options=(--b0)
  mkdir -p "$out"
  for level in $levels; do
    options+=(--netlist "$level=$(b0_dir $level)/final.v" --spef "$level=$(b0_dir $level)/final.spef")
  done
  scripts/flat_timing/run.sh "$corner" "${options[@]}" "$@" --out "$out/flat_$corner" \
    > "$out/flat_$corner.log" 2>&1
  local code=$?
  local failed
  failed=$(sed -n 's/^Failed checks: //p' "$out/flat_$corner/report.txt" 2>/dev/null | tr -d ' ')
  for check in ${failed//,/ }; do
    [ "$check" = none ] || echo "TARGET flat_${check}_$corner failed - FAIL"
  done
  if [ $code = 0 ] && [ "$(tail -n 1 "$out/flat_$corner/report.txt")" = "FLAT TIMING PASS" ]; then
    echo "TARGET flat_timing_$corner ${failed:-none} - PASS"
    return 0
  fi
  echo "TARGET flat_timing_$corner ${failed:-unmeasured} - FAIL"
  return 1
}

# ---------------------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------------------
# Every case must fail, with a FAIL line for its own target

# A copy of a B0 netlist changed by a sed script, which must change it
doctor_netlist() {
  local level=$1 script=$2 copy=$3
  sed -f "$script" "$(b0_dir $level)/final.v" > "$copy" || return 1
  if cmp -s "$copy" "$(b0_dir $level)/final.v"; then
    echo "CHECK doctor FAIL $script changed nothing"
    return 1
  fi
  diff "$(b0_dir $level)/final.v" "$copy" | head -n 4
}

expect_fail() {
  [ -f "$cases" ] || { echo "FAIL $cases is missing"; exit 1; }
  local status=0 count=0
  mkdir -p "$out/cases"
  while read -r name check level target options; do
    case $name in ""|"#"*) continue ;; esac
    count=$((count + 1))
    eval "case_options=($options)"
    local log=$out/cases/$name.log
    case $check in
      moved)   out=$out/cases/$name check_moved "$level" "${case_options[@]}" ;;
      targets) out=$out/cases/$name check_targets "$level" "${case_options[@]}" ;;
      flat)    out=$out/cases/$name check_flat "$level" "${case_options[@]}" ;;
      equiv)   doctor_netlist "$level" "${case_options[0]}" "$out/cases/$name.v" &&
               eco/equivalence.sh "$level" "$(a0_dir $level)/final.v" "$out/cases/$name.v" \
                 "${case_options[@]:1}" --out "$out/cases/$name" ;;
      *)       echo "unknown check $check" ;;
    esac > "$log" 2>&1
    local code=$?
    local line
    line=$(grep -E "^(TARGET $target \S+ \S+ FAIL|$target FAIL)\$" "$log" | head -n 1)
    if [ $code = 0 ]; then
      echo "FAIL $name: the check passed (log in $log)"
      status=1
    elif [ -z "$line" ]; then
      echo "FAIL $name: no failure of $target (log in $log)"
      status=1
    else
      echo "PASS $name: $line"
    fi
  done < "$cases"
  [ $count -gt 0 ] || status=1
  if [ $status = 0 ]; then
    echo "EXPECTED FAILURES PASS"
  else
    echo "EXPECTED FAILURES FAIL"
  fi
  exit $status
}

# ---------------------------------------------------------------------------
# Every level
# ---------------------------------------------------------------------------
if [ "${1:-}" = --expect-fail ]; then
  expect_fail
fi
[ $# -gt 0 ] && levels="$*"

mkdir -p "$out"
status=0
for level in $levels; do
  mkdir -p "$out/$level"
  echo "== $level"
  check_moved "$level" || status=1
  check_targets "$level" || status=1
done
if [ "$levels" = "ioc_slice ioc_fabric illite_ioc" ]; then
  echo "== flat timing"
  for corner in ss ff; do
    check_flat $corner || status=1
  done
fi

if [ $status = 0 ]; then
  echo "B0 CHECKS PASS"
else
  echo "B0 CHECKS FAIL"
fi
exit $status
