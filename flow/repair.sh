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
#   5. if that round leaves a net over the 150 ps limit (slew_over_limit.txt),
#      steps 2 to 4 once more on its result (REPAIR_ROUND=2), whose slew
#      sizing may split nets. The second round stands only if it leaves fewer
#      nets over the limit than the first, at a setup slack at SS no worse or
#      met; otherwise, or should its route fail, the first round's result
#      stands, with its nets over the limit.
#   A first round already made on the same inputs is taken up: its digest
#   of every input of the stage but this script (REPAIR_INPUTS, from the make
#   file) is kept in round1.sha beside repair_round1.odb. A working session
#   can end in the second round, and the slice's first round takes about
#   three hours (R82).
set -e
out=$BUILD_DIR/repair
digest=""
if [ -n "${REPAIR_INPUTS:-}" ]; then
  digest=$(sha256sum $(printf '%s\n' $REPAIR_INPUTS | grep -vx 'flow/repair.sh') | sha256sum | cut -d' ' -f1)
fi
round=1
if [ -n "$digest" ] && [ -f "$out/round1.sha" ] && [ "$(cat "$out/round1.sha")" = "$digest" ] \
   && [ -f "$out/repair_round1.odb" ] && [ -f "$out/repair_round1.spef" ]; then
  echo "repair.sh: round 1 of these inputs is taken up (round1.sha), round 2 follows"
  round=2
else
  rm -f "$out/round1.sha"
  "$@" flow/repair.tcl
fi
while :; do
  if ! REPAIR_SPEF_DONE=1 REPAIR_ROUND=$round "$@" flow/repair.tcl; then
    [ $round -eq 1 ] && exit 1
    echo "repair.sh: round $round repair failed, round $((round - 1)) stands"
    cp "$out/repair_round$((round - 1)).odb" "$out/repair.odb"
    exit 0
  fi
  attempt=1
  routed=0
  while :; do
    status=0
    REPAIR_SPEF_DONE=1 REPAIR_ROUTE=$attempt "$@" flow/repair.tcl || status=$?
    if [ $status -eq 0 ]; then
      routed=1
      break
    fi
    if [ $status -ne 3 ] || [ $attempt -ge 3 ]; then
      echo "repair.sh: round $round, route attempt $attempt ended with status $status"
      break
    fi
    attempt=$((attempt + 1))
  done
  if [ $routed -eq 0 ]; then
    [ $round -eq 1 ] && exit 1
    echo "repair.sh: round $round not routed, round $((round - 1)) stands"
    cp "$out/repair_round$((round - 1)).odb" "$out/repair.odb"
    exit 0
  fi
  REPAIR_SPEF_DONE=1 REPAIR_FLAVOUR=extract "$@" flow/repair.tcl
  REPAIR_SPEF_DONE=1 REPAIR_FLAVOUR=swap "$@" flow/repair.tcl
  left=$(cat "$out/slew_over_limit.txt")
  echo "repair.sh: round $round leaves $left nets over 150 ps"
  if [ $round -ge 2 ]; then
    # The second round's route can lengthen nets that it never meant to
    # touch (R84: 110 nets rerouted, setup at SS from +1.5 to -105.0 ps and
    # six nets over the limit), so it stands only if it is the better one
    previous=$out/round$((round - 1))
    wns=$(awk '$1 == "wns_setup_ss" {print $2}' "$out/routed.rpt")
    wns_previous=$(awk '$1 == "wns_setup_ss" {print $2}' "$previous/routed.rpt")
    left_previous=$(cat "$previous/slew_over_limit.txt")
    if [ -z "$wns" ] || [ -z "$wns_previous" ] || [ -z "$left_previous" ]; then
      echo "repair.sh: round $round cannot be compared with round $((round - 1))"
      exit 1
    fi
    if [ "$left" -lt "$left_previous" ] && \
       awk -v now="$wns" -v before="$wns_previous" 'BEGIN {exit !(now >= before || now >= 0)}'; then
      echo "repair.sh: round $round stands ($left nets over the limit against $left_previous, setup $wns ps against $wns_previous ps)"
    else
      echo "repair.sh: round $((round - 1)) stands ($left_previous nets over the limit against $left, setup $wns_previous ps against $wns ps)"
      cp "$out/repair_round$((round - 1)).odb" "$out/repair.odb"
    fi
    exit 0
  fi
  if [ "$left" -eq 0 ]; then
    exit 0
  fi
  cp "$out/repair.odb" "$out/repair_round$round.odb"
  cp "$out/repair_routed.spef" "$out/repair_round$round.spef"
  mkdir -p "$out/round$round"
  cp "$out"/*.rpt "$out/slew_over_limit.txt" "$out/round$round/"
  if [ $round -eq 1 ] && [ -n "$digest" ]; then
    echo "$digest" > "$out/round1.sha"
  fi
  round=$((round + 1))
done
