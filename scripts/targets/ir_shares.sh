#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ir_shares.sh : partition and top IR drop added per rail
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: scripts/targets/ir_shares.sh SLICE_OUT FABRIC_OUT TOP_OUT (signoff run --out folders)" >&2
  exit 2
fi

limit=$(echo 'source scripts/targets/limits.tcl; puts $limit(ir_drop)' | tclsh)
if [ -z "$limit" ]; then
  echo "CHECK limits FAIL scripts/targets/limits.tcl gives no ir_drop limit"
  echo "TARGETS FAIL"
  exit 1
fi

python3 - "$limit" "$@" <<'PYTHON'
import csv
import json
import re
import sys
from pathlib import Path

limit = float(sys.argv[1])
folders = {"ioc_slice": Path(sys.argv[2]), "ioc_fabric": Path(sys.argv[3]), "illite_ioc": Path(sys.argv[4])}
partitions = {"u_fabric": "ioc_fabric", "u_slice0": "ioc_slice", "u_slice1": "ioc_slice",
              "u_slice2": "ioc_slice", "u_slice3": "ioc_slice"}
failed = False


def check(name, ok, text):
    global failed
    failed |= not ok
    print(f"CHECK {name} {'PASS' if ok else 'FAIL'} {text}")


# ---------------------------------------------------------------------------
# Worst drop of each rail, from a level's report
# ---------------------------------------------------------------------------
# The ir check writes one item for each supply net, for example
# drop/VDD: "0.84 % (at most 1), 5.88 mV at u_x (12.3, 45.6)".
ITEM = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (.+) \((\S+), (\S+)\)$")


def worst_drops(level):
    path = folders[level] / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        check(f"report_{level}", False, f"{path} cannot be read ({error})")
        return {}
    if not str(report.get("name", "")).startswith(level):
        check(f"report_{level}", False, f"{path} is the report of {report.get('name')!r}, not of {level}")
        return {}
    items = (report.get("checks") or {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = ITEM.match(item.get("text", ""))
        try:
            found[rail] = {"share": float(match[1]), "volts": float(match[2]) / 1e3, "instance": match[3]}
        except (TypeError, ValueError):
            check(f"report_{level}_{rail}", False, f"{path}: unparsed item {item.get('text', '')!r}")
    check(f"report_{level}", bool(found), f"{path}: rails {', '.join(sorted(found)) or 'none'}")
    return found


# ---------------------------------------------------------------------------
# Top's drop at each partition's supply terminal
# ---------------------------------------------------------------------------
# The voltage file holds one row for each instance terminal on the rail. A
# partition's row is the node where the top's solver draws its current.
def terminal_drops(rail, top):
    path = folders["illite_ioc"] / "ir" / (re.sub(r"[^\w.!-]", "_", rail) + ".voltage.csv")
    try:
        with open(path) as stream:
            rows = [(row["Instance"].replace("\\", ""), float(row["Voltage"])) for row in csv.DictReader(stream)]
    except (OSError, KeyError, TypeError, ValueError) as error:
        check(f"voltages_{rail}", False, f"{path} cannot be read ({error})")
        return None
    if not rows or top["share"] <= 0:
        check(f"voltages_{rail}", False, f"{path} has no rows, or the top's worst drop is zero")
        return None

    # The worst row of the top's report fixes the rail's nominal voltage
    # exactly. A ground rail sits near 0 V and a power rail near the supply.
    rough_supply = top["volts"] / (top["share"] / 100)
    voltages = sorted(voltage for _, voltage in rows)
    power = voltages[len(voltages) // 2] > rough_supply / 2
    named = [voltage for instance, voltage in rows if instance == top["instance"]]
    if not named:
        check(f"voltages_{rail}", False, f"{path} has no row for the worst instance {top['instance']}")
        return None
    if power:
        nominal = supply = min(named) / (1 - top["share"] / 100)
    else:
        nominal, supply = 0.0, max(named) / (top["share"] / 100)

    shares = {}
    for instance, voltage in rows:
        if instance in partitions:
            shares[instance] = max(100 * abs(voltage - nominal) / supply, shares.get(instance, 0.0))
    check(f"voltages_{rail}", True, f"{path}: {len(rows)} rows, {'power' if power else 'ground'} rail, supply {supply:.4f} V")
    return shares


# ---------------------------------------------------------------------------
# Sum for each rail
# ---------------------------------------------------------------------------
level_drops = {level: worst_drops(level) for level in folders}
rails = sorted(level_drops["illite_ioc"]) or ["VDD", "VSS"]
for rail in rails:
    top = level_drops["illite_ioc"].get(rail)
    at_terminals = terminal_drops(rail, top) if top else None
    worst = None
    unmeasured = top is None or at_terminals is None
    for instance, level in partitions.items():
        own = level_drops[level].get(rail)
        if own is None or unmeasured:
            unmeasured = True
            continue
        if instance in at_terminals:
            top_share, where = at_terminals[instance], f"at its {rail} terminal"
        else:
            top_share, where = top["share"], "the top's worst drop, no row for the instance"
        total = own["share"] + top_share
        print(f"REPORT ir_drop_{rail} {instance}: {level} {own['share']:.3f}% + top {top_share:.3f}% ({where}) = {total:.3f}%")
        worst = total if worst is None else max(worst, total)
    ok = not unmeasured and worst is not None and worst <= limit
    measured = "unmeasured" if unmeasured or worst is None else f"{worst:.3f}%"
    failed |= not ok
    print(f"TARGET ir_drop_{rail} {measured} {limit:.3f}% {'PASS' if ok else 'FAIL'}")

print("TARGETS FAIL" if failed else "TARGETS PASS")
sys.exit(1 if failed else 0)
PYTHON
