#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : four-state reset check of illite_ioc in Icarus
# ---------------------------------------------------------------------------
# scripts/xreset/run.sh rtl
# scripts/xreset/run.sh netlist [LEVEL...]
# scripts/xreset/run.sh final
# scripts/xreset/run.sh expect-fail [CASE...]
set -u
cd "$(dirname "$0")/../.."

mode=${1:-rtl}
shift || true

out=build/checks/xreset
levels="ioc_slice ioc_fabric illite_ioc"
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
seq_model=$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cell_models="$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
             $stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
sim_seconds=900

for tool in iverilog vvp yosys tclsh; do
  if ! command -v $tool >/dev/null; then
    echo "xreset: $tool is not on PATH"
    echo "XRESET FAIL"
    exit 1
  fi
done

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# Icarus 13 rejects a loop variable as the index of the outer dimension of a
# packed array ahead of a further select (ioc_fabric_pick, ioc_fabric_incoming,
# ioc_fabric_response). The fabric is therefore elaborated by Yosys (read_slang
# and proc, no optimization) and simulated as that process-level Verilog.
# $(fabric_rtl RTL_ROOT DIR) prints the file written.
fabric_rtl() {
  local root=$1 dir=$2
  local lib=$FLOW_HOME/platforms/asap7/lib/NLDM
  mkdir -p "$dir"
  yosys -q -l "$dir/fabric_rtl.log" -p "
    read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_slang --top ioc_fabric $root/ioc_pkg.sv $(ls $root/lib/*.sv $root/fabric/*.sv | tr '\n' ' ')
    hierarchy -check -top ioc_fabric
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $dir/ioc_fabric_rtl.v" >/dev/null 2>&1 || return 1
  echo "$dir/ioc_fabric_rtl.v"
}

# $(gate_level NAME DIR NETLIST...) prints the netlists, joined as NAME, with
# their flop wrappers
gate_level() {
  local name=$1 dir=$2
  shift 2
  local netlist
  for netlist in "$@"; do
    [ -f "$netlist" ] || return 1
  done
  mkdir -p "$dir"
  cat "$@" > "$dir/$name.in.v"
  tclsh scripts/xreset/gate_netlist.tcl "$seq_model" "$dir/$name.in.v" "$dir/$name.v" "$dir/flops.v" \
    > "$dir/gate_netlist.log" 2>&1 || return 1
  echo "$dir/$name.v $dir/flops.v"
}

# $(sources RTL_ROOT DIR NETLIST_LEVEL) prints every source of one run
sources() {
  local root=$1 dir=$2 netlist_level=$3
  local slice top fabric
  slice="$(ls $root/slice/*.sv)"
  top="$(ls $root/top/*.sv)"
  local cells=""
  case $netlist_level in
    ioc_slice)  slice=$(gate_level ioc_slice "$dir" build/ioc_slice/synth/synth.v) || return 1 ;;
    ioc_fabric) fabric=$(gate_level ioc_fabric "$dir" build/ioc_fabric/synth/synth.v) || return 1 ;;
    illite_ioc) top=$(gate_level illite_ioc "$dir" build/illite_ioc/synth/synth.v) || return 1 ;;
    final)
      # Every level's final netlist in one file, since the top's instances
      # of the partitions carry the scan ports that layout adds
      top=$(gate_level final "$dir" build/ioc_slice/final/final.v build/ioc_fabric/final/final.v \
            build/illite_ioc/final/final.v) || return 1
      slice=" "
      fabric=" "
      ;;
  esac
  [ "$netlist_level" = none ] || cells=$cell_models
  if [ -z "${fabric:-}" ]; then
    fabric=$(fabric_rtl "$root" "$dir") || return 1
  fi
  # The kit's SEQ models hold the flops and the clock gate of the RTL wrappers
  echo scripts/xreset/xreset_tb.sv $root/ioc_pkg.sv $root/lib/*.sv $slice $fabric $top $cells sim/*.v $seq_model
}

# ---------------------------------------------------------------------------
# One simulation
# ---------------------------------------------------------------------------
# simulate NAME RTL_ROOT NETLIST_LEVEL: leaves NAME's log in $out/NAME/sim.log
# and returns 0 only on XRESET PASS
simulate() {
  local name=$1 root=$2 netlist_level=$3
  local dir=$out/$name
  local start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"

  local files
  if ! files=$(sources "$root" "$dir" "$netlist_level"); then
    echo "xreset $name: sources could not be prepared (logs in $dir)"
    return 2
  fi
  # Sorry messages about ifnone paths in the kit's models are expected
  if ! iverilog -g2012 -s xreset_tb -o "$dir/sim.vvp" $files > "$dir/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$dir/compile.log" | head -n 20
    echo "xreset $name: compile failed (log in $dir/compile.log)"
    return 2
  fi
  timeout $sim_seconds vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local code=$?

  grep -E "^(unknown:|checked)" "$dir/sim.log"
  local verdict
  verdict=$(grep -E "^XRESET (PASS|FAIL)$" "$dir/sim.log" | tail -n 1)
  local seconds=$(( $(date +%s) - start ))
  if [ $code = 124 ]; then
    echo "xreset $name: timed out after $sim_seconds s"
    return 2
  fi
  if [ "$verdict" = "XRESET PASS" ] && [ $code = 0 ]; then
    echo "xreset $name: PASS in $seconds s"
    return 0
  fi
  if [ "$verdict" = "XRESET FAIL" ]; then
    echo "xreset $name: FAIL in $seconds s"
    return 1
  fi
  tail -n 20 "$dir/sim.log"
  echo "xreset $name: no verdict, exit $code (log in $dir/sim.log)"
  return 2
}

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
status=0
case $mode in
  rtl)
    simulate rtl rtl none || status=1
    ;;

  netlist)
    # The levels run side by side, one thread each
    mkdir -p $out
    runs=""
    for level in ${*:-$levels}; do
      if [[ " $levels " != *" $level "* ]]; then
        echo "xreset: unknown level $level"
        status=1
        continue
      fi
      if [ ! -f build/$level/synth/synth.v ]; then
        echo "xreset netlist_$level: build/$level/synth/synth.v is missing"
        status=1
        continue
      fi
      ( simulate netlist_$level rtl $level > $out/netlist_$level.txt 2>&1
        echo $? > $out/netlist_$level.rc ) &
      runs="$runs $level"
    done
    wait
    for level in $runs; do
      cat $out/netlist_$level.txt
      [ "$(cat $out/netlist_$level.rc)" = 0 ] || status=1
    done
    ;;

  final)
    for level in $levels; do
      if [ ! -f build/$level/final/final.v ]; then
        echo "xreset final: build/$level/final/final.v is missing"
        status=1
      fi
    done
    if [ $status = 0 ]; then
      simulate final rtl final || status=1
    fi
    ;;

  expect-fail)
    # Each case is a patch of the RTL whose header names, on lines
    # "expect: OUTPUT", the outputs that must be reported unknown
    cases=${*:-$(ls tests/cases/xreset_*.patch 2>/dev/null)}
    if [ -z "$cases" ]; then
      echo "xreset: no case in tests/cases"
      status=1
    fi
    for case_file in $cases; do
      name=case_$(basename "$case_file" .patch)
      tree=$out/patched/$name
      rm -rf "$tree"
      mkdir -p "$tree"
      cp -r rtl "$tree/rtl"
      if ! patch -p1 -s -d "$tree" --forward --no-backup-if-mismatch < "$case_file"; then
        echo "xreset $name: $case_file does not apply to the RTL"
        status=1
        continue
      fi
      simulate "$name" "$tree/rtl" none
      code=$?
      if [ $code != 1 ]; then
        echo "xreset $name: the check did not fail as it must on $case_file"
        status=1
        continue
      fi
      for output in $(sed -n 's/^expect: *//p' "$case_file"); do
        if grep -q "^unknown: $output " "$out/$name/sim.log"; then
          echo "xreset $name: $output reported unknown, as expected"
        else
          echo "xreset $name: $output not reported unknown"
          status=1
        fi
      done
    done
    if [ $status = 0 ]; then
      echo "XRESET EXPECTED FAILURES SEEN"
    else
      echo "XRESET FAIL"
    fi
    exit $status
    ;;

  *)
    echo "usage: scripts/xreset/run.sh rtl | netlist [LEVEL...] | final | expect-fail [CASE...]"
    exit 2
    ;;
esac

if [ $status = 0 ]; then
  echo "XRESET PASS"
else
  echo "XRESET FAIL"
fi
exit $status
