#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_floorplan.sh : runs the floorplan check, or proves it fails
# ---------------------------------------------------------------------------
# scripts/check_floorplan.sh LEVEL [DATABASE|none]
# scripts/check_floorplan.sh --expect-fail CASE
#   none checks the settings and pin files alone. CASE is a settings file that
#   sets check_level, expected_misses and optionally check_database, or a
#   folder whose floorplan_bad*.tcl files are such cases. The check must fail
#   on each case and name every expected miss.
set -u
cd "$(dirname "$0")/.."
limit=1800

# A run without its closing count stopped early, which is never a pass
run_check() {
  local log=$1
  shift
  env "$@" timeout $limit openroad -exit -no_init scripts/check_floorplan.tcl > "$log" 2>&1
  local code=$?
  if ! tail -n 1 "$log" | grep -q '^floorplan check .* passed, .* failed$'; then
    echo "FAIL check_floorplan stopped before its verdict (exit $code)" >> "$log"
    return 2
  fi
  return $code
}

mkdir -p build/check_floorplan

if [ "${1:-}" != "--expect-fail" ]; then
  level=${1:?level}
  log=build/check_floorplan/$level.log
  run_check "$log" LEVEL="$level" CHECK_DB="${2:-}"
  status=$?
  cat "$log"
  exit $status
fi

cases=${2:?case file or folder}
if [ -d "$cases" ]; then
  cases=$(ls "$cases"/floorplan_bad*.tcl 2>/dev/null)
fi
if [ -z "$cases" ]; then
  echo "FAIL no floorplan case in ${2}"
  exit 1
fi

status=0
for case_file in $cases; do
  read -r level database misses < <(tclsh <<TCL
source $case_file
if {![info exists check_database]} {
  set check_database {}
}
puts "\$check_level [expr {\$check_database eq {} ? {-} : \$check_database}] [join \$expected_misses]"
TCL
)
  if [ -z "${level:-}" ] || [ -z "${misses:-}" ]; then
    echo "FAIL $case_file sets no check_level or expected_misses"
    status=1
    continue
  fi
  [ "$database" = - ] && database=

  log=build/check_floorplan/$(basename "$case_file" .tcl).log
  run_check "$log" LEVEL="$level" CHECK_DB="$database" CHECK_SETTINGS="$case_file"
  code=$?
  if [ $code = 0 ]; then
    echo "FAIL the check passed on $case_file"
    status=1
  elif [ $code = 2 ]; then
    echo "FAIL the check stopped on $case_file (log in $log)"
    status=1
  fi
  for miss in $misses; do
    if grep -q "^FAIL $miss " "$log"; then
      echo "PASS $case_file: the check reports $miss"
    else
      echo "FAIL $case_file: the check does not report $miss (log in $log)"
      status=1
    fi
  done
done
exit $status
