#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
import textwrap
from collections import Counter, defaultdict

from pending_row import pending_row

HOLD_NAME = re.compile(r"hold\d+")
SPARE_PREFIX = "SPARE_"
BIT_INDEX = re.compile(r"\[\d+\]")
SYNTH_SUFFIX = re.compile(r"\$_.*$")
SEVERAL = "(several groups)"


class CensusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def base_name(name):
    return BIT_INDEX.sub("", plain(name))


# Only the register's own bit index goes: the indices of generate blocks in its path stay.
def register_name(name):
    path, dot, leaf = SYNTH_SUFFIX.sub("", plain(name)).rpartition(".")
    return path + dot + BIT_INDEX.sub("", leaf)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CensusError(f"cannot read {path}: {error.strerror}")


# DATABASE DUMPS
class Master:
    def __init__(self, name, kind, area, flags):
        self.name = name
        self.kind = kind
        self.area = area
        self.flags = flags

    def has(self, flag):
        return flag in self.flags


class Database:
    def __init__(self, path):
        self.dump = path
        self.clock_nets = set()
        self.masters = {}
        self.instances = {}
        self.pins = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.read()

    def read(self):
        counts = Counter()
        ended = None
        with open_text(self.dump) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.rstrip("\n").split("\t")
                where = f"{self.dump}:{number}"
                if ended is not None:
                    raise CensusError(f"{where}: text after the end line")
                kind = fields[0]
                width = {"database": 4, "port": 4, "clock_net": 2, "master": 5, "instance": 3, "pin": 5,
                         "end": 6}.get(kind)
                if width is None or len(fields) != width:
                    raise CensusError(f"{where}: line not understood: {line.rstrip()[:120]}")
                if kind == "database":
                    self.path, self.block = fields[1], fields[2]
                elif kind == "port":
                    name, direction, net = fields[1:]
                    if direction == "INPUT":
                        self.drivers[net].append(("port", name, None))
                    else:
                        self.loads[net].append(("port", name, None))
                elif kind == "clock_net":
                    self.clock_nets.add(fields[1])
                elif kind == "master":
                    try:
                        area = float(fields[3])
                    except ValueError:
                        raise CensusError(f"{where}: area not a number")
                    flags = set() if fields[4] == "-" else set(fields[4].split(","))
                    self.masters[fields[1]] = Master(fields[1], fields[2], area, flags)
                elif kind == "instance":
                    name = plain(fields[1])
                    if fields[2] not in self.masters:
                        raise CensusError(f"{where}: master {fields[2]} was not listed")
                    self.instances[name] = self.masters[fields[2]]
                elif kind == "pin":
                    name, pin, direction, net = plain(fields[1]), fields[2], fields[3], fields[4]
                    if name not in self.instances:
                        raise CensusError(f"{where}: pin of an instance not listed")
                    self.pins[name].append((pin, direction, net))
                    if direction == "OUTPUT":
                        self.drivers[net].append(("pin", name, pin))
                    else:
                        self.loads[net].append(("pin", name, pin))
                else:
                    ended = fields[1:]
                if kind != "end":
                    counts[kind] += 1
        if ended is None:
            raise CensusError(f"{self.dump}: no end line, the dump is cut short")
        found = [counts["port"], counts["clock_net"], counts["master"], counts["instance"], counts["pin"]]
        if [str(number) for number in found] != ended or counts["database"] != 1:
            raise CensusError(f"{self.dump}: the end line counts {ended}, the file holds {found}")
        if len(self.instances) != counts["instance"]:
            raise CensusError(f"{self.dump}: instance names repeat once escapes are removed")
        self.holds = {name: master for name, master in self.instances.items() if HOLD_NAME.fullmatch(name)}

    def input_net(self, name):
        nets = [net for pin, direction, net in self.pins[name] if direction == "INPUT"]
        if len(nets) != 1:
            raise CensusError(f"{self.dump}: {name} has {len(nets)} input pins connected")
        return nets[0]

    def output_nets(self, name):
        return [net for pin, direction, net in self.pins[name] if direction == "OUTPUT"]


