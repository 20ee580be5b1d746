import collections
import json
import math
import os
import re
import statistics
import sys

CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
PARASITICS = ["placement", "global_route", "routed"]
COLUMNS = ["launch", "launch nets", "data cells", "data nets", "capture", "capture nets", "required", "slack"]
MARGINS = [0, -5, -10, -15, -20, -25, -30, -35, -40, -45, -50, -60, -80]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
VIA = re.compile(r"VIA(\d)\d")


def fail(message):
    sys.exit(f"grt correlation: {message}")


def plain(name):
    return name.replace("\\", "")


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def number(value, digits):
    return "-" if math.isnan(value) else f"{value:.{digits}f}"


# INPUTS
def read_inputs(folder):
    path = os.path.join(folder, "inputs.txt")
    if not os.path.exists(path):
        fail(f"{path} is missing; run grt_correlation.tcl first")
    with open(path) as inputs:
        return dict(line.rstrip("\n").split(" ", 1) for line in inputs if " " in line)


# Total capacitance (pF), total resistance (ohm) and the set of connections of each net.
def read_spef(path):
    names = {}
    nets = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                capacitance = float(words[2])
                resistance = 0.0
                pins = set()
                section = "net"
            elif section == "net":
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*I ") or line.startswith("*P "):
                    key, _, pin = line.split()[1].partition(":")
                    pins.add(plain(names.get(key, key)) + ":" + pin)
            elif section == "res":
                if line.startswith("*END"):
                    nets[net] = (capacitance, resistance, frozenset(pins))
                    section = None
                elif line.strip():
                    resistance += float(line.split()[3])
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and " " in line:
                key, _, name = line.strip().partition(" ")
                names[key] = name
    return nets


# The runs with one layer at 1 fF/um give each net's estimated length (um) on that layer.
def read_lengths(folder):
    lengths = collections.defaultdict(collections.Counter)
    layers = sorted((name[7:-5] for name in os.listdir(folder) if re.match(r"length_M\d+\.spef$", name)),
                    key=lambda layer: int(layer[1:]))
    for layer in layers:
        names = {}
        with open(os.path.join(folder, f"length_{layer}.spef")) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    words = line.split()
                    lengths[plain(names.get(words[1], words[1]))][layer] = float(words[2]) * 1e3
                elif line[:1] == "*" and line[1:2].isdigit() and " " in line:
                    key, _, name = line.strip().partition(" ")
                    names[key] = name
    return layers, lengths


