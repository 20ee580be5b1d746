#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import sys

BUFFERS = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f"]
HOLD_BUFFERS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]
THRESHOLDS = ["L", "R", "SL"]
CELL_SUFFIX = "_ASAP7_75t_"

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
POWER_SCALE = {"fw": 1e-9, "pw": 1e-6, "nw": 1e-3, "uw": 1.0, "mw": 1e3, "w": 1e6}

SLEW_VARIABLES = {"input_net_transition", "input_transition_time"}
LOAD_VARIABLES = {"total_output_net_capacitance"}


class CheckError(Exception):
    pass


def candidate_names():
    return [base + CELL_SUFFIX + vt for base in BUFFERS + HOLD_BUFFERS for vt in THRESHOLDS]


# LIBERTY READER
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


PUNCTUATION = set("(){}:;,")
TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot parse near {text[position:position + 20]!r}")
        word = match.group()
        if not word.isspace():
            if word.startswith('"'):
                yield ("string", word[1:-1], line)
            elif word in PUNCTUATION:
                yield (word, word, line)
            else:
                yield ("word", word, line)
        line += word.count("\n")
        position = match.end()


class Parser:
    def __init__(self, text, path):
        self.tokens = list(tokenize(text, path))
        self.path = path
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "", self.tokens[-1][2] if self.tokens else 1)

    def take(self, *kinds):
        token = self.peek()
        if token[0] not in kinds:
            raise CheckError(f"{self.path}:{token[2]}: expected {' or '.join(kinds)}, found {token[1]!r}")
        self.index += 1
        return token

    def skip_semicolon(self):
        if self.peek()[0] == ";":
            self.index += 1

    def statement(self, parent):
        name = self.take("word")[1]
        if self.peek()[0] == ":":
            self.index += 1
            value = self.take("word", "string")[1]
            self.skip_semicolon()
            parent.simple[name] = value
            return
        self.take("(")
        args = []
        while self.peek()[0] != ")":
            args.append(self.take("word", "string")[1])
            if self.peek()[0] == ",":
                self.index += 1
        self.take(")")
        if self.peek()[0] == "{":
            self.index += 1
            group = Group(name, args)
            while self.peek()[0] != "}":
                self.statement(group)
            self.take("}")
            parent.groups.append(group)
        else:
            self.skip_semicolon()
            parent.complex[name] = args

    def library(self):
        root = Group("file", [])
        while self.peek()[0] != "end":
            self.statement(root)
        libraries = root.children("library")
        if len(libraries) != 1:
            raise CheckError(f"{self.path}: expected one library group, found {len(libraries)}")
        return libraries[0]


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, EOFError) as error:
        raise CheckError(f"cannot read {path}: {error}")


# UNITS
def unit_scale(text, table, what, path):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in table:
        raise CheckError(f"{path}: cannot read {what} {text!r}")
    return float(match.group(1)) * table[match.group(2).lower()]


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise CheckError(f"{what}: not a number: {text!r}")


def numbers(text, what):
    return [number(item, what) for item in text.replace("\\", " ").split(",") if item.strip()]


# TABLES
class Table:
    def __init__(self, group, templates, units, where):
        if not group.args or group.args[0] not in templates:
            raise CheckError(f"{where}: unknown table template {group.args}")
        template = templates[group.args[0]]
        variables = [template.simple.get("variable_1"), template.simple.get("variable_2")]
        indices = []
        for position in ("index_1", "index_2"):
            source = group.complex.get(position) or template.complex.get(position)
            if not source:
                raise CheckError(f"{where}: table has no {position}")
            indices.append(numbers(source[0], f"{where} {position}"))
        if variables[0] in SLEW_VARIABLES and variables[1] in LOAD_VARIABLES:
            self.transposed = False
        elif variables[0] in LOAD_VARIABLES and variables[1] in SLEW_VARIABLES:
            self.transposed = True
            indices.reverse()
        else:
            raise CheckError(f"{where}: table variables {variables} are not slew and load")
        for index in indices:
            if len(index) < 2 or any(low >= high for low, high in zip(index, index[1:])):
                raise CheckError(f"{where}: index {index} is not rising with two or more points")
        self.slews = [value * units["time"] for value in indices[0]]
        self.loads = [value * units["cap"] for value in indices[1]]

        rows = [numbers(row, f"{where} values") for row in group.complex.get("values", [])]
        if self.transposed:
            rows = [list(column) for column in zip(*rows)]
        if len(rows) != len(self.slews) or any(len(row) != len(self.loads) for row in rows):
            raise CheckError(f"{where}: values do not match the {len(self.slews)}x{len(self.loads)} indices")
        self.values = [[value * units["time"] for value in row] for row in rows]

    def inside(self, slew, load):
        return self.slews[0] <= slew <= self.slews[-1] and self.loads[0] <= load <= self.loads[-1]

    # Points outside the indices use the edge intervals, as static timing does.
    def __call__(self, slew, load):
        row, row_weight = interval(self.slews, slew)
        column, column_weight = interval(self.loads, load)
        low = lerp(self.values[row][column], self.values[row][column + 1], column_weight)
        high = lerp(self.values[row + 1][column], self.values[row + 1][column + 1], column_weight)
        return lerp(low, high, row_weight)