# LIBERTY LEAKAGE
# The leakage of a cell is the sum of its leakage_power groups that have no when condition, which the kit gives
# as the state-independent figure, else its cell_leakage_power.
UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}


def read_leakage(paths, cells):
    leakage = {}
    for path in paths:
        with open_text(path) as file:
            text = file.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if unit is None or unit.group(1) not in UNITS:
            raise CensusError(f"{path}: no leakage_power_unit that is understood")
        scale = UNITS[unit.group(1)]
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name not in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body)
            values = [re.search(r"value\s*:\s*([-+0-9.eE]+)", group) for group in groups if "when" not in group]
            if values and all(values):
                leakage[name] = sum(float(value.group(1)) for value in values) * scale
                continue
            total = re.search(r"cell_leakage_power\s*:\s*([-+0-9.eE]+)", body)
            if total is None:
                raise CensusError(f"{path}: cell {name} has no leakage without a condition")
            leakage[name] = float(total.group(1)) * scale
    missing = sorted(set(cells) - set(leakage))
    if missing:
        raise CensusError(f"no Liberty leakage for {', '.join(missing)}")
    return leakage


# POWER TABLE
def read_power(path):
    rows = {}
    with open_text(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CensusError(f"{path}: header not understood")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CensusError(f"{path}:{number}: line not understood")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CensusError(f"{path}:{number}: power not a number")
            if fields[0] in rows:
                raise CensusError(f"{path}:{number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise CensusError(f"{path}: no rows")
    return rows


def read_netlist_instances(path):
    names = set()
    with open_text(path) as lines:
        for line in lines:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) != "module":
                names.add(plain(match.group(2)))
    if not names:
        raise CensusError(f"{path}: no instances found")
    return names


# CLOCK NETWORK
# The drivers of the nets that the layout marks as clock, and every cell that the clocks reach from those nets
# before a register or macro. The second part takes in the input buffers and delay chains that the marking
# leaves out (hclk and scan_clk at the top).
def clock_network(database):
    network = set()
    for net in database.clock_nets:
        for kind, name, pin in database.drivers[net]:
            if kind == "pin" and not database.instances[name].has("block"):
                network.add(name)
    marked = len(network)
    queue = list(database.clock_nets)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for kind, name, pin in database.loads[net]:
            if kind != "pin":
                continue
            master = database.instances[name]
            if master.has("block") or (master.has("sequential") and not master.has("clock_gate")):
                continue
            network.add(name)
            for output in database.output_nets(name):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    for name, master in database.instances.items():
        if master.has("clock_gate"):
            network.add(name)
    return network, len(network) - marked


# HOLD CHAINS
# Buffers and inverters are passed through both ways. Forward, a logic cell is passed through as well, to the
# endpoints of its cone. Backward, a logic cell is named by the startpoints of its cone.
class Chains:
    def __init__(self, database, clock):
        self.database = database
        self.clock = clock
        self.hold = database.holds
        self.ends = {}
        self.starts = {}
        self.busy = set()

    def transparent(self, name):
        master = self.database.instances[name]
        return (master.has("buffer") or master.has("inverter")) and name not in self.clock

    def logic(self, name):
        master = self.database.instances[name]
        return master.has("liberty") and not master.has("sequential") and name not in self.clock

    # What a chain ends on (end) or starts from, by the kind of cell and pin.
    def describe(self, name, pin, end):
        master = self.database.instances[name]
        if master.name == "tr_lane":
            return f"lane {'input' if end else 'output'} {base_name(pin)}"
        if master.name.startswith("fakeram"):
            return f"SRAM {name} {base_name(pin)}"
        if master.has("block"):
            return f"macro {master.name} {base_name(pin)}"
        if name in self.clock:
            return f"clock network {master.name}" if end else "clock network"
        if master.has("sequential"):
            return f"register {register_name(name)}" + ("" if not end or pin == "D" else f" ({pin})")
        return f"cell {master.name}"

    def enter(self, net):
        if net in self.busy:
            raise CensusError(f"{self.database.dump}: a combinational loop through net {net}")
        self.busy.add(net)

    # The endpoints that a net reaches, with whether logic stands between, memoized per net.
    def net_ends(self, net):
        if net in self.ends:
            return self.ends[net]
        self.enter(net)
        ends = set()
        through_logic = False
        for kind, name, pin in self.database.loads[net]:
            if kind == "port":
                ends.add(f"output {base_name(name)}")
            elif self.transparent(name) or self.logic(name):
                through_logic |= not self.transparent(name)
                for output in self.database.output_nets(name):
                    found, beyond = self.net_ends(output)
                    ends |= found
                    through_logic |= beyond
            else:
                ends.add(self.describe(name, pin, True))
        self.busy.discard(net)
        self.ends[net] = (frozenset(ends), through_logic)
        return self.ends[net]

    # The startpoints that reach a net, memoized per net.
    def net_starts(self, net):
        if net in self.starts:
            return self.starts[net]
        self.enter(net)
        starts = set()
        for kind, name, pin in self.database.drivers[net]:
            if kind == "port":
                starts.add(f"input {base_name(name)}")
            elif self.transparent(name) or self.logic(name):
                inputs = [net for pin, direction, net in self.database.pins[name] if direction == "INPUT"]
                if not inputs:
                    starts.add("constant")
                for input_net in inputs:
                    starts |= self.net_starts(input_net)
            else:
                starts.add(self.describe(name, pin, False))
        if not self.database.drivers[net]:
            starts.add("undriven")
        self.busy.discard(net)
        self.starts[net] = frozenset(starts)
        return self.starts[net]

    # What drives the first buffer of a chain: a startpoint reached through buffers and inverters, else the
    # logic cell and the startpoints of its cone.
    def driver(self, first):
        net = self.database.input_net(first)
        while True:
            drivers = self.database.drivers[net]
            if len(drivers) != 1:
                return "undriven" if not drivers else "several drivers"
            kind, name, pin = drivers[0]
            if kind == "port":
                return f"input {base_name(name)}"
            if self.transparent(name):
                net = self.database.input_net(name)
                continue
            if not self.logic(name):
                return self.describe(name, pin, False)
            starts = sorted(self.net_starts(net))
            more = f" and {len(starts) - 1} more" if len(starts) > 1 else ""
            return f"logic from {starts[0]}{more}"

    def buffer_ends(self, name):
        ends = set()
        through_logic = False
        for net in self.database.output_nets(name):
            found, beyond = self.net_ends(net)
            ends |= found
            through_logic |= beyond
        return ends, through_logic

    def driver_is_hold(self, name):
        drivers = self.database.drivers[self.database.input_net(name)]
        return len(drivers) == 1 and drivers[0][0] == "pin" and drivers[0][1] in self.hold

    def chains(self):
        followers = defaultdict(list)
        firsts = []
        for name in self.hold:
            if self.driver_is_hold(name):
                followers[self.database.drivers[self.database.input_net(name)][0][1]].append(name)
            else:
                firsts.append(name)
        result = []
        for first in sorted(firsts):
            members = [first]
            for member in members:
                members.extend(followers[member])
            result.append((first, members))
        if sum(len(members) for first, members in result) != len(self.hold):
            raise CensusError(f"{self.database.dump}: hold buffers that no chain reaches")
        return result


# TABLES
def table(headers, rows, right=None):
    right = set(range(1, len(headers))) if right is None else right
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    lines = []
    for index, row in enumerate(text):
        cells = [cell.rjust(widths[column]) if column in right else cell.ljust(widths[column])
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def note(text):
    print(textwrap.fill(text, 110))
    print()


def count(value):
    return f"{value:,}"


def parse_stage(text):
    label, separator, path = text.partition("=")
    if not separator or not label or not path:
        raise CensusError(f"--stage {text}: give LABEL=DUMP")
    return label, path


def summary(masters, leakage):
    return [count(len(masters)), f"{sum(master.area for master in masters):,.2f}",
            f"{sum(leakage[master.name] for master in masters) * 1e9:,.1f}"]


def stage_report(databases, leakage):
    rows = []
    earlier = set()
    first_seen = {}
    for label, database in databases:
        holds = database.holds
        for name in holds:
            first_seen.setdefault(name, label)
        rows.append([label, database.path.split("/results/")[-1]] + summary(holds.values(), leakage)
                    + [count(len(set(holds) - earlier)), count(len(earlier - set(holds)))])
        earlier = set(holds)
    print("Hold buffers in each database, with the leakage that the TT Liberty gives each cell whatever its state.")
    print()
    print(table(["stage", "database", "buffers", "area um2", "leakage nW", "new", "gone"], rows))
    print()

    holds = databases[-1][1].holds
    rows = []
    for label, database in databases:
        rows.append([label] + summary([master for name, master in holds.items() if first_seen[name] == label],
                                      leakage))
    rows.append(["total"] + summary(holds.values(), leakage))
    print("Hold buffers of the final database by the stage whose database holds them first.")
    print()
    print(table(["added by", "buffers", "area um2", "leakage nW"], rows))
    print()

    masters = Counter(master for master in holds.values())
    rows = [[master.name, count(number), f"{master.area:.5f}", f"{leakage[master.name] * 1e12:,.1f}"]
            for master, number in masters.most_common()]
    print(table(["master", "buffers", "area um2 each", "leakage pW each"], rows))
    print()
    return first_seen


def chain_report(database, clock, labels, first_seen):
    chains = Chains(database, clock)
    groups = defaultdict(lambda: {"chains": 0, "buffers": 0, "logic": 0, "added": Counter(), "drivers": Counter()})
    combinations = defaultdict(lambda: [0, 0])
    for first, members in chains.chains():
        ends, through_logic = chains.buffer_ends(first)
        key = next(iter(ends)) if len(ends) == 1 else SEVERAL
        if len(ends) > 1:
            combinations[frozenset(ends)][0] += 1
            combinations[frozenset(ends)][1] += len(members)
        groups[key]["chains"] += 1
        groups[key]["drivers"][chains.driver(first)] += 1
        for name in members:
            ends, through_logic = chains.buffer_ends(name)
            key = next(iter(ends)) if len(ends) == 1 else SEVERAL
            groups[key]["buffers"] += 1
            groups[key]["logic"] += through_logic
            groups[key]["added"][first_seen[name]] += 1

    rows = []
    for key, group in sorted(groups.items(), key=lambda item: (item[0] == SEVERAL, -item[1]["buffers"], item[0])):
        drivers = group["drivers"].most_common()
        text = "; ".join(f"{driver} {number}" for driver, number in drivers[:2])
        if len(drivers) > 2:
            text += f"; {len(drivers) - 2} more"
        rows.append([key, count(group["chains"]), count(group["buffers"]), count(group["logic"])]
                    + [count(group["added"][label]) for label in labels] + [text])
    totals = [sum(group[field] for group in groups.values()) for field in ("chains", "buffers", "logic")]
    rows.append(["total"] + [count(total) for total in totals]
                + [count(sum(group["added"][label] for group in groups.values())) for label in labels] + [""])
    note("Hold chains of the final database by the endpoint that they reach through buffers, inverters and logic. "
         "A chain or buffer that reaches more than one group is counted under several groups. Before logic counts "
         "the buffers with a logic cell between them and the endpoint. The last column names what drives the first "
         "buffer of each chain, through buffers and inverters.")
    print(table(["endpoint", "chains", "buffers", "before logic"] + labels + ["drivers (chains)"], rows,
                right=set(range(1, 4 + len(labels)))))
    print()

    several = sum(number for number, buffers in combinations.values())
    print(f"Chains that fan out to more than one group: {count(several)}. Their most common groups:")
    print()
    rows = []
    for ends, (number, buffers) in sorted(combinations.items(), key=lambda item: -item[1][1])[:8]:
        names = sorted(ends)
        text = " + ".join(names[:3]) + (f" + {len(names) - 3} more" if len(names) > 3 else "")
        rows.append([text, count(number), count(buffers)])
    print(table(["groups", "chains", "buffers"], rows))
    print()


def power_report(database, clock, traced, power, synthesized, leakage):
    missing = sorted(set(power) - set(database.instances))
    if missing:
        raise CensusError(f"{len(missing)} rows of the power table are not in the final database, {missing[0]} "
                          "first: the table belongs to another layout")
    absent = sorted(set(database.instances) - set(power))
    if absent:
        raise CensusError(f"{len(absent)} instances of the final database have no row in the power table, "
                          f"{absent[0]} first")

    holds = database.holds
    order = ["clock network", "registers", "hold buffers", "SRAMs *", "hardened lanes", "combinational logic",
             "  repair buffers", "spare cells", "fill, decap and tap cells"]
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in order}
    srams = defaultdict(list)
    lanes = []
    for name, (cell, values) in power.items():
        master = database.instances[name]
        if master.name != cell:
            raise CensusError(f"{name} is {cell} in the power table and {master.name} in the database")
        if name.startswith(SPARE_PREFIX):
            group = "spare cells"
        elif name in clock:
            group = "clock network"
        elif master.name.startswith("fakeram"):
            group = "SRAMs *"
            srams[cell].append(values)
        elif master.name == "tr_lane":
            group = "hardened lanes"
            lanes.append(values)
        elif master.has("block"):
            raise CensusError(f"{name}: macro {master.name} belongs to no group")
        elif name in holds:
            group = "hold buffers"
        elif master.has("sequential"):
            group = "registers"
        elif master.has("liberty"):
            group = "combinational logic"
        elif master.kind != "CORE":
            group = "fill, decap and tap cells"
        else:
            raise CensusError(f"{name}: {master.name} has no TT Liberty cell")
        parts = [group]
        if group == "combinational logic" and master.has("buffer") and name not in synthesized:
            parts.append("  repair buffers")
        for part in parts:
            sums[part][0] += 1
            for index in range(4):
                sums[part][index + 1] += values[index]

    table_sum = [sum(values[index] for cell, values in power.values()) for index in range(4)]
    group_sum = [sum(sums[group][index + 1] for group in order if group != "  repair buffers") for index in range(4)]
    for index in range(4):
        if abs(group_sum[index] - table_sum[index]) > 1e-9 * max(1e-3, abs(table_sum[index])):
            raise CensusError("the groups do not add up to the power table")

    def milliwatts(values):
        return [f"{value * 1e3:.3f}" for value in values]

    rows = [[group, count(sums[group][0])] + milliwatts(sums[group][1:]) for group in order if sums[group][0]]
    rows.append(["total of the groups", count(sum(sums[group][0] for group in order if group != "  repair buffers"))]
                + milliwatts(group_sum))
    rows.append(["sum of the table", count(len(power))] + milliwatts(table_sum))
    print("Power at TT with the sustained workload's activity, in mW, from the sign-off run's table of instances.")
    print()
    print(table(["group", "cells", "internal", "switching", "leakage", "total"], rows))
    print()
    note(f"The clock network is the {count(len(clock))} cells that drive a net marked as clock, or that a clock "
         f"reaches from one before a register or macro ({count(traced)} of them only by the second rule). Repair "
         "buffers are the buffer cells of the combinational logic that the synthesized netlist does not hold. "
         f"The table gives the hold buffers {sums['hold buffers'][3] * 1e9:,.1f} nW of leakage, against "
         f"{sum(leakage[master.name] for master in holds.values()) * 1e9:,.1f} nW from the Liberty above.")

    if srams:
        rows = []
        for cell, values in sorted(srams.items()):
            internal = [value[0] * 1e3 for value in values]
            rows.append([cell, len(values), f"{min(internal):.4f} to {max(internal):.4f}",
                         f"{sum(value[1] for value in values) * 1e3:.4f}",
                         ", ".join(sorted({f"{value[2] * 1e3:.4f}" for value in values}))])
        note("* The SRAM row, and the two totals that include it, rest on the kit's typical-only SRAM models, so "
             "they are estimates. The SRAMs' rows in the table:")
        print(table(["SRAM master", "rows", "internal mW each", "switching mW all", "leakage mW each"], rows))
        print()
        leakages = {value[2] for values in srams.values() for value in values}
        if len(leakages) == 1:
            print(f"  Every SRAM row has the same leakage, {next(iter(leakages)) * 1e3:.4f} mW, whatever its size.")
        spreads = [max(value[0] for value in values) / min(value[0] for value in values) - 1
                   for values in srams.values() if min(value[0] for value in values) > 0]
        if spreads:
            print(f"  The rows of one master differ in internal power by {max(spreads) * 100:.3f}% at most.")
        print()
    if lanes and not any(any(values) for values in lanes):
        note(f"The {len(lanes)} tr_lane rows of the table are all zero, so the lanes' own power is in none of these "
             "figures.")


def parse_stage(text):
    label, separator, path = text.partition("=")
    if not separator or not label or not path:
        raise CensusError(f"--stage {text}: give LABEL=DUMP")
    return label, path


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by stage and endpoint, and power by group at TT.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=DUMP",
                        help="a dump a database in flow order, the final database last")
    parser.add_argument("--power", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--liberty", required=True, nargs="+", help="the kit's TT Liberty files")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--max-hold", type=int, help="most hold buffers allowed in the final database")
    parser.add_argument("--pending", help="the open items' list, whose row hold-census:LEVEL lists a miss of the bound")
    options = parser.parse_args()
    sys.setrecursionlimit(20000)

    databases = [(label, Database(path)) for label, path in map(parse_stage, options.stage)]
    final = databases[-1][1]
    if final.block != options.level:
        raise CensusError(f"the final database holds {final.block}, not {options.level}")
    masters = {master.name for label, database in databases for master in database.holds.values()}
    leakage = read_leakage(options.liberty, masters)
    power = read_power(options.power)
    synthesized = read_netlist_instances(options.netlist)

    print(f"HOLD CENSUS {options.level}")
    print()
    first_seen = stage_report(databases, leakage)
    clock, traced = clock_network(final)
    chain_report(final, clock, [label for label, database in databases], first_seen)
    power_report(final, clock, traced, power, synthesized, leakage)

    # BOUND
    # A miss that the open items' list names stays in the report as OPEN, with the list's reason; a row over a
    # bound that is met is stale and fails, as sign-off treats its own rows.
    final_count = len(final.holds)
    if options.max_hold is not None:
        row = pending_row(options.pending, f"hold-census:{options.level}")
        if final_count > options.max_hold:
            message = (f"{options.level}: {count(final_count)} hold buffers in the final database, above the bound "
                       f"of {count(options.max_hold)}")
            if row is None:
                print(f"FAIL {message}")
                return 1
            print(f"OPEN {message}; listed as pending: {row}")
            return 0
        message = (f"{options.level}: {count(final_count)} hold buffers in the final database, within the bound of "
                   f"{count(options.max_hold)}")
        if row is not None:
            print(f"FAIL {message}, but the pending row hold-census:{options.level} still lists a miss")
            return 1
        print(f"PASS {message}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CensusError, OSError, EOFError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
