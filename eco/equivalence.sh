#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equivalence.sh : B0 netlist against its A0 netlist
# ---------------------------------------------------------------------------
# eco/equivalence.sh LEVEL A0_NETLIST B0_NETLIST [--blackbox NETLIST|LIBERTY ...] [--out DIR]
set -u
cd "$(dirname "$0")/.."

usage() {
  sed -n 5p "$0" | sed 's/^# //'
  exit 2
}

[ $# -ge 3 ] || usage
level=$1
gold=$2
gate=$3
shift 3
blackboxes=()
out=build/b0/$level/equivalence
while [ $# -gt 0 ]; do
  case $1 in
    --blackbox) blackboxes+=("${2:?}"); shift 2 ;;
    --out)      out=${2:?}; shift 2 ;;
    *)          usage ;;
  esac
done

mkdir -p "$out"
log=$out/equivalence.log
script=$out/equivalence.ys
rm -f "$log" "$script"

verdict() {
  echo "$1" | tee -a "$log"
  [ "$1" = "EQUIVALENCE PASS" ]
  exit $?
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
logic_libs=()
register_libs=()
for flavor in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    logic_libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz 2>/dev/null | sort | head -n 1)")
  done
  register_libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib")
done

missing=0
for file in "$gold" "$gate" "${blackboxes[@]}" "${logic_libs[@]}" "${register_libs[@]}" \
            "$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeregfile_32x46.lib"; do
  if [ ! -s "$file" ]; then
    echo "missing input: ${file:-a Liberty file of the kit}" | tee -a "$log"
    missing=1
  fi
done
command -v yosys > /dev/null || { echo "missing tool: yosys" | tee -a "$log"; missing=1; }
[ $missing = 0 ] || verdict "EQUIVALENCE FAIL"

# ---------------------------------------------------------------------------
# Miter
# ---------------------------------------------------------------------------
# Combinational cells take their functions from Liberty. Flops, clock gates,
# register files and partitions stay black boxes, and once the rest is
# flattened their pins become ports of both netlists. Every register is then
# matched by its instance name, and the miter of the two netlists is
# combinational. Fill and tap cells have no Liberty and are removed first.
{
  for lib in "${logic_libs[@]}"; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  for lib in "${register_libs[@]}" "$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeregfile_32x46.lib"; do
    echo "read_liberty -lib $lib"
  done
  for view in "${blackboxes[@]}"; do
    case $view in
      *.lib) echo "read_liberty -lib $view" ;;
      *)     echo "read_verilog -lib $view" ;;
    esac
  done
  echo
  for side in gold:$gold gate:$gate; do
    echo "read_verilog ${side#*:}"
    echo "delete $level/t:FILLER* $level/t:DECAP* $level/t:TAPCELL*"
    echo "rename $level ${side%%:*}"
  done
  echo
  echo "hierarchy -check"
  echo "flatten"
  echo "expose -evert gold/c:* gate/c:*"
  echo "miter -equiv -flatten gold gate miter"
  echo "hierarchy -top miter"
  echo "opt_clean -purge"
  echo "techmap"
  echo "aigmap"
  echo "stat"
  echo "write_aiger -zinit $out/miter.aig"
} > "$script"

start=$(date +%s)
rm -f "$out/miter.aig"
timeout 3600 yosys -q -l "$log.yosys" -s "$script" > /dev/null 2>&1
status=$?
cat "$log.yosys" >> "$log" 2>/dev/null
rm -f "$log.yosys"
echo "yosys exit $status after $(( $(date +%s) - start )) s" | tee -a "$log"
[ $status = 0 ] && [ -s "$out/miter.aig" ] || verdict "EQUIVALENCE FAIL"
grep -E "Number of (cells|wires|ports)" "$log" | tail -n 3

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------
# The miter's one output is 1 where the netlists differ, so only an
# unsatisfiable miter passes
start=$(date +%s)
timeout 3600 yosys-abc -c "read_aiger $out/miter.aig; strash; print_stats; iprove" > "$out/abc.log" 2>&1
status=$?
cat "$out/abc.log" >> "$log"
echo "abc exit $status after $(( $(date +%s) - start )) s" | tee -a "$log"
result=$(grep -E "^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)" "$out/abc.log" | tail -n 1)
echo "abc: ${result:-no result}" | tee -a "$log"
if [ $status = 0 ] && [[ $result == UNSATISFIABLE* ]]; then
  verdict "EQUIVALENCE PASS"
fi
verdict "EQUIVALENCE FAIL"