def interval(index, value):
    position = 0
    while position < len(index) - 2 and value > index[position + 1]:
        position += 1
    return position, (value - index[position]) / (index[position + 1] - index[position])


def lerp(low, high, weight):
    return low + (high - low) * weight


# CELLS
class Cell:
    def __init__(self, group, library):
        name = group.args[0]
        where = f"{library.path} cell {name}"
        self.name = name
        self.path = library.path
        if "area" not in group.simple:
            raise CheckError(f"{where}: no area")
        self.area = number(group.simple["area"], f"{where} area")
        self.leakage = self.read_leakage(group, library.units, where)

        inputs = [pin for pin in group.children("pin") if pin.simple.get("direction") == "input"]
        outputs = [pin for pin in group.children("pin") if pin.simple.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise CheckError(f"{where}: expected one input and one output pin")
        if "capacitance" not in inputs[0].simple:
            raise CheckError(f"{where}: input pin has no capacitance")
        self.input_cap = number(inputs[0].simple["capacitance"], f"{where} capacitance") * library.units["cap"]

        arcs = [arc for arc in outputs[0].children("timing")
                if arc.simple.get("related_pin") == inputs[0].args[0]]
        if len(arcs) != 1:
            raise CheckError(f"{where}: expected one timing arc from {inputs[0].args[0]}")
        if arcs[0].simple.get("timing_sense") != "positive_unate":
            raise CheckError(f"{where}: arc is not positive unate")
        self.tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = arcs[0].children(kind)
            if len(found) != 1:
                raise CheckError(f"{where}: no {kind} table")
            self.tables[kind] = Table(found[0], library.templates, library.units, f"{where} {kind}")

    # The kit's INVBUF files carry no cell_leakage_power, only a default of 0, so the
    # leakage_power groups without a when condition are summed instead.
    @staticmethod
    def read_leakage(group, units, where):
        if "cell_leakage_power" in group.simple:
            value = number(group.simple["cell_leakage_power"], f"{where} cell_leakage_power")
        else:
            plain = [item for item in group.children("leakage_power") if "when" not in item.simple]
            if not plain:
                raise CheckError(f"{where}: no cell_leakage_power and no unconditional leakage_power")
            value = sum(number(item.simple.get("value"), f"{where} leakage_power") for item in plain)
        if value <= 0:
            raise CheckError(f"{where}: leakage is {value}")
        return value * units["power"]

    # One stage of a chain of identical cells, so the input slew is the cell's own output slew.
    def stage(self, wire):
        load = self.input_cap + wire
        delays = []
        extrapolated = False
        for delay_kind, slew_kind in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
            transition = self.tables[slew_kind]
            slew = transition.slews[0]
            for _ in range(200):
                following = transition(slew, load)
                if abs(following - slew) < 1e-9:
                    break
                slew = following
            else:
                raise CheckError(f"{self.path} cell {self.name}: {slew_kind} does not settle")
            delay_table = self.tables[delay_kind]
            delays.append(delay_table(slew, load))
            extrapolated |= not (transition.inside(slew, load) and delay_table.inside(slew, load))
        delay = sum(delays) / 2
        if delay <= 0:
            raise CheckError(f"{self.path} cell {self.name}: delay is {delay:.3f} ps")
        return delay, load, extrapolated


class Library:
    def __init__(self, path, text):
        self.path = path
        group = Parser(text, path).library()
        for attribute in ("time_unit", "leakage_power_unit"):
            if attribute not in group.simple:
                raise CheckError(f"{path}: no {attribute} in the library header")
        if "capacitive_load_unit" not in group.complex:
            raise CheckError(f"{path}: no capacitive_load_unit in the library header")
        load_unit = group.complex["capacitive_load_unit"]
        if len(load_unit) != 2:
            raise CheckError(f"{path}: cannot read capacitive_load_unit {load_unit}")
        self.units = {
            "time": unit_scale(group.simple["time_unit"], TIME_SCALE, "time_unit", path),
            "cap": unit_scale(" ".join(load_unit), CAP_SCALE, "capacitive_load_unit", path),
            "power": unit_scale(group.simple["leakage_power_unit"], POWER_SCALE, "leakage_power_unit", path),
        }
        self.voltage = group.simple.get("nom_voltage")
        self.temperature = group.simple.get("nom_temperature")
        self.templates = {template.args[0]: template for template in group.children("lu_table_template")}
        self.cells = {cell.args[0]: cell for cell in group.children("cell") if cell.args}


# FILE SELECTION
def corner_of(path, corners):
    tokens = re.split(r"[_.]", os.path.basename(path))
    found = [corner for corner in corners if corner in tokens]
    return found[0] if len(found) == 1 else None


def load_corners(paths, corners):
    names = candidate_names()
    pattern = re.compile(r"cell\s*\(\s*\"?(" + "|".join(map(re.escape, names)) + r")\"?\s*\)")
    libraries = {corner: [] for corner in corners}
    for path in paths:
        if os.path.isdir(path):
            files = sorted(os.path.join(path, name) for name in os.listdir(path)
                           if re.search(r"\.lib(\.gz)?$", name))
            explicit = False
        elif os.path.exists(path):
            files = [path]
            explicit = True
        else:
            raise CheckError(f"no such file or folder: {path}")
        for file in files:
            corner = corner_of(file, corners)
            if corner is None:
                if explicit:
                    raise CheckError(f"{file}: the name matches none of the corners {' '.join(corners)}")
                continue
            text = read_text(file)
            if not pattern.search(text):
                if explicit:
                    raise CheckError(f"{file}: holds none of the candidate cells")
                continue
            libraries[corner].append(Library(file, text))

    cells = {}
    for corner in corners:
        for name in names:
            holders = [library for library in libraries[corner] if name in library.cells]
            if not holders:
                raise CheckError(f"corner {corner}: cell {name} is in none of the files")
            if len(holders) > 1:
                raise CheckError(f"corner {corner}: cell {name} is in {holders[0].path} and {holders[1].path}")
            cells[corner, name] = Cell(holders[0].cells[name], holders[0])
        conditions = {(library.voltage, library.temperature) for library in libraries[corner]}
        if len(conditions) != 1:
            raise CheckError(f"corner {corner}: files disagree on voltage and temperature {sorted(conditions)}")
    return libraries, cells


# REPORT
def significant(value, digits=4):
    if value == 0 or not math.isfinite(value):
        raise CheckError(f"cannot report the value {value}")
    decimals = max(0, digits - 1 - math.floor(math.log10(abs(value))))
    return f"{value:.{decimals}f}"


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(corner, library, cells, hold, wire):
    header = ["Cell", "Load (fF)", "Extrapolated", "Delay (ps)", "Area (um2)", "Leakage (uW)", "ps/um2", "ps/uW",
              f"{hold:g} ps cells", f"{hold:g} ps area (um2)", f"{hold:g} ps leakage (uW)"]
    rows = []
    best = {}
    for name in candidate_names():
        cell = cells[corner, name]
        delay, load, extrapolated = cell.stage(wire)
        count = math.ceil(hold / delay)
        rows.append([name, f"{load:.3f}", "yes" if extrapolated else "no", f"{delay:.2f}",
                     f"{cell.area:.5f}", significant(cell.leakage),
                     significant(delay / cell.area), significant(delay / cell.leakage),
                     str(count), f"{count * cell.area:.5f}", significant(count * cell.leakage)])
        for measure, value in (("cell", delay), ("um2", delay / cell.area), ("uW", delay / cell.leakage)):
            if measure not in best or value > best[measure][1]:
                best[measure] = (name, value)

    title = f"{corner} corner"
    if library.voltage is not None and library.temperature is not None:
        title += f" ({library.voltage} V, {library.temperature} C)"
    lines = [title, "-" * len(title), ""]
    lines += rst_table(header, rows)
    lines += ["", f"- Most delay per cell: {best['cell'][0]} ({best['cell'][1]:.2f} ps)",
              f"- Most delay per um2: {best['um2'][0]} ({significant(best['um2'][1])} ps/um2)",
              f"- Most delay per uW: {best['uW'][0]} ({significant(best['uW'][1])} ps/uW)"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare hold buffer cells from NLDM Liberty files.")
    parser.add_argument("--corner", action="append", required=True, dest="corners",
                        help="corner name as it appears in the file names (FF, SS), once per corner")
    parser.add_argument("--hold", type=float, default=30.0, help="hold delay to pad (ps)")
    parser.add_argument("--wire", type=float, default=0.5, help="wire load per stage (fF)")
    parser.add_argument("paths", nargs="+", help="Liberty files (.lib or .lib.gz) or the folder that holds them")
    options = parser.parse_args()
    if options.hold <= 0 or options.wire < 0:
        parser.error("--hold must be positive and --wire must not be negative")
    try:
        libraries, cells = load_corners(options.paths, options.corners)
        output = []
        for corner in options.corners:
            output += report(corner, libraries[corner][0], cells, options.hold, options.wire)
            output.append("")
    except CheckError as error:
        print(f"hold_cells: error: {error}", file=sys.stderr)
        return 1
    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