# Routed length (dbu) by layer and via count by cut layer of each net.
def read_def_wires(path):
    nets = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                break
        else:
            fail(f"{path} has no NETS section")
        wires = collections.Counter()
        for line in layout:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                wires = nets.setdefault(plain(text.split()[1]), collections.Counter())
            match = re.search(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\S+)(.*)", text)
            if not match or "RECT" in match.group(2) or "VIRTUAL" in match.group(2):
                continue
            layer, rest = match.groups()
            last = None
            for x, y in POINT.findall(rest):
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                wires[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            via = VIA.match(rest.rsplit(")", 1)[-1].strip())
            if via:
                wires["V" + via.group(1)] += 1
    return nets


def read_guides(path):
    nets = {}
    with open(path) as guides:
        for line in guides:
            words = line.rstrip("\n").split("\t")
            lengths = collections.Counter({layer: int(length) for layer, length in zip(words[3::2], words[4::2])})
            nets[plain(words[0])] = (words[1], words[2], lengths)
    return nets


# Resistance (ohm/um) and capacitance (fF/um) of each routing layer, and resistance (ohm) of each cut layer.
def read_layer_rc(path):
    values = {}
    with open(path) as report:
        for line in report:
            words = [word.strip() for word in line.split("|")]
            if len(words) == 3 and re.match(r"M\d+$", words[0]):
                values[words[0]] = (float(words[1]) * 1e3, float(words[2]))
            elif len(words) == 2 and re.match(r"V\d+$", words[0]):
                values[words[0]] = (float(words[1]) * 1e3, math.nan)
    return values


# LEAST SQUARES
# A column that is zero in every row gets no coefficient.
def fit(rows, targets):
    used = [i for i in range(len(rows[0])) if any(row[i] for row in rows)]
    result = [math.nan] * len(rows[0])
    for i, value in zip(used, solve([[row[i] for i in used] for row in rows], targets)):
        result[i] = value
    return result


def solve(rows, targets):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if not matrix[pivot][column]:
            fail("the layer fit has no single solution")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(column + 1, size):
            factor = matrix[row][column] / matrix[column][column]
            for j in range(column, size):
                matrix[row][j] -= factor * matrix[column][j]
            vector[row] -= factor * vector[column]
    result = [0.0] * size
    for row in reversed(range(size)):
        result[row] = (vector[row] - sum(matrix[row][j] * result[j] for j in range(row + 1, size))) / matrix[row][row]
    return result


# HOLD PATHS
def split(points):
    cells = nets = 0.0
    for before, after in zip(points, points[1:]):
        step = (after["arrival"] - before["arrival"]) * 1e12
        if after["instance"] and after["instance"] == before["instance"]:
            cells += step
        else:
            nets += step
    return cells, nets


# Launch and capture are the clock arrivals at the register and at the lane pin. Required is what the check
# adds past the capture edge: hold time, uncertainty and CRPR.
def parts(check):
    launch_path = check["source_clock_path"]
    capture_path = check["target_clock_path"]
    capture = capture_path[-1]["arrival"] * 1e12
    data_cells, data_nets = split(launch_path[-1:] + check["source_path"])
    return {
        "launch": launch_path[-1]["arrival"] * 1e12,
        "launch nets": split(launch_path)[1],
        "data cells": data_cells,
        "data nets": data_nets,
        "capture": capture,
        "capture nets": split(capture_path)[1],
        "required": check["required_time"] * 1e12 - capture,
        "slack": check["slack"] * 1e12,
    }


def read_checks(path):
    decoder = json.JSONDecoder()
    with open(path) as report:
        text = report.read()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return checks
        document, position = decoder.raw_decode(text, position)
        checks.extend(document["checks"])


def read_endpoints(path):
    ends = {}
    with open(path) as report:
        for line in report:
            end, start, slack = line.split()
            ends[end] = (start, float(slack) * 1e12)
    return ends


def path_class(end, start):
    if end.startswith("u_lane"):
        return "top to lane"
    if start.startswith("u_lane"):
        return "lane to top"
    if "/" not in end or "/" not in start:
        return "ports"
    if ".u_macro/" in end:
        return "into SRAMs"
    return "within the top"


def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join(f"{cell:<{widths[0]}}" if i == 0 else f"{cell:>{widths[i]}}" for i, cell in enumerate(header))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{cell:<{widths[0]}}" if i == 0 else f"{cell:>{widths[i]}}" for i, cell in enumerate(row)))
    print()


def net_totals(kinds, estimates, extracted):
    rows = []
    for kind, members in kinds.items():
        for index, quantity, unit, scale in ((0, "C", "pF", 1.0), (1, "R", "kohm", 1e-3)):
            row = [f"{kind} {quantity} ({unit})", f"{sum(extracted[name][index] for name in members) * scale:.1f}"]
            for estimate in estimates.values():
                routed = sum(extracted[name][index] for name in members)
                total = sum(estimate[name][index] for name in members) / routed
                ratios = [estimate[name][index] / extracted[name][index] for name in members if extracted[name][index]]
                row += [f"{total:.3f}", f"{statistics.median(ratios):.3f}", f"{quantile(ratios, 0.05):.3f}",
                        f"{quantile(ratios, 0.95):.3f}"]
            rows.append(row)
    header = ["", "extracted"]
    for label in estimates:
        header += [f"{label} total", "median", "p5", "p95"]
    print_table("Estimate over extraction by net: the ratio of the totals, and the median and spread of the "
                "ratios of each net.", header, rows)


def main():
    out_dir = os.environ.get("OUT_DIR", "")
    routed_def = os.environ.get("ROUTED_DEF", "")
    trial_dir = os.environ.get("TRIAL_DIR", "")
    for name, value in (("OUT_DIR", out_dir), ("ROUTED_DEF", routed_def)):
        if not value:
            fail(f"{name} is not set")
        if not os.path.exists(value):
            fail(f"{value} is missing")
    inputs = read_inputs(out_dir)
    folders = {"": out_dir}
    if trial_dir:
        trial_inputs = read_inputs(trial_dir)
        if trial_inputs["routed"] != inputs["routed"] or trial_inputs["global_routes"] != inputs["global_routes"]:
            fail(f"{trial_dir} was timed on other global routes or another routed top than {out_dir}")
        folders["trial"] = trial_dir
    for folder in folders.values():
        for name in ["guides.txt", "layer_rc.txt", "global_route.spef", "samples.txt"] + [
                f"{kind}_{parasitics}.{suffix}" for parasitics in PARASITICS
                for kind, suffix in (("hold", "json"), ("samples", "json"), ("endpoints", "txt"))]:
            if not os.path.exists(os.path.join(folder, name)):
                fail(f"{name} is missing from {folder}")
    print(f'Global routes: {inputs["global_routes"]}')
    print(f'Routed top: {routed_def}, extracted {inputs["routed"]}')
    print(f'Layer values: {inputs["parasitics"]}')
    if trial_dir:
        print(f'Trial layer values: {trial_inputs["parasitics"]}')
    print()

    # NETS IN BOTH DATABASES
    guides = read_guides(os.path.join(out_dir, "guides.txt"))
    estimate = read_spef(os.path.join(out_dir, "global_route.spef"))
    extracted = read_spef(inputs["routed"])
    wires = read_def_wires(routed_def)
    layer_rc = read_layer_rc(os.path.join(out_dir, "layer_rc.txt"))
    both = [name for name in guides if name in estimate and name in extracted and name in wires]
    nets = [name for name in both if estimate[name][2] == extracted[name][2]]
    print(f"Nets compared: {len(nets)} with equal pins in both databases, of {len(guides)} in the global routes "
          f"({len(both) - len(nets)} with other pins left out).\n")
    kinds = {"clock": [name for name in nets if guides[name][0] == "CLOCK"],
             "signal": [name for name in nets if guides[name][0] != "CLOCK"]}

    # LENGTH BY LAYER
    layers, lengths = read_lengths(out_dir)
    if not layers:
        fail(f"no length_*.spef in {out_dir}")
    rows = []
    for layer in layers:
        row = [layer]
        for members in kinds.values():
            guided = sum(guides[name][2][layer] for name in members) / 1e6
            estimated = sum(lengths[name][layer] for name in members) / 1e3
            routed = sum(wires[name][layer] for name in members) / 1e6
            row += [f"{guided:.2f}", f"{estimated:.2f}", f"{routed:.2f}",
                    f"{routed / estimated:.2f}" if estimated else "-"]
        rows.append(row)
    print_table("Wire length by layer (mm): global routes between gcell centers (guides), the lengths that the "
                "global route estimate prices (estimate) and the routed wires; ratio is routed over estimate.",
                ["layer"] + [f"{kind} {column}" if column == "guides" else column
                             for kind in kinds for column in ("guides", "estimate", "routed", "ratio")], rows)

    # VALUES BY LAYER
    # Routed values come from a least-squares fit of each net's extracted total on its routed lengths and via
    # counts. Fitted values come from the same fit on the estimated lengths, less the estimate's own via
    # resistance, so they take in the layer changes between global and detailed routing.
    fits = {}
    for kind, members in kinds.items():
        wired = [name for name in members if sum(wires[name][layer] for layer in layers) >= 2000]
        routed = [[wires[name][layer] / 1000 for layer in layers] for name in wired]
        routed_capacitance = fit(routed, [extracted[name][0] * 1e3 for name in wired])
        routed_resistance = fit([row + [wires[name][cut] for cut in CUTS] for row, name in zip(routed, wired)],
                                [extracted[name][1] for name in wired])
        estimated = [[lengths[name][layer] for layer in layers] for name in wired]
        fitted_capacitance = fit(estimated, [extracted[name][0] * 1e3 for name in wired])
        wire_resistance = [sum(layer_rc[layer][0] * length for layer, length in zip(layers, row)) for row in estimated]
        fitted_resistance = fit(estimated, [extracted[name][1] - estimate[name][1] + wire
                                            for name, wire in zip(wired, wire_resistance)])
        fits[kind] = (fitted_resistance, fitted_capacitance, len(wired))
        rows = []
        for index, layer in enumerate(layers):
            alone = [extracted[name][0] * 1e3 / (wires[name][layer] / 1000) for name in wired
                     if wires[name][layer] >= 0.9 * sum(wires[name][other] for other in layers)]
            rows.append([layer, number(layer_rc[layer][0], 1), number(routed_resistance[index], 1),
                         number(fitted_resistance[index], 1), number(layer_rc[layer][1], 3),
                         number(routed_capacitance[index], 3), number(fitted_capacitance[index], 3),
                         f"{statistics.median(alone):.3f} ({len(alone)})" if alone else "-"])
        for index, cut in enumerate(CUTS):
            rows.append([cut, number(layer_rc[cut][0], 1), number(routed_resistance[len(layers) + index], 1)]
                        + [""] * 5)
        print_table(f"Values by layer, {kind} nets with 2 um of wire or more ({len(wired)}): R in ohm/um (ohm a via), "
                    "C in fF/um. Set is what the estimate uses, routed is per um of routed wire, fitted is per um of "
                    "estimated wire.",
                    ["layer", "R set", "R routed", "R fitted", "C set", "C routed", "C fitted", "C of one-layer nets"],
                    rows)

    # FITTED LAYERS
    # Layers with under 1% of the estimated signal wire keep their values, since their fit is noise.
    resistance, capacitance, count = fits["signal"]
    total = sum(lengths[name][layer] for name in kinds["signal"] for layer in layers)
    lines = []
    for index, layer in enumerate(layers):
        if sum(lengths[name][layer] for name in kinds["signal"]) >= 0.01 * total:
            lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[index] / 1e3:.4e} "
                         f"-capacitance {capacitance[index]:.4e}")
    print(f"Layer values fitted to the extraction of {count} signal nets:")
    print("\n".join("    " + line for line in lines))
    trial_file = os.path.join(out_dir, "set_rc_fitted.tcl")
    with open(inputs["parasitics"]) as current, open(trial_file, "w") as trial:
        trial.write(current.read().rstrip("\n") + "\n\n# FITTED LAYERS\n" + "\n".join(lines) + "\n")
    print(f"Written after the current values to {trial_file}.\n")

    estimates = {"global route": estimate}
    if trial_dir:
        estimates["trial"] = read_spef(os.path.join(trial_dir, "global_route.spef"))
    net_totals(kinds, estimates, extracted)

    # HOLD AT THE LANE INPUTS
    runs = {parasitics: {check["endpoint"]: parts(check)
                         for check in read_checks(os.path.join(out_dir, f"hold_{parasitics}.json"))}
            for parasitics in PARASITICS}
    samples = {parasitics: read_checks(os.path.join(out_dir, f"samples_{parasitics}.json"))
               for parasitics in PARASITICS}
    compared = {"placement": "placement", "global_route": "global route"}
    if trial_dir:
        runs["trial"] = {check["endpoint"]: parts(check)
                         for check in read_checks(os.path.join(trial_dir, "hold_global_route.json"))}
        with open(os.path.join(out_dir, "samples.txt")) as base, open(os.path.join(trial_dir, "samples.txt")) as trial:
            if base.read() != trial.read():
                fail(f"{trial_dir} timed other sample paths; run it with SAMPLES={out_dir}/samples.txt")
        samples["trial"] = read_checks(os.path.join(trial_dir, "samples_global_route.json"))
        compared["trial"] = "trial"
    rows = []
    paths = {parasitics: {(check["startpoint"], check["endpoint"]): check for check in checks}
             for parasitics, checks in samples.items()}
    for key in paths["global_route"]:
        rows.append([f'{key[0].rsplit("/", 1)[0]} -> {key[1]}'] + [""] * len(COLUMNS))
        for parasitics in list(compared) + ["routed"]:
            check = paths[parasitics].get(key)
            values = [f"{parts(check)[column]:.1f}" for column in COLUMNS] if check else ["-"] * len(COLUMNS)
            rows.append(["    " + compared.get(parasitics, parasitics)] + values)
    print_table("Sample hold paths at the lane inputs (ps): clock arrival at the launching register (launch) and at "
                "the lane pin (capture), net and cell delays, and hold time, uncertainty and CRPR past capture "
                "(required).", ["path"] + COLUMNS, rows)

    ends = sorted(set.intersection(*(set(run) for run in runs.values())))
    rows = []
    for column in COLUMNS:
        row = [column]
        for parasitics in compared:
            errors = [runs[parasitics][end][column] - runs["routed"][end][column] for end in ends]
            row += [f"{statistics.median(errors):.1f}", f"{quantile(errors, 0.05):.1f}",
                    f"{quantile(errors, 0.95):.1f}"]
        rows.append(row)
    header = [""]
    for label in compared.values():
        header += [f"{label} median", "p5", "p95"]
    print_table(f"Error against the routed top over the {len(ends)} lane inputs with hold paths (ps).", header, rows)

    # HOLD BY PATH CLASS
    slacks = {parasitics: read_endpoints(os.path.join(out_dir, f"endpoints_{parasitics}.txt"))
              for parasitics in PARASITICS}
    if trial_dir:
        slacks["trial"] = read_endpoints(os.path.join(trial_dir, "endpoints_global_route.txt"))
    ends = sorted(set.intersection(*(set(run) for run in slacks.values())))
    classes = collections.defaultdict(list)
    for end in ends:
        classes[path_class(end, slacks["routed"][end][0])].append(end)
    rows = []
    for name, members in sorted(classes.items()):
        row = [name, len(members)]
        for parasitics in compared:
            errors = [slacks[parasitics][end][1] - slacks["routed"][end][1] for end in members]
            row += [f"{statistics.median(errors):.1f}", f"{quantile(errors, 0.01):.1f}",
                    f"{quantile(errors, 0.99):.1f}"]
        rows.append(row)
    header = ["class", "ends"]
    for label in compared.values():
        header += [f"{label} median", "p1", "p99"]
    print_table("Hold slack error against the routed top by path class, every endpoint (ps).", header, rows)

    # HOLD MARGIN AT GLOBAL ROUTE
    # A repair at global route lifts each hold miss to the margin. Needless are the ends that it lifts although
    # the routed top meets them unrepaired, and left are the ends that the routed top misses all the same.
    estimated = [key for key in compared if key != "placement"]
    rows = []
    needless = {key: {} for key in estimated}
    for margin in MARGINS:
        row = [margin]
        for parasitics in estimated:
            lifted = left = 0
            for end in ends:
                before = slacks[parasitics][end][1]
                routed = slacks["routed"][end][1]
                lifted += before < margin and routed >= 0
                left += max(before, margin) + routed - before < 0
            needless[parasitics][margin] = lifted
            row += [lifted, left]
        rows.append(row)
    header = ["margin"]
    for parasitics in estimated:
        header += [f"{compared[parasitics]} needless", "left"]
    print_table(f"Hold margin at global route over {len(ends)} endpoints (ps): ends repaired needlessly, and ends "
                "left missing after routing.", header, rows)
    for parasitics in estimated:
        margin = max((margin for margin in MARGINS if needless[parasitics][margin] == 0), default=None)
        print(f"{compared[parasitics]}: the least negative margin without needless repairs is "
              f'{"below " + str(MARGINS[-1]) if margin is None else margin} ps.')
    if not trial_dir:
        print("No trial (TRIAL_DIR is not set): the fitted values are not timed.")


main()
