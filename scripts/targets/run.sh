#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : project targets that sign-off does not judge
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: scripts/targets/run.sh LEVEL [--db FILE] [--slice-db FILE] [--fabric-db FILE] [--settings FILE] [--only CHECK,...]" >&2
  echo "       scripts/targets/run.sh --expect-fail [--db LEVEL=FILE ...]" >&2
  exit 2
}

# One thread and at most ten minutes for each OpenROAD session
openroad_run() {
  timeout 600 openroad -exit -no_init -threads 1 "$1"
}

# ---------------------------------------------------------------------------
# Checks and the lines that each must print
# ---------------------------------------------------------------------------
all_checks() {
  case $1 in
    ioc_slice|ioc_fabric) echo "utilization slvt hold_buffers clocks" ;;
    illite_ioc)           echo "utilization channels slvt hold_buffers clocks" ;;
  esac
}

expected_lines() {
  local level=$1 check=$2
  case $check in
    utilization)
      if [ "$level" = illite_ioc ]; then echo "REPORT utilization"; else echo "TARGET utilization"; fi ;;
    channels)
      echo "TARGET channels" ;;
    slvt)
      echo "TARGET slvt_share"
      [ "$level" = illite_ioc ] && echo "TARGET slvt_share_chip" ;;
    hold_buffers)
      echo "TARGET hold_buffer_area"
      [ "$level" = illite_ioc ] && echo "TARGET hold_buffer_area_chip" ;;
    clocks)
      for corner in ss ff; do
        echo "REPORT latency_$corner"
        [ "$level" = ioc_slice ] && echo "TARGET macro_clock_offset_$corner"
      done
      if [ "$level" = ioc_slice ]; then
        echo "TARGET regfile_setup_ss"
        echo "TARGET regfile_hold_ff"
      fi ;;
  esac
  return 0
}

# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------
run_level() {
  local level=$1
  shift
  local database=build/$level/final/final.odb
  local slice_db=build/ioc_slice/final/final.odb
  local fabric_db=build/ioc_fabric/final/final.odb
  local settings=""
  local checks
  checks=$(all_checks "$level")
  [ -n "$checks" ] || usage
  while [ $# -gt 0 ]; do
    case $1 in
      --db)        database=${2:?}; shift 2 ;;
      --slice-db)  slice_db=${2:?}; shift 2 ;;
      --fabric-db) fabric_db=${2:?}; shift 2 ;;
      --settings)  settings=${2:?}; shift 2 ;;
      --only)      checks=${2//,/ }; shift 2 ;;
      *)           usage ;;
    esac
  done
  for check in $checks; do
    [[ " $(all_checks "$level") " == *" $check "* ]] || { echo "no check $check at $level" >&2; exit 2; }
  done

  local out=${TARGETS_OUT:-build/targets/$level}
  mkdir -p "$out"
  rm -f "$out"/*.log "$out"/*.counts "$out"/lines.txt
  export LEVEL=$level BUILD_DIR=build/$level TARGETS_DB=$database TARGETS_SETTINGS=$settings
  local lines=$out/lines.txt
  : > "$lines"

  # Partition counts for the whole chip, from each partition's own database
  local geometry=${checks/clocks/}
  if [ "$level" = illite_ioc ] && [[ $geometry == *slvt* || $geometry == *hold_buffers* ]]; then
    for part in ioc_slice:$slice_db ioc_fabric:$fabric_db; do
      local name=${part%%:*} path=${part#*:}
      LEVEL=$name TARGETS_DB=$path TARGETS_CHECKS="slvt hold_buffers" TARGETS_COUNTS=$out/$name.counts \
        openroad_run scripts/targets/targets.tcl > "$out/census_$name.log" 2>&1
      if [ $? = 0 ] && grep -q "^SESSION done" "$out/census_$name.log"; then
        echo "CHECK census_$name PASS $path" >> "$lines"
      else
        rm -f "$out/$name.counts"
        echo "CHECK census_$name FAIL $path could not be counted (log in $out/census_$name.log)" >> "$lines"
      fi
    done
  fi
  export TARGETS_PARTITIONS=$out

  # Floorplan and cell mix in one session, the two corners beside it
  local sessions=()
  if [ -n "${geometry// /}" ]; then
    TARGETS_CHECKS="$geometry" openroad_run scripts/targets/targets.tcl > "$out/targets.log" 2>&1 &
    sessions+=("targets:$!")
  fi
  if [[ $checks == *clocks* ]]; then
    local folder
    folder=$(dirname "$database")
    for corner in ss ff; do
      CORNERS=$corner TARGETS_SPEF=$folder/final.spef TARGETS_SDC=$folder/final.sdc \
        openroad_run scripts/targets/clocks.tcl > "$out/clocks_$corner.log" 2>&1 &
      sessions+=("clocks_$corner:$!")
    done
  fi

  for session in "${sessions[@]}"; do
    local name=${session%%:*} pid=${session#*:}
    wait "$pid"
    local code=$?
    grep -E '^(CHECK|REPORT|NOTE|TARGET) ' "$out/$name.log" >> "$lines"
    if [ $code != 0 ] || ! grep -q "^SESSION done" "$out/$name.log"; then
      echo "CHECK session_$name FAIL exit $code, log in $out/$name.log" >> "$lines"
      grep -E '^(Error|\[ERROR)' "$out/$name.log" | head -3 | sed 's/^/NOTE /' >> "$lines"
    fi
  done

  # Every expected line present, else the target counts as unmeasured
  for check in $checks; do
    while read -r kind name; do
      [ -n "$kind" ] || continue
      if ! grep -q "^$kind $name " "$lines"; then
        if [ "$kind" = TARGET ]; then
          echo "TARGET $name unmeasured - FAIL" >> "$lines"
        else
          echo "CHECK $name FAIL no $name line was printed" >> "$lines"
        fi
      fi
    done < <(expected_lines "$level" "$check")
  done

  if [ "$database" != "build/$level/final/final.odb" ]; then
    echo "NOTE development run on $database, not the level's final database" >> "$lines"
  fi
  cat "$lines"
  if grep -qE '^TARGET .* FAIL$|^CHECK \S+ FAIL' "$lines"; then
    echo "TARGETS FAIL"
    exit 1
  fi
  echo "TARGETS PASS"
}

# ---------------------------------------------------------------------------
# Bad cases
# ---------------------------------------------------------------------------
# Every case must fail its run with a FAIL line for its own target, measured
# unless the case is about a missing input. Each check needs one such case.
expect_fail() {
  local -A databases=()
  while [ $# -gt 0 ]; do
    case $1 in
      --db) databases[${2%%=*}]=${2#*=}; shift 2 ;;
      *)    usage ;;
    esac
  done

  local out=build/targets/cases
  mkdir -p "$out"
  local status=0 covered=" "
  for case_file in tests/cases/targets/*.tcl tests/cases/targets/*/case.tcl; do
    [ -f "$case_file" ] || continue
    local fields level check target value
    fields=$(tclsh <<TCL
set case_value measured
source $case_file
puts "\$case_level \$case_check \$case_target \$case_value"
TCL
)
    read -r level check target value <<< "$fields"
    if [ -z "$target" ]; then
      echo "FAIL $case_file sets no case_level, case_check or case_target"
      status=1
      continue
    fi

    local name log
    name=$(basename "${case_file%/case.tcl}" .tcl)
    log=$out/$name.log
    if [ "$check" = ir_shares ]; then
      local folder
      folder=$(dirname "$case_file")
      scripts/targets/ir_shares.sh "$folder/ioc_slice" "$folder/ioc_fabric" "$folder/illite_ioc" > "$log" 2>&1
    else
      local options=(--settings "$case_file" --only "$check")
      [ -n "${databases[$level]:-}" ] && options+=(--db "${databases[$level]}")
      TARGETS_OUT=$out/$name scripts/targets/run.sh "$level" "${options[@]}" > "$log" 2>&1
    fi
    local code=$?

    local line
    line=$(grep -E "^TARGET $target \S+ \S+ FAIL$" "$log" | head -1)
    local measured
    measured=$(echo "$line" | awk '{print $3}')
    if [ $code = 0 ]; then
      echo "FAIL $name: the run passed (log in $log)"
      status=1
    elif [ -z "$line" ]; then
      echo "FAIL $name: no FAIL line for $target (log in $log)"
      status=1
    elif [ "$value" = unmeasured ] && [ "$measured" != unmeasured ]; then
      echo "FAIL $name: $target was measured, the case expects a missing input (log in $log)"
      status=1
    elif [ "$value" != unmeasured ] && [ "$measured" = unmeasured ]; then
      echo "FAIL $name: $target was not measured (log in $log)"
      status=1
    else
      echo "PASS $name: $line"
      covered="$covered$check "
    fi
  done

  for check in utilization channels slvt hold_buffers clocks ir_shares; do
    if [[ $covered != *" $check "* ]]; then
      echo "FAIL no bad case has failed the $check check"
      status=1
    fi
  done
  exit $status
}

case ${1:-} in
  --expect-fail) shift; expect_fail "$@" ;;
  ''|-*)         usage ;;
  *)             run_level "$@" ;;
esac
