#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SHOWN = 10
PLACEMENTS = ("PLACED", "FIXED", "COVER")
# Options of a component that carry no base-layer information, with the number of tokens each takes.
SKIPPED_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
METAL_NAME = re.compile(r"^(M|V)\d+\b")
NOT_BASE_WORDS = re.compile(r"\b(pin|label|net|text|boundary|die area)\b", re.IGNORECASE)


class CheckError(Exception):
    pass


# DEF COMPONENTS
def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.MULTILINE | re.DOTALL)
    if not design or not units or not section:
        raise CheckError(f"{path}: no DESIGN, UNITS or COMPONENTS section")

    components = {}
    first_line = text.count("\n", 0, section.start(2)) + 1
    statement = []
    for number, line in enumerate(section.group(2).split("\n"), first_line):
        for token in line.split():
            if token != ";":
                statement.append(token)
                continue
            name, entry = parse_component(statement, path, number)
            if name in components:
                raise CheckError(f"{path}:{number}: instance {name} given twice")
            components[name] = entry
            statement = []
    if statement:
        raise CheckError(f"{path}: COMPONENTS ends inside a statement: {' '.join(statement[:6])}")
    if len(components) != int(section.group(1)) or not components:
        raise CheckError(f"{path}: COMPONENTS {section.group(1)} announced, {len(components)} read")
    return design.group(1), int(units.group(1)), components


def parse_component(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"{path}:{number}: unparsed component: {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    location = None
    orientation = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise CheckError(f"{path}:{number}: unparsed component: {' '.join(tokens)}")
        option = tokens[index + 1]
        index += 2
        if option in PLACEMENTS:
            fields = tokens[index:index + 5]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")" or not all(
                    re.fullmatch(r"-?\d+", value) for value in fields[1:3]):
                raise CheckError(f"{path}:{number}: unparsed placement: {' '.join(tokens)}")
            location = (int(fields[1]), int(fields[2]))
            orientation = fields[4]
            index += 5
        elif option == "UNPLACED":
            location = None
        elif option in SKIPPED_OPTIONS:
            index += SKIPPED_OPTIONS[option]
        else:
            raise CheckError(f"{path}:{number}: component option + {option} is not understood")
    if index != len(tokens):
        raise CheckError(f"{path}:{number}: unparsed component: {' '.join(tokens)}")
    return name, (master, location, orientation)


def describe(entry):
    master, location, orientation = entry
    if location is None:
        return f"{master} unplaced"
    return f"{master} ({location[0]} {location[1]}) {orientation}"


def compare_instances(before_def, after_def):
    before_design, before_units, before = read_components(before_def)
    after_design, after_units, after = read_components(after_def)
    if before_design != after_design:
        raise CheckError(f"the DEF files hold different designs: {before_design} and {after_design}")
    if before_units != after_units:
        raise CheckError(f"the DEF files use different units: {before_units} and {after_units}")

    differences = []
    for name in sorted(before.keys() | after.keys()):
        old = before.get(name)
        new = after.get(name)
        if old == new:
            continue
        old_text = describe(old) if old else "missing"
        new_text = describe(new) if new else "missing"
        differences.append(f"{name}: {old_text} -> {new_text}")
    print(f"INSTANCES {len(before.keys() | after.keys())} compared ({len(before)} before, {len(after)} after), "
          f"{len(differences)} differing")
    for line in differences[:SHOWN]:
        print(f"  {line}")
    if len(differences) > SHOWN:
        print(f"  ... and {len(differences) - SHOWN} more")
    return not differences


# BASE LAYERS
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer map {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
            names[(int(source.group(1)), int(source.group(2)))] = label.strip()
    return names


def base_layers(names, layouts):
    first_metal = [key for key, name in names.items() if name == "M1 drawing"]
    if not first_metal:
        raise CheckError("the layer map names no M1 drawing layer")
    first_metal = first_metal[0][0]

    base = {key: name for key, name in names.items()
            if key[0] < first_metal or (name and not METAL_NAME.match(name) and not NOT_BASE_WORDS.search(name))}
    # A datatype that the map lacks still counts where its layer number is a base layer's.
    base_numbers = {key[0] for key in base}
    for layout in layouts:
        for info in layout.layer_infos():
            key = (info.layer, info.datatype)
            if key not in base and (key[0] < first_metal or key[0] in base_numbers):
                base[key] = "(not in the layer map)"
    if not base:
        raise CheckError("no base layers found in the layer map")
    return first_metal, dict(sorted(base.items()))


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
    return layout


def layer_region(layout, key, store):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def has_texts(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return False
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return not shapes.at_end()


def compare_layers(layer_map, before_gds, after_gds, threads):
    before = read_gds(before_gds)
    after = read_gds(after_gds)
    if before.top_cell().name != after.top_cell().name:
        raise CheckError(f"the GDS files have different top cells: {before.top_cell().name} and "
                         f"{after.top_cell().name}")
    first_metal, layers = base_layers(read_layer_map(layer_map), (before, after))
    print(f"LAYERS {len(layers)} base layers: every number below {first_metal} (M1 drawing) and the markers above it")

    # Deep regions keep the cell hierarchy, so a kit cell is compared once and not at each of its placements.
    store = db.DeepShapeStore()
    store.threads = threads
    differing = []
    present = 0
    print(f"  {'layer':8} {'name':24} result")
    for key, name in layers.items():
        old = layer_region(before, key, store)
        new = layer_region(after, key, store)
        if old.is_empty() and new.is_empty():
            result = "absent in both"
            if has_texts(before, key) or has_texts(after, key):
                result = "labels only, not compared"
        elif old.is_empty() or new.is_empty():
            result = "missing in the " + ("before" if old.is_empty() else "after") + " file"
            differing.append(key)
        else:
            present += 1
            difference = old ^ new
            if difference.is_empty():
                result = "equal"
            else:
                box = difference.bbox().to_dtype(before.dbu)
                result = f"XOR {difference.count()} polygons within {box}"
                differing.append(key)
        print(f"  {key[0]:>3}/{key[1]:<4} {name:24} {result}")

    if not present and not differing:
        raise CheckError("neither GDS file has a shape on any base layer")
    print(f"GDS LAYERS {len(layers)} compared, {present} with shapes in both files, {len(differing)} differing")
    return not differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--before", nargs=2, required=True, metavar=("DEF", "GDS"))
    parser.add_argument("--after", nargs=2, required=True, metavar=("DEF", "GDS"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()
    print(f"BASE LAYERS {arguments.label}")
    print(f"before: {' '.join(arguments.before)}")
    print(f"after: {' '.join(arguments.after)}")

    failed = []
    try:
        if not compare_instances(arguments.before[0], arguments.after[0]):
            failed.append("instances")
        print(f"INSTANCES {'FAIL' if failed else 'PASS'} in {time.time() - start:.1f} s")
        middle = time.time()
        if not compare_layers(arguments.layer_map, arguments.before[1], arguments.after[1], arguments.threads):
            failed.append("GDS layers")
        print(f"GDS LAYERS {'FAIL' if 'GDS layers' in failed else 'PASS'} in {time.time() - middle:.1f} s")
    except (CheckError, ValueError) as error:
        print(f"ERROR {error}")
        print(f"BASE LAYERS FAIL {arguments.label}: the check could not run ({time.time() - start:.1f} s)")
        return 1

    if failed:
        print(f"BASE LAYERS FAIL {arguments.label}: {' and '.join(failed)} differ ({time.time() - start:.1f} s)")
        return 1
    print(f"BASE LAYERS PASS {arguments.label}: instances and base layers equal ({time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
