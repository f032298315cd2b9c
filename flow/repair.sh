#!/bin/sh
# repair.sh OPENROAD-COMMAND... : the repair stage's sessions (flow/repair.tcl)
#   1. extraction of the routed database (route.spef)
#   2. repair on it, legalization, global route of the changed nets (repair_eco.odb)
#   3. detailed route, a new session for each attempt; an attempt that the
#      router stops on a pin without access point exits with 3 and leaves
#      repair_retry.odb for the next (three attempts at most); a clean route
#      is repair_routed.odb
#   4. extraction of that route (repair_routed.spef), and a last slew round
#      by flavour swaps alone on it, which needs no wire (repair.odb)
#   Nets that the last round leaves over the limit go to the ECO stage
#   (flow/eco_slew.tcl). A first round already made on the same inputs is
#   taken up: its digest of every input of the stage but this script
#   (REPAIR_INPUTS, from the make file) is kept in round1.sha beside
#   repair_round1.odb, since the slice's repair takes about three hours (R82).
set -e
out=$BUILD_DIR/repair
digest=""
if [ -n "${REPAIR_INPUTS:-}" ]; then
  digest=$(sha256sum $(printf '%s\n' $REPAIR_INPUTS | grep -vx 'flow/repair.sh') | sha256sum | cut -d' ' -f1)
fi
if [ -n "$digest" ] && [ -f "$out/round1.sha" ] && [ "$(cat "$out/round1.sha")" = "$digest" ] \
   && [ -f "$out/repair_round1.odb" ]; then
  echo "repair.sh: the repair of these inputs is taken up (round1.sha)"
  cp "$out/repair_round1.odb" "$out/repair.odb"
  exit 0
fi
rm -f "$out/round1.sha"
"$@" flow/repair.tcl
REPAIR_SPEF_DONE=1 "$@" flow/repair.tcl
attempt=1
while :; do
  status=0
  REPAIR_SPEF_DONE=1 REPAIR_ROUTE=$attempt "$@" flow/repair.tcl || status=$?
  if [ $status -eq 0 ]; then
    break
  fi
  if [ $status -ne 3 ] || [ $attempt -ge 3 ]; then
    echo "repair.sh: route attempt $attempt ended with status $status"
    exit 1
  fi
  attempt=$((attempt + 1))
done
REPAIR_SPEF_DONE=1 REPAIR_FLAVOUR=extract "$@" flow/repair.tcl
REPAIR_SPEF_DONE=1 REPAIR_FLAVOUR=swap "$@" flow/repair.tcl
echo "repair.sh: $(cat "$out/slew_over_limit.txt") nets left over 150 ps for the ECO stage"
cp "$out/repair.odb" "$out/repair_round1.odb"
if [ -n "$digest" ]; then
  echo "$digest" > "$out/round1.sha"
fi
