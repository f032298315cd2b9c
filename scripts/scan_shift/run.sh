#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : scan shift simulation of a placed level
# ---------------------------------------------------------------------------
# scripts/scan_shift/run.sh LEVEL [STAGE]
# scripts/scan_shift/run.sh expect-fail [CASE...]
# STAGE is place (the default), gpl (the landing check's database) or final.
# The clock tree stage stitches the chains again, so a final database
# takes that stage's list.
set -u
cd "$(dirname "$0")/../.."

out=build/checks/scan_shift
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
seq_model=$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_models="$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
             $stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
             $seq_model $stdcell/empty.v"
sim_seconds=1800

for tool in openroad iverilog vvp tclsh; do
  if ! command -v $tool >/dev/null; then
    echo "scan: $tool is not on PATH"
    echo "SCAN FAIL"
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# One shift test
# ---------------------------------------------------------------------------
# shift_test NAME LEVEL STAGE CHAINS SKIP: leaves NAME's logs in $out/NAME
# and returns 0 only on SCAN PASS
shift_test() {
  local name=$1 level=$2 stage=$3 chains=$4 skip=$5
  local dir=$out/$name
  local start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"

  local db=build/$level/$stage/$stage.odb
  for file in "$db" "$chains"; do
    if [ ! -f "$file" ]; then
      echo "scan $name: $file is missing"
      return 2
    fi
  done

  # Netlist of the level, then of each partition that it holds
  if ! SCAN_DB=$db SCAN_NETLIST=$dir/netlist.v SCAN_CHAINS=$chains SCAN_CHAINS_OUT=$dir/chains.txt SCAN_SKIP=$skip \
       openroad -exit -no_init -threads 1 scripts/scan_shift/write_netlist.tcl > "$dir/write_netlist.log" 2>&1; then
    tail -n 20 "$dir/write_netlist.log"
    echo "scan $name: the netlist could not be written from $db"
    return 2
  fi
  grep -E "^(case|listed|renamed at the final stage|scan flops):" "$dir/write_netlist.log"
  if ! grep -qE "^scan flops: ([0-9]+) in the netlist, \1 on the chains, 0 listed names not found" "$dir/write_netlist.log"; then
    echo "scan $name: the chains of $chains do not hold every scan flop of the netlist"
    return 1
  fi

  local blocks
  blocks=$(echo "set synth_only 1; source flow/config/$level.tcl; puts \$hard_blocks" | tclsh) || return 2
  local block_stage=$stage chain_stage=place
  if [ "$stage" = gpl ]; then
    block_stage=place
  elif [ "$stage" = final ]; then
    chain_stage=cts
  fi
  for block in $blocks; do
    if ! SCAN_DB=build/$block/$block_stage/$block_stage.odb SCAN_NETLIST=$dir/$block.v SCAN_CHAINS=build/$block/$chain_stage/chains.txt \
         openroad -exit -no_init -threads 1 scripts/scan_shift/write_netlist.tcl > "$dir/write_$block.log" 2>&1; then
      echo "scan $name: the netlist of partition $block could not be written (log in $dir/write_$block.log)"
      return 2
    fi
    cat "$dir/$block.v" >> "$dir/netlist.v"
  done

  # Simulation
  if ! tclsh scripts/xreset/gate_netlist.tcl "$seq_model" "$dir/netlist.v" "$dir/netlist_rvt.v" "$dir/flops.v" \
       > "$dir/gate_netlist.log" 2>&1; then
    cat "$dir/gate_netlist.log"
    return 2
  fi
  if ! tclsh scripts/scan_shift/scan_tb.tcl "$dir/netlist_rvt.v" "$dir/chains.txt" "$dir/scan_tb.sv" > "$dir/scan_tb.log" 2>&1; then
    cat "$dir/scan_tb.log"
    echo "scan $name: no testbench"
    return 2
  fi
  # Sorry messages about ifnone paths in the kit's models are expected
  if ! iverilog -g2012 -s scan_tb -o "$dir/sim.vvp" "$dir/scan_tb.sv" "$dir/netlist_rvt.v" "$dir/flops.v" \
       $cell_models sim/*.v > "$dir/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$dir/compile.log" | head -n 20
    echo "scan $name: compile failed (log in $dir/compile.log)"
    return 2
  fi
  timeout $sim_seconds vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local code=$?

  grep -E "^(chain |  |shifted)" "$dir/sim.log"
  local verdict listed printed
  verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$dir/sim.log" | tail -n 1)
  listed=$(grep -c "^chain " "$chains")
  printed=$(grep -c "^chain " "$dir/sim.log")
  local seconds=$(( $(date +%s) - start ))
  if [ $code = 124 ]; then
    echo "scan $name: timed out after $sim_seconds s"
    return 2
  fi
  if [ "$printed" != "$listed" ]; then
    echo "scan $name: $printed chain results for $listed chains (log in $dir/sim.log)"
    return 2
  fi
  if [ "$verdict" = "SCAN PASS" ] && [ $code = 0 ]; then
    echo "scan $name: PASS in $seconds s"
    return 0
  fi
  if [ "$verdict" = "SCAN FAIL" ]; then
    echo "scan $name: FAIL in $seconds s"
    return 1
  fi
  tail -n 20 "$dir/sim.log"
  echo "scan $name: no verdict, exit $code (log in $dir/sim.log)"
  return 2
}

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
mode=${1:?usage: scripts/scan_shift/run.sh LEVEL [STAGE] | expect-fail [CASE...]}
shift

if [ "$mode" != expect-fail ]; then
  stage=${1:-place}
  case $stage in
    place)       chains=build/$mode/place/chains.txt ;;
    final)       chains=build/$mode/cts/chains.txt ;;
    gpl)         chains=build/$mode/gpl/chains.txt ;;
    *)           echo "scan: STAGE is place, gpl or final"; exit 2 ;;
  esac
  shift_test "${mode}_$stage" "$mode" "$stage" "$chains" ""
  if [ $? = 0 ]; then
    echo "SCAN PASS"
    exit 0
  fi
  echo "SCAN FAIL"
  exit 1
fi

# Each case is a Tcl settings file: case_level, case_chain (a scan port bit),
# case_swap POSITION (that flop and the next exchanged in the chains file) or
# case_skip POSITION (that flop bypassed in the netlist), and
# expected_failures, the chains that must fail. Every other chain must pass.
cases=${*:-$(ls tests/cases/scan_*.tcl 2>/dev/null)}
if [ -z "$cases" ]; then
  echo "scan: no case in tests/cases"
  echo "SCAN FAIL"
  exit 1
fi

status=0
for case_file in $cases; do
  name=case_$(basename "$case_file" .tcl)
  settings=$(tclsh <<TCL
set case_swap ""
set case_skip ""
source $case_file
puts "\$case_level|\$case_chain|\$case_swap|\$case_skip|[join \$expected_failures]"
TCL
)
  IFS='|' read -r level bit swap skip expected <<< "$settings"
  if [ -z "$level" ] || [ -z "$bit" ] || [ -z "$expected" ] || { [ -z "$swap" ] && [ -z "$skip" ]; }; then
    echo "scan $name: $case_file lacks case_level, case_chain, case_swap or case_skip, or expected_failures"
    status=1
    continue
  fi

  chains=build/$level/place/chains.txt
  if [ -n "$swap" ]; then
    mkdir -p "$out/cases"
    chains=$out/cases/$name.chains.txt
    if ! tclsh > /dev/null <<TCL
set handle [open build/$level/place/chains.txt]
set lines [split [read -nonewline \$handle] \n]
close \$handle
set first [lsearch -regexp \$lines {^chain scan_in\\[$bit\\] }]
if {\$first < 0} { error "no chain on scan_in\\[$bit\\]" }
set here [expr {\$first + $swap}]
set next [expr {\$here + 1}]
set lines [lreplace \$lines \$here \$next [lindex \$lines \$next] [lindex \$lines \$here]]
set handle [open $chains w]
puts \$handle [join \$lines \n]
close \$handle
TCL
    then
      echo "scan $name: the chains file could not be edited"
      status=1
      continue
    fi
  fi

  shift_test "$name" "$level" place "$chains" "${skip:+$bit $skip}"
  if [ $? != 1 ]; then
    echo "scan $name: the check did not fail as it must on $case_file"
    status=1
    continue
  fi
  results=0
  while read -r chain_bit result; do
    results=$((results + 1))
    if [[ " $expected " == *" $chain_bit "* ]]; then
      want=FAIL
    else
      want=PASS
    fi
    if [ "$result" = "$want" ]; then
      echo "scan $name: scan_in[$chain_bit] $result, as expected"
    else
      echo "scan $name: scan_in[$chain_bit] $result where $want was expected"
      status=1
    fi
  done < <(sed -nE 's/^chain scan_in\[([0-9]+)\] length [0-9]+ (PASS|FAIL)$/\1 \2/p' "$out/$name/sim.log" 2>/dev/null)
  if [ $results = 0 ]; then
    echo "scan $name: no chain was simulated"
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "SCAN EXPECTED FAILURES SEEN"
else
  echo "SCAN FAIL"
fi
exit $status
