#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline.py : die outline of the slice column plan
# ---------------------------------------------------------------------------
# scripts/targets/outline.py [TARGETS_DIR]
#
# Reads the 'REPORT areas' lines that scripts/targets/run.sh wrote for the
# slice and the fabric (TARGETS_DIR/LEVEL/lines.txt, default build/targets).
# It is a derivation, not a check.
import math
import re
import sys

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
SLICE_UTIL = 0.52
FABRIC_CEILING = 0.50
MARGIN = 0.54
COLUMN_CHANNEL = 3.456
END_STEP = 0.864
NORTH_ROW = 2.70
TOP_STRIP_MIN = 24.0
ROW = 0.27
GRID_X = 1.728
GRID_Y = 2.16
M7_PITCH = 0.064
STACK_LIMIT = 20.0

# The fabric is as tall as the horizontal cut at its middle needs: 1,490 nets
# on M4 and M6 at 60% of the tracks that the M6 straps leave (two straps per
# 5.40 um, each closing five tracks).
CUT_NETS = 1490
CUT_USE = 0.60
M4_PITCH = 0.048
M6_PITCH = 0.064
M6_CLOSED_PER_UM = 2 * 5 / 5.40

folder = sys.argv[1] if len(sys.argv) > 1 else "build/targets"


def areas(level):
    path = f"{folder}/{level}/lines.txt"
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"outline: {error}")
    match = re.search(r"^REPORT areas core ([\d.]+), cells ([\d.]+), taps ([\d.]+), macros ([\d.]+)", text, re.M)
    if not match:
        sys.exit(f"outline: no 'REPORT areas' line in {path}")
    database = re.search(r"^CHECK database \S+ (\S+)", text, re.M)
    source = database.group(1) if database else "unknown database"
    _, cells, taps, macros = (float(value) for value in match.groups())
    return cells, taps, macros, source


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


slice_cells, slice_taps, slice_macros, slice_db = areas("ioc_slice")
fabric_cells, fabric_taps, _, fabric_db = areas("ioc_fabric")

slice_core = (slice_cells + slice_taps + slice_macros) / SLICE_UTIL
tracks_per_um = 1 / M4_PITCH + 1 / M6_PITCH - M6_CLOSED_PER_UM
fabric_core_height = CUT_NETS / CUT_USE / tracks_per_um
fabric_height = fabric_core_height + 2 * MARGIN

# ---------------------------------------------------------------------------
# Exact outline
# ---------------------------------------------------------------------------
# Width 4 w + 3 c + e, with the end channels e at their least (2 c), equals
# twice the height h + top strip + fabric + north row, and the slice core
# (w - 2 m)(h - 2 m) holds the slice at its target. With u = h - 2 m this is
# u^2 / 2 + k u = area.
ends = 2 * COLUMN_CHANNEL
stack = TOP_STRIP_MIN + fabric_height + NORTH_ROW
k = (2 * (2 * MARGIN + stack) - 3 * COLUMN_CHANNEL - ends) / 4 - 2 * MARGIN
core_height = -k + math.sqrt(k * k + 2 * slice_core)
slice_height = core_height + 2 * MARGIN
slice_width = core_height / 2 + k + 2 * MARGIN
width = 4 * slice_width + 3 * COLUMN_CHANNEL + ends
height = width / 2

# ---------------------------------------------------------------------------
# Snapped outline
# ---------------------------------------------------------------------------
# The slice is the narrowest whole number of x steps that holds its core at
# the exact height, and its height then rounds up to the y grid, which keeps
# its core in whole rows. The fabric origin rounds up to the y grid. The end
# channels widen the die until the fabric, rounded down to whole rows, holds
# the cut, and the rest of the height goes to the north row. The west channel
# is kept on the x grid because every slice origin is measured from it.
column = math.ceil(slice_width / GRID_X - 1e-6)
snap_width = column * GRID_X
snap_height = snap_up(slice_core / (snap_width - 2 * MARGIN) + 2 * MARGIN, GRID_Y)
fabric_y = snap_up(snap_height + TOP_STRIP_MIN, GRID_Y)
fabric_width = 4 * snap_width + 3 * COLUMN_CHANNEL

end_steps = 0
while True:
    snap_ends = 2 * COLUMN_CHANNEL + end_steps * END_STEP
    die_width = fabric_width + snap_ends
    die_height = die_width / 2
    snap_fabric = snap_down(die_height - NORTH_ROW - fabric_y - 2 * MARGIN, ROW) + 2 * MARGIN
    if snap_fabric >= fabric_height - 1e-6:
        break
    end_steps += 1

west_channel = snap_down(snap_ends / 2, GRID_X)
east_channel = snap_ends - west_channel

step = snap_width + COLUMN_CHANNEL
step_tracks = round(step / M7_PITCH)
divisor = next(n for n in range(1, step_tracks + 1)
               if step_tracks % n == 0 and step_tracks // n * M7_PITCH <= STACK_LIMIT)
landing_pitch = step_tracks // divisor * M7_PITCH
fabric_use = 100 * (fabric_cells + fabric_taps) / ((fabric_width - 2 * MARGIN) * (snap_fabric - 2 * MARGIN))

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
print(f"inputs: slice {slice_db}, fabric {fabric_db}")
print(f"slice: {slice_cells + slice_taps + slice_macros:.1f} um2 of cells, taps and macros, "
      f"core {slice_core:.1f} um2 at {100 * SLICE_UTIL:.0f}%")
print(f"fabric: core {fabric_core_height:.2f} um for {CUT_NETS} nets at {100 * CUT_USE:.0f}% "
      f"of {tracks_per_um:.2f} tracks per um")
print(f"OUTLINE exact {width:.2f} x {height:.2f} um, {width * height:.0f} um2: "
      f"slice {slice_width:.2f} x {slice_height:.2f} um (height {slice_height / slice_width:.2f} x width), "
      f"top strip {TOP_STRIP_MIN:.2f} um, fabric {fabric_height:.2f} um, north row {NORTH_ROW:.2f} um")
print(f"OUTLINE snapped {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2: "
      f"slice {snap_width:.3f} x {snap_height:.3f} um, "
      f"top strip {fabric_y - snap_height:.3f} um, fabric origin y {fabric_y:.3f} um, "
      f"fabric {fabric_width:.3f} x {snap_fabric:.3f} um, "
      f"north row {die_height - fabric_y - snap_fabric:.3f} um")
print(f"channels: {COLUMN_CHANNEL:.3f} um between columns, west {west_channel:.3f} um, east {east_channel:.3f} um "
      f"({snap_ends:.3f} um at the ends)")
print(f"column step {step:.3f} um, landing pitch {landing_pitch:.3f} um ({divisor} per step), "
      f"fabric cells and taps {fabric_use:.1f}% of its core")
