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
set -e
"$@" flow/repair.tcl
REPAIR_SPEF_DONE=1 "$@" flow/repair.tcl
attempt=1
while :; do
  status=0
  REPAIR_SPEF_DONE=1 REPAIR_ROUTE=$attempt "$@" flow/repair.tcl || status=$?
  if [ $status -eq 0 ]; then
    REPAIR_SPEF_DONE=1 REPAIR_FLAVOUR=extract "$@" flow/repair.tcl
    REPAIR_SPEF_DONE=1 REPAIR_FLAVOUR=swap "$@" flow/repair.tcl
    exit 0
  fi
  if [ $status -ne 3 ] || [ $attempt -ge 3 ]; then
    echo "repair.sh: route attempt $attempt ended with status $status"
    exit 1
  fi
  attempt=$((attempt + 1))
done
