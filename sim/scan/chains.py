#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
DIRECTIONS = ("input", "output", "inout")
BLOCKS = ("module", "macromodule", "primitive", "endmodule", "endprimitive", "table", "endtable", "specify",
          "endspecify")

# Cells that a chain may pass between two stages, with the pin it comes from.
PASS_THROUGH = (
    (re.compile(r"^(BUF|HB)"), "A", 0),
    (re.compile(r"^(INV|CKINV)"), "A", 1),
    (re.compile(r"^DLL"), "D", 0),
)
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^SPARE_")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}          # name: (msb, lsb)
        self.directions = {}      # port: input, output or inout
        self.instances = {}       # name: (cell, {pin: [net bits, msb first]})
        self.assigns = []         # (left bits, right bits)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(//|`)[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("mark", ";"):
            yield statement
            statement = []
        elif token[0] == "name" and token[1] in BLOCKS:
            if statement:
                yield statement
            statement = [token]
            if token[1].startswith("end"):
                yield statement
                statement = []
        else:
            statement.append(token)


def parse(paths, cells_only=False):
    """Modules of the given files. With cells_only, only port directions are read (cell models)."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        skip = False
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0][1]
            if head in ("module", "macromodule"):
                module = Module(statement[1][1])
                modules[module.name] = module
            elif head in ("primitive", "table", "specify"):
                skip = True
            elif head in ("endprimitive", "endtable", "endspecify"):
                skip = False
            elif head == "endmodule":
                module = None
            elif module is None or skip:
                continue
            elif head in DIRECTIONS or head in ("wire", "reg", "tri", "supply0", "supply1"):
                declare(module, statement)
            elif cells_only:
                continue
            elif head == "assign":
                connect(module, statement)
            elif len(statement) > 2 and statement[0][0] == "name" and statement[1][0] == "name" \
                    and statement[2] == ("mark", "("):
                instance(module, statement)
    return modules


def declare(module, statement):
    kind = statement[0][1]
    rest = statement[1:]
    while rest and rest[0][1] in ("wire", "reg", "signed", "logic"):
        rest = rest[1:]
    width = None
    if rest and rest[0] == ("mark", "["):
        width = (int(rest[1][1]), int(rest[3][1]))
        rest = rest[5:]
    for token in rest:
        if token[0] == "name":
            if width is not None:
                module.widths[token[1]] = width
            if kind in DIRECTIONS:
                module.directions[token[1]] = kind


def bits(module, expression):
    """Net bits of an expression, most significant first."""
    result = []
    index = 0
    while index < len(expression):
        kind, value = expression[index]
        if kind == "name":
            if index + 1 < len(expression) and expression[index + 1] == ("mark", "["):
                high = int(expression[index + 2][1])
                if expression[index + 3] == ("mark", ":"):
                    low = int(expression[index + 4][1])
                    step = 1 if high >= low else -1
                    result += ["%s[%d]" % (value, bit) for bit in range(high, low - step, -step)]
                    index += 6
                else:
                    result.append("%s[%d]" % (value, high))
                    index += 4
                continue
            if value in module.widths:
                high, low = module.widths[value]
                step = 1 if high >= low else -1
                result += ["%s[%d]" % (value, bit) for bit in range(high, low - step, -step)]
            else:
                result.append(value)
        elif kind == "number":
            result.append(None)
        index += 1
    return result


def connect(module, statement):
    equals = statement.index(("mark", "="))
    module.assigns.append((bits(module, statement[1:equals]), bits(module, statement[equals + 1:])))


def instance(module, statement):
    cell, name = statement[0][1], statement[1][1]
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == ("mark", ".") and statement[index + 2] == ("mark", "("):
            pin = statement[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                if statement[end] == ("mark", "("):
                    depth += 1
                elif statement[end] == ("mark", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = bits(module, statement[index + 3:end])
            index = end + 1
        else:
            index += 1
    module.instances[name] = (cell, pins)


def pin_bits(module, pin):
    """Bits of a port of a module, most significant first."""
    if pin in module.widths:
        high, low = module.widths[pin]
        step = 1 if high >= low else -1
        return ["%s[%d]" % (pin, bit) for bit in range(high, low - step, -step)]
    return [pin]


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}

    def drivers(self, module):
        """Net bit: (instance, output pin bit) or ('=', net bit) for an assign."""
        if hasattr(module, "driver_map"):
            return module.driver_map
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            master = self.modules.get(cell) or self.cells.get(cell)
            if master is None:
                raise SystemExit("chains: no model or netlist for cell %s (%s)" % (cell, name))
            for pin, nets in pins.items():
                if master.directions.get(pin) != "output":
                    continue
                for pin_bit, net in zip(pin_bits(master, pin), nets):
                    if net is not None:
                        drivers[net] = (name, pin_bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("=", source)
        module.driver_map = drivers
        return drivers

    def chain(self, module_name, chain):
        """Stages, inversions, own scan flops and the (instance, chain) of each block passed, of one chain."""
        key = (module_name, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        start = "scan_in[%d]" % chain
        net = "scan_out[%d]" % chain
        stages = 0
        inversions = 0
        flops = []
        blocks = []
        steps = 0
        while net != start:
            steps += 1
            if steps > 10 * len(module.instances) + 10:
                raise SystemExit("chains: %s chain %d loops" % (module_name, chain))
            if net is None:
                raise SystemExit("chains: %s chain %d is tied off" % (module_name, chain))
            if net not in drivers:
                port = net.split("[")[0]
                if module.directions.get(port) == "input":
                    raise SystemExit("chains: %s scan_out[%d] is reached from input %s" % (module_name, chain, net))
                raise SystemExit("chains: %s chain %d: net %s has no driver" % (module_name, chain, net))
            name, pin = drivers[net]
            if name == "=":
                net = pin
                continue
            cell, pins = module.instances[name]
            if SCAN_FLOP.match(cell):
                stages += 1
                inversions += 1
                flops.append(name)
                net = pins["SI"][0]
                continue
            if cell in self.modules:
                found = re.match(r"scan_out\[(\d+)\]$", pin)
                if not found:
                    raise SystemExit("chains: %s chain %d comes from %s of %s" % (module_name, chain, pin, name))
                inner = int(found.group(1))
                inner_stages, inner_inversions, _, inner_blocks = self.chain(cell, inner)
                stages += inner_stages
                inversions += inner_inversions
                blocks.append((name, inner))
                blocks += [("%s/%s" % (name, block), number) for block, number in inner_blocks]
                net = pins["scan_in"][pin_bits(self.modules[cell], "scan_in").index("scan_in[%d]" % inner)]
                continue
            for pattern, source, inverting in PASS_THROUGH:
                if pattern.match(cell):
                    inversions += inverting
                    net = pins[source][0]
                    break
            else:
                raise SystemExit("chains: %s chain %d passes %s (%s), which is no buffer, inverter or latch"
                                 % (module_name, chain, name, cell))
        flops.reverse()
        blocks.reverse()
        self.chains[key] = (stages, inversions, flops, blocks)
        return self.chains[key]


def reference(path):
    """A hierarchical name in Verilog, with each part escaped where it needs to be."""
    parts = []
    for part in path:
        if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", part):
            parts.append(part)
        else:
            parts.append("\\%s " % part)
    return ".".join(parts)


def memories(modules, module_name, masters, path=()):
    """(instance path, master) of every SRAM below a module, in netlist order."""
    found = []
    for name, (cell, _) in modules[module_name].instances.items():
        if cell in masters:
            found.append((path + (name,), cell))
        elif cell in modules:
            found += memories(modules, cell, masters, path + (name,))
    return found


def write_memories(out, masters, srams):
    with open("%s/srams.vh" % out, "w") as handle:
        handle.write("localparam SRAMS = %d;\n" % len(srams))
        handle.write("localparam SRAM_MASTERS = \"%s\";\n" % " ".join(masters))
        handle.write("localparam SRAM_BITS = %d;\n" % max(len(srams), 1))
        if not srams:
            handle.write("wire [SRAM_BITS-1:0] sram_ce = 1'b0;\n")
            handle.write("wire [SRAM_BITS-1:0] sram_we = 1'b0;\n")
            handle.write("function [8*80-1:0] sram_name(input integer index);\n")
            handle.write("    sram_name = \"\";\n")
            handle.write("endfunction\n")
            return
        handle.write("wire [SRAM_BITS-1:0] sram_ce;\n")
        handle.write("wire [SRAM_BITS-1:0] sram_we;\n")
        for index, (path, _) in enumerate(srams):
            handle.write("assign sram_ce[%d] = dut.%s.ce_in;\n" % (index, reference(path)))
            handle.write("assign sram_we[%d] = dut.%s.we_in;\n" % (index, reference(path)))
        handle.write("function [8*80-1:0] sram_name(input integer index);\n")
        handle.write("    case (index)\n")
        for index, (path, _) in enumerate(srams):
            handle.write("        %d: sram_name = \"%s\";\n" % (index, "/".join(path)))
        handle.write("        default: sram_name = \"\";\n")
        handle.write("    endcase\n")
        handle.write("endfunction\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--memories", nargs="+", required=True, help="master names of the SRAMs")
    options = parser.parse_args()

    modules = parse(options.netlist)
    cells = parse(options.models, cells_only=True)
    if options.top not in modules:
        raise SystemExit("chains: no module %s in %s" % (options.top, " ".join(options.netlist)))
    tracer = Tracer(modules, cells)
    top = modules[options.top]
    count = len(pin_bits(top, "scan_in"))

    report = []
    lengths = []
    inverted = []
    for chain in range(count):
        stages, inversions, flops, blocks = tracer.chain(options.top, chain)
        lengths.append(stages)
        inverted.append(inversions % 2)
        report.append("chain %d: %d stages, %d inversions, %d own flops from %s to %s, then %s"
                      % (chain, stages, inversions, len(flops), flops[0] if flops else "-",
                         flops[-1] if flops else "-",
                         " ".join("%s.%d" % block for block in blocks) or "no block"))

    # COVERAGE
    # Every scan flop of every module lies on exactly one of its chains, and every chain of a block passes
    # every instance of it exactly once.
    problems = []
    for name in {key[0] for key in tracer.chains}:
        module = modules[name]
        on_chains = [flop for (owner, _), value in tracer.chains.items() if owner == name for flop in value[2]]
        # Spare flops stay out of the chains by design.
        everything = [instance for instance, (cell, _) in module.instances.items()
                      if SCAN_FLOP.match(cell) and not SPARE.match(instance)]
        missing = set(everything) - set(on_chains)
        if len(on_chains) != len(set(on_chains)):
            problems.append("%s: a scan flop lies on two chains" % name)
        if missing:
            problems.append("%s: %d of %d scan flops lie on no chain, such as %s"
                            % (name, len(missing), len(everything), sorted(missing)[0]))
        blocks = [block for (owner, chain), value in tracer.chains.items() if owner == name
                  for block in value[3] if "/" not in block[0]]
        for instance, (cell, _) in module.instances.items():
            if cell in modules:
                passed = sorted(chain for block, chain in blocks if block == instance)
                if passed != list(range(len(pin_bits(modules[cell], "scan_in")))):
                    problems.append("%s: chains pass %s as %s" % (name, instance, passed))

    with open("%s/chains.txt" % options.out, "w") as handle:
        handle.write("\n".join(report + problems) + "\n")
    with open("%s/chains.vh" % options.out, "w") as handle:
        handle.write("localparam CHAINS = %d;\n" % count)
        handle.write("localparam [%d:0] LENGTHS = {%s};\n"
                     % (32 * count - 1, ", ".join("32'd%d" % length for length in reversed(lengths))))
        handle.write("localparam [%d:0] INVERTED = %d'b%s;\n"
                     % (count - 1, count, "".join(str(bit) for bit in reversed(inverted))))

    # SRAMS
    srams = memories(modules, options.top, options.memories)
    write_memories(options.out, options.memories, srams)
    found = Counter(cell for _, cell in srams)
    report.append("SRAMs: %s" % (", ".join("%d %s" % (found[master], master) for master in options.memories
                                           if found[master]) or "none of " + ", ".join(options.memories)))

    print("\n".join(report))
    if problems:
        print("\n".join(problems))
        sys.exit(1)


if __name__ == "__main__":
    main()
