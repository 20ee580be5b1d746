#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The specification asks for a top of about 3.5:1, which we hold to 10% either way (3.15 to 3.85). The die is
# derived from the lane abstract, the channels and the north strip rather than set, so it moves with the lane.
ASPECT = 3.5
ASPECT_BAND_PCT = 10.0
DROP_MAX_PCT = 3.0
RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def die_size(path):
    units = None
    design = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(set(points)) < 2:
                    raise Unreadable(f"{path}: no units, or fewer than two corners in '{line.strip()}'")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                if max(xs) == min(xs) or max(ys) == min(ys):
                    raise Unreadable(f"{path}: empty die in '{line.strip()}'")
                return design, (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
    raise Unreadable(f"{path}: no DIEAREA")


# A sign-off report holds one item a rail, such as "drop/VDD" with "1.2664 % (at most 2), 8.86 mV at ...".
def rail_drops(path):
    with open(path) as report_file:
        report = json.load(report_file)
    try:
        design = report["top"]
        ir = report["checks"]["ir"]
        items = ir["items"]
        worst = ir["figures"]["ir_drop_pct"]["value"]
    except (KeyError, TypeError):
        raise Unreadable(f"{path}: no static drop check with its items and ir_drop_pct")
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not value:
            raise Unreadable(f"{path}: cannot read the drop of {match.group(1)} from '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise Unreadable(f"{path}: no drop for {', '.join(missing)}")

    # The items round to five digits. A worst rail that is not the report's own figure means the text was misread.
    if abs(max(drops.values()) - worst) > 1e-3:
        raise Unreadable(f"{path}: rails {drops} do not agree with ir_drop_pct {worst}")
    return design, drops


parser = argparse.ArgumentParser()
parser.add_argument("top_def")
parser.add_argument("lane_report")
parser.add_argument("top_report")
parser.add_argument("--aspect", type=float, default=ASPECT)
parser.add_argument("--aspect-band-pct", type=float, default=ASPECT_BAND_PCT)
parser.add_argument("--drop-max-pct", type=float, default=DROP_MAX_PCT)
args = parser.parse_args()

failures = 0


def figure(name, value, low, high):
    global failures
    print(f"FIGURE {name} {value:.3f}")
    if value < low:
        print(f"FAIL {name} is {value:.3f}, under {low:.3f}")
        failures += 1
    elif value > high:
        print(f"FAIL {name} is {value:.3f}, over {high:.3f}")
        failures += 1


try:
    design, width, height = die_size(args.top_def)
    lane, lane_drops = rail_drops(args.lane_report)
    top, top_drops = rail_drops(args.top_report)
    if lane == top or design != top:
        raise Unreadable(f"expected a lane report, a top report and the top's DEF, got {lane}, {top} and {design}")
except (OSError, ValueError, Unreadable) as error:
    print(f"FAIL: {error}")
    print("OUTLINE AND DROP FAIL")
    sys.exit(1)

# OUTLINE
print(f"{design} die {width:.3f} x {height:.3f} um")
band = args.aspect * args.aspect_band_pct / 100
figure("top_aspect_ratio", width / height, args.aspect - band, args.aspect + band)

# DROP PER RAIL
# A lane's drop counts from its supply pins, which sit at the top's drop. Adding the worst of each level bounds
# the drop at any lane cell.
for rail in RAILS:
    print(f"{rail} drop {lane} {lane_drops[rail]:.3f} %, {top} {top_drops[rail]:.3f} %")
    figure(f"ir_drop_sum_{rail}_pct", lane_drops[rail] + top_drops[rail], 0.0, args.drop_max_pct)

if failures:
    print(f"OUTLINE AND DROP FAIL: {failures} figures miss their limits")
    sys.exit(1)
print("OUTLINE AND DROP PASS")
