#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

FLAVORS = ("L", "R", "SL")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+)_ASAP7_75t_(L|R|SL) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$")
BOUNDARY = (100, 0)
METAL_SHAPES = {(19, 0): (0, 0, 2000, 72), (20, 0): (0, 200, 2000, 272)}  # nm from the die centre


class FaultError(Exception):
    pass


def logic_cells(lines):
    for number, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match and not match.group(3).startswith(PHYSICAL):
            yield number, match


def find_instance(layout, name):
    for instance in layout.top_cell().each_inst():
        if instance.property(1) == name:
            return instance
    raise FaultError(f"no instance named {name} in the GDS top cell")


def boundary(layout, cell):
    return cell.bbox_per_layer(layout.layer(*BOUNDARY))


def flavor_cell(layout, kit_files, name):
    if layout.has_cell(name):
        return layout.cell(name)
    for path in kit_files:
        kit = db.Layout()
        kit.read(path)
        if kit.has_cell(name):
            cell = layout.create_cell(name)
            cell.copy_tree(kit.cell(name))
            return cell
    return None


def write_copy(out, lines, layout, def_name, gds_name):
    out.mkdir(parents=True, exist_ok=True)
    (out / def_name).write_text("".join(lines))
    layout.write(str(out / gds_name))


# FAULTS
def move_cell(lines, layout, sites):
    number, match = next(logic_cells(lines))
    name = match.group(2)
    row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", "".join(lines[:2000]), re.MULTILINE)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "".join(lines[:50]), re.MULTILINE)
    if not row or not units:
        raise FaultError("no ROW step or UNITS in the DEF header")
    step = sites * int(row.group(1))
    lines[number] = f"{match.group(1)}{int(match.group(5)) + step} {match.group(6)}{match.group(7)}\n"

    shift = step / int(units.group(1)) / layout.dbu
    if shift != round(shift):
        raise FaultError(f"a move of {step} DEF units is no whole number of GDS units")
    find_instance(layout, name).transform(db.Trans(db.Vector(round(shift), 0)))
    return f"{name} ({match.group(3)}) moved {sites} sites east"


def swap_master(lines, layout, kit_files):
    for number, match in logic_cells(lines):
        old_name = f"{match.group(3)}_ASAP7_75t_{match.group(4)}"
        old_cell = layout.cell(old_name)
        for flavor in FLAVORS:
            new_name = f"{match.group(3)}_ASAP7_75t_{flavor}"
            if flavor == match.group(4) or old_cell is None:
                continue
            new_cell = flavor_cell(layout, kit_files, new_name)
            if new_cell is None or boundary(layout, new_cell) != boundary(layout, old_cell):
                continue
            lines[number] = lines[number].replace(f" {old_name} ", f" {new_name} ", 1)
            find_instance(layout, match.group(2)).cell_index = new_cell.cell_index()
            return f"{match.group(2)} swapped from {old_name} to {new_name}"
    raise FaultError("no placed cell has another threshold flavour of the same size")


def add_metal(layout):
    centre = layout.top_cell().bbox().center()
    scale = 0.001 / layout.dbu
    for (layer, datatype), (left, bottom, right, top) in METAL_SHAPES.items():
        box = db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale))
        layout.top_cell().shapes(layout.layer(layer, datatype)).insert(box.moved(centre - db.Point()))
    return "one M1 and one M2 rectangle added at the die centre"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-gds", nargs="*", default=[])
    parser.add_argument("--sites", type=int, default=2)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    def_name = Path(arguments.def_file).name
    gds_name = Path(arguments.gds).name
    original = open(arguments.def_file).readlines()

    faults = {
        "moved": lambda lines, layout: move_cell(lines, layout, arguments.sites),
        "swapped": lambda lines, layout: swap_master(lines, layout, arguments.kit_gds),
        "metal": lambda lines, layout: add_metal(layout),
    }
    try:
        for fault, make in faults.items():
            lines = list(original)
            layout = db.Layout()
            layout.read(arguments.gds)
            change = make(lines, layout)
            if fault == "metal" and lines != original:
                raise FaultError("the metal copy changed the DEF")
            write_copy(out / fault, lines, layout, def_name, gds_name)
            print(f"{fault}: {change}")
    except (FaultError, StopIteration) as error:
        print(f"FAULTS FAIL: {error or 'no placed logic cell in the DEF'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
