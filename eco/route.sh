#!/bin/sh
# route.sh OPENROAD-COMMAND... : detailed route of the ECO's changed nets
# (flow/repair_route.tcl), a new session for each attempt. An attempt that the
# router stops on a pin without access point exits with 3 and leaves
# repair_retry.odb for the next (three attempts at most). A clean route is
# written as repair_routed.odb and taken as the ECO's repair.odb; the A0
# repair's last round by flavour swaps (flow/repair.sh) reads the A0
# constraints and is not run here.
attempt=1
while :; do
  status=0
  REPAIR_SPEF_DONE=1 REPAIR_ROUTE=$attempt "$@" flow/repair.tcl || status=$?
  if [ $status -eq 0 ]; then
    mv "$BUILD_DIR/repair/repair_routed.odb" "$BUILD_DIR/repair/repair.odb"
    exit 0
  fi
  if [ $status -ne 3 ] || [ $attempt -ge 3 ]; then
    echo "route.sh: route attempt $attempt ended with status $status"
    exit 1
  fi
  attempt=$((attempt + 1))
done
