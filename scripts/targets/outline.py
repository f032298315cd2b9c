#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline.py : die outline that the utilization targets and the 2:1 ratio give
# ---------------------------------------------------------------------------
# scripts/targets/outline.py [TARGETS_DIR]
#
# Reads the 'REPORT areas' line that scripts/targets/run.sh wrote for each
# level (TARGETS_DIR/LEVEL/lines.txt, default build/targets) and solves the
# strip plan for the die whose partitions meet their utilization targets:
#
#   slice core  = (cells + taps + macros) / 0.52      four strips
#   fabric core = (cells + taps) / 0.50               one strip
#   top strip   = top cells / 0.70                    rows across the die
#   height      = 4 slices + 3 channels + top strip + fabric, width = 2 x height
#
# Each partition strip spans the die less a side channel at each end and has a
# 0.54 um core margin on every side; the top's first row stands one row
# (0.27 um) above slice 0. The exact solution comes first; the snapped one
# rounds each partition's height up to whole rows (0.27 um) and each strip's
# origin up to the 2.16 um step of the strip plan. It is a derivation, not a
# check.
import math
import re
import sys

SLICE_UTIL = 0.52
FABRIC_UTIL = 0.50
TOP_STRIP_UTIL = 0.70
SIDE_CHANNEL = 3.456
CHANNEL = 2.16
MARGIN = 0.54
FIRST_ROW = 0.27
ROW = 0.27
ORIGIN_STEP = 2.16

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
    core, cells, taps, macros = (float(value) for value in match.groups())
    return cells, taps, macros, source


slice_cells, slice_taps, slice_macros, slice_db = areas("ioc_slice")
fabric_cells, fabric_taps, _, fabric_db = areas("ioc_fabric")
top_cells, _, _, top_db = areas("illite_ioc")

slice_core = (slice_cells + slice_taps + slice_macros) / SLICE_UTIL
fabric_core = (fabric_cells + fabric_taps) / FABRIC_UTIL
top_rows = top_cells / TOP_STRIP_UTIL


def height_for(width):
    core_width = width - 2 * SIDE_CHANNEL - 2 * MARGIN
    slice_height = slice_core / core_width + 2 * MARGIN
    fabric_height = fabric_core / core_width + 2 * MARGIN
    top_height = top_rows / width + FIRST_ROW
    return 4 * slice_height + 3 * CHANNEL + top_height + fabric_height, slice_height, fabric_height, top_height


# Fixed point of height = width / 2
width = 400.0
for _ in range(200):
    height, slice_height, fabric_height, top_height = height_for(width)
    width = 2 * height

exact = (width, height, slice_height, fabric_height, top_height)


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def snapped_height(width):
    _, slice_height, fabric_height, top_height = height_for(width)
    slice_height = snap_up(slice_height, ROW)
    fabric_height = snap_up(fabric_height, ROW)
    slice_step = snap_up(slice_height + CHANNEL, ORIGIN_STEP)
    fabric_origin = snap_up(3 * slice_step + slice_height + top_height, ORIGIN_STEP)
    return fabric_origin + fabric_height, slice_height, fabric_height


snap_width = width
for _ in range(200):
    snap_height, snap_slice, snap_fabric = snapped_height(snap_width)
    new_width = 2 * snap_height
    if abs(new_width - snap_width) < 1e-9:
        break
    snap_width = new_width

width, height, slice_height, fabric_height, top_height = exact
print(f"inputs: slice {slice_db}, fabric {fabric_db}, top {top_db}")
print(f"areas: slice core {slice_core:.1f} um2, fabric core {fabric_core:.1f} um2, top rows {top_rows:.1f} um2")
print(f"strips: slice {slice_height:.2f} um, fabric {fabric_height:.2f} um, top strip {top_height:.2f} um")
print(f"OUTLINE exact {width:.1f} x {height:.1f} um, {width * height:.0f} um2")
print(f"OUTLINE snapped {snap_width:.2f} x {snap_height:.2f} um, {snap_width * snap_height:.0f} um2 "
      f"(slice {snap_slice:.2f} um, fabric {snap_fabric:.2f} um)")
