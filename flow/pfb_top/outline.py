#!/usr/bin/env python3
import argparse
import json
import math
import re

# PLACEMENT GRIDS
# Sites are 0.054 um wide and M5 tracks 0.048 apart, so x snaps to 0.432 um.
# Rows are 0.27 um high and M4 tracks 0.048 apart, so y snaps to 2.16 um.
GRID_X = 0.432
GRID_Y = 2.16

# CHANNELS AND MARGINS
MARGIN = 2.16          # die edge to core, room for the pins
LANE_GAP = 4.32        # between lanes, the specification allows 12
SPINE_CHANNEL = 8.64   # spine to lane column, at most 12 after snapping
EAST_STRIP = 6.48      # correction registers and output buffers
MACRO_HALO = 1.08      # rows cut around every macro
LANES = 8

# SIZING
# The top's cells take half of the free core area at synthesis size, which
# leaves room for the scan flops, timing repair, hold buffers and the tree.
UTILIZATION = 0.50
MIN_LOGIC_BESIDE_SRAM = 10.8

# The DFT sits at the spine's mid-height beside the SRAM column. It is kept
# within two lane pitches at the placement density, so that its own stages
# stay short, and that sets the spine's width.
DFT_UNIT = "u_dft"
DFT_LANE_PITCHES = 2
DFT_DENSITY = 0.60
MIN_NOTCH_FACE = 30.24     # 64 ADC pins at eight M5 tracks each
ARM_LOGIC_BELOW_SRAM = 4.32
ARM_UNITS = ("u_ingest",)  # units sized into the arm beside the inner corner


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not block:
        raise SystemExit(f"macro {macro} not found in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def halo_area(width, height):
    return (width + 2 * MACRO_HALO) * (height + 2 * MACRO_HALO)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--skew-lef", required=True)
    parser.add_argument("--profile-lef", required=True)
    parser.add_argument("--areas", required=True, help="unit areas from unit_areas.tcl")
    parser.add_argument("--mk", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lane_w, lane_h = lef_size(args.lane_lef, "pfb_lane")
    skew_w, skew_h = lef_size(args.skew_lef, "fakeregfile_128x64")
    profile_w, profile_h = lef_size(args.profile_lef, "fakeram7_256x32")
    areas = json.load(open(args.areas))
    cell_area = sum(unit["area_um2"] for unit in areas.values())
    arm_area = sum(areas[name]["area_um2"] for name in ARM_UNITS if name in areas)
    if cell_area <= 0:
        raise SystemExit("no standard-cell area in the synthesized netlist")

    # LANE COLUMN
    lane_pitch = snap_up(lane_h + LANE_GAP, GRID_Y)
    column_h = LANES * lane_pitch - (lane_pitch - lane_h)

    # NORTH ARM
    # The profile SRAM stands under the north edge, so it sets the arm's height.
    # The notch's north face is one lane gap above lane 0.
    arm_h = snap_up(profile_h + 2 * MACRO_HALO + ARM_LOGIC_BELOW_SRAM, GRID_Y) + 2 * MARGIN
    notch_y = snap_up(MARGIN + column_h + LANE_GAP, GRID_Y) - MARGIN
    die_h = notch_y + arm_h
    notch_x = snap_up(max(MIN_NOTCH_FACE, arm_area / UTILIZATION / (arm_h - 2 * MARGIN)), GRID_X)

    # SPINE
    # Widen the spine until the free core area holds the cells at UTILIZATION.
    blocked = LANES * halo_area(lane_w, lane_h) + LANES * halo_area(skew_w, skew_h) \
        + halo_area(profile_w, profile_h)
    needed = cell_area / UTILIZATION + blocked
    fixed_w = SPINE_CHANNEL + lane_w + EAST_STRIP + 2 * MARGIN
    core_h = die_h - 2 * MARGIN

    def core_area(spine_w):
        return (notch_x + spine_w + fixed_w - 2 * MARGIN) * core_h - notch_x * notch_y

    dft_area = areas.get(DFT_UNIT, {"area_um2": 0.0})["area_um2"]
    dft_w = dft_area / DFT_DENSITY / (DFT_LANE_PITCHES * lane_pitch)
    spine_min = skew_w + 2 * MACRO_HALO + max(MIN_LOGIC_BESIDE_SRAM, dft_w)
    spine_w = max(spine_min, (needed - core_area(0.0)) / core_h)
    spine_w = snap_up(spine_w, GRID_X)
    die_w = snap_up(notch_x + spine_w + fixed_w, GRID_X)

    # POLYGONS
    # Counter-clockwise from the notch's south-east corner.
    die = [(notch_x, 0.0), (die_w, 0.0), (die_w, die_h), (0.0, die_h),
           (0.0, notch_y), (notch_x, notch_y)]
    core = [(notch_x + MARGIN, MARGIN), (die_w - MARGIN, MARGIN),
            (die_w - MARGIN, die_h - MARGIN), (MARGIN, die_h - MARGIN),
            (MARGIN, notch_y + MARGIN), (notch_x + MARGIN, notch_y + MARGIN)]
    flat = lambda points: " ".join(f"{x:.3f} {y:.3f}" for x, y in points)
    core_um2 = core_area(spine_w)
    free_um2 = core_um2 - blocked

    with open(args.mk, "w") as mk:
        mk.write(f"# Written by flow/pfb_top/outline.py\n")
        mk.write(f"export DIE_AREA = {flat(die)}\n")
        mk.write(f"export CORE_AREA = {flat(core)}\n")
        mk.write(f"export PFB_NOTCH_X = {notch_x:.3f}\n")
        mk.write(f"export PFB_NOTCH_Y = {notch_y:.3f}\n")
        mk.write(f"export PFB_SPINE_WIDTH = {spine_w:.3f}\n")
        mk.write(f"export PFB_LANE_GAP = {LANE_GAP:.3f}\n")
        mk.write(f"export PFB_SPINE_CHANNEL = {SPINE_CHANNEL:.3f}\n")
        mk.write(f"export PFB_EAST_STRIP = {EAST_STRIP:.3f}\n")
        mk.write(f"export PFB_GRID_X = {GRID_X:.3f}\n")
        mk.write(f"export PFB_GRID_Y = {GRID_Y:.3f}\n")

    rows = [
        ("lane outline", f"{lane_w:.3f} x {lane_h:.3f} um"),
        ("lane pitch", f"{lane_pitch:.3f} um"),
        ("die bounding box", f"{die_w:.3f} x {die_h:.3f} um"),
        ("notch", f"{notch_x:.3f} x {notch_y:.3f} um"),
        ("north arm height", f"{arm_h:.3f} um"),
        ("spine width", f"{spine_w:.3f} um"),
        ("DFT width at two lane pitches", f"{dft_w:.3f} um"),
        ("core area", f"{core_um2:.0f} um2"),
        ("free area", f"{free_um2:.0f} um2"),
        ("top cell area", f"{cell_area:.0f} um2"),
        ("top utilization of free area", f"{100 * cell_area / free_um2:.1f} %"),
    ]
    with open(args.report, "w") as report:
        for name, value in rows:
            report.write(f"{name:30s} {value}\n")
    for name, value in rows:
        print(f"{name:30s} {value}")


if __name__ == "__main__":
    main()
