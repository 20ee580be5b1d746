#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_lane import (CASES, HASH_START, MASK32, ROOT, coefficient_word, delay_code, fold_lane,  # noqa: E402
                      line, make_bin, rate_code, seed_of, signed, state_word, write_tables, xorshift)

TOP_MAGIC = 0x54525431
HEADER_WORDS = 8
LANES = 8
WINDOW = 32
RESEED = 0x5EED

# event codes, as in tb/tr_top_tb.sv
OP_VALID = 1
OP_RESET = 2
OP_LANE = 3
OP_STREAM = 4
OP_MAP = 5
OP_REBASE = 6
OP_SCAN = 7

# AHB program codes
AHB_WRITE = 1
AHB_READ = 2
AHB_UNTIL = 3
AHB_RESET = 4
AHB_DEADLINE = 5
AHB_RANGE = 6
AHB_UNSELECTED = 7
AHB_ABORT = 8
AHB_END = 9

OKAY, ERROR, ANY = 0, 1, 2

# registers
ID = 0x00
CONTROL = 0x04
TIMEBASE = 0x08
STATUS = 0x0C
BLOCK_COUNT = 0x10
LANE_STATUS = 0x14
ERRORS = 0x18
COEF_STAGE = 0x20
STATE_STAGE = 0x40
COMMIT = 0x48
ID_VALUE = 0x44545201

# clk_smp cycles in one scan_clk cycle
SCAN_CYCLES = 10

# clk_smp cycles that an AHB step may take, with margin (measured: 10 for a staging access, 30 for a core one)
HCLK_CYCLES = 5
STAGE_CYCLES = 12
CORE_CYCLES = 40
ERROR_CYCLES = 20

# Wait states of a COMMIT write while the scheduler is idle. The answer of a read commit then reaches the slave
# at the hclk edge that ends the write's data phase. Measured on the RTL.
COMMIT_WAITS = 4


def entry(kind, lane, onu, block):
    return (kind & 1) << 23 | (lane & 7) << 20 | (onu & 0xFF) << 12 | (block & 0xFFF)


# MODEL

class TopModel:
    """The top's reference model driven from the top's ports.

    The model takes the core reset as the start sequencer gives it, so the port reset and AHB restarts pass
    here through the same steps: a two-flop reset synchronizer, the start pulse once it releases (a restart
    holds the start four cycles), and the core reset held until the release edge that follows the start.
    """

    def __init__(self, block_offset=0, fft_delay=0):
        import top
        self.model = top.Top(eb_depth=12, block_offset=block_offset, fft_delay=fft_delay)
        self.release_edges = top.RELEASE_EDGES
        self.sync = [0, 0]
        self.core = 0
        self.pending = 1
        self.pulse = 0
        self.release = 0
        self.hold = 0
        self.restarts = set()

    def restart_at(self, cycle):
        self.restarts.add(cycle)

    def sequence(self, port_rst_n, restart):
        """core_rst_n in this cycle, then the sequencer's edge."""
        core = self.core
        if not port_rst_n:
            self.sync = [0, 0]
        if not self.sync[1]:
            self.hold, self.pending, self.pulse, self.release, self.core = 0, 1, 0, 0, 0
        elif restart:
            self.hold, self.pending, self.pulse, self.release, self.core = 4, 1, 0, 0, 0
        else:
            pulse = int(self.pending and not self.hold)
            if not self.hold:
                self.pending = 0
            if self.pulse:
                self.release = 1
            elif self.release == self.release_edges - 1:
                self.core = 1
                self.release = 0
            elif self.release:
                self.release += 1
            if self.hold:
                self.hold -= 1
            self.pulse = pulse
        if port_rst_n:
            self.sync = [1, self.sync[0]]
        return core

    def step(self, ins, cycle):
        core = self.sequence(ins["rst_n"], cycle in self.restarts)
        return self.model.step(dict(ins, core_rst_n=core))

    def commit(self, onu, kind, data=0, read=False):
        self.model.commit(onu, kind, data, read=read)


# RUN

class TopRun:
    def __init__(self, name, cycles, block_offset=0, fft_delay=0):
        self.name = name
        self.cycles = cycles
        self.window = WINDOW
        self.block_offset = block_offset
        self.fft_delay = fft_delay
        self.events = []
        self.by_cycle = {}
        self.floor = 0
        self.ahb = []
        self.clock = 0
        self.effects = []
        self.throughput = False
        self.rebase = None         # (from, resume, deadline)
        self.scan = None           # (first cycle in scan mode, first of the port reset after it, first checked)
        self.check_from = 32
        self.race = []             # (lane, first cycle, last cycle, group) of bursts that may see either context
        self.readbacks = []        # (AHB step, cycle, ONU) of loop states read back
        self.fills = []            # (AHB step, cycle, output) of reads whose value the model gives

    def at(self, cycle, op, arg=0, data=0):
        assert self.floor <= cycle < self.cycles, (self.name, cycle, self.floor)
        self.events.append((cycle, op, arg, data))
        self.by_cycle.setdefault(cycle, []).append((cycle, op, arg, data))

    def effect(self, cycle, call, other=None):
        """A call on the model before the edge of a cycle, or of cycle other in the alternative run."""
        self.effects.append((cycle, call, cycle if other is None else other))

    # AHB program, with the clk_smp cycle that it is estimated to have reached
    def ahb_step(self, op, arg=0, address=0, data=0, mask=0, cost=0):
        self.ahb.append((op, arg, address, data, mask))
        self.clock += cost

    def until(self, cycle):
        self.ahb_step(AHB_UNTIL, 0, cycle)
        self.clock = max(self.clock, cycle) + HCLK_CYCLES

    def deadline(self):
        self.ahb_step(AHB_DEADLINE, 0, self.clock)
        return self.clock

    def cost(self, address, resp):
        if resp == ERROR:
            return ERROR_CYCLES
        return CORE_CYCLES if CONTROL <= address <= ERRORS or address == COMMIT else STAGE_CYCLES

    def write(self, address, data, resp=OKAY, size=2, pipelined=False):
        """A write, with pipelined its address phase in the last data cycle of the step before."""
        self.ahb_step(AHB_WRITE, int(pipelined) << 7 | size << 4 | resp, address, data, 0, self.cost(address, resp))

    def read(self, address, data=0, mask=MASK32, resp=OKAY, size=2):
        self.ahb_step(AHB_READ, size << 4 | resp, address, data, mask, self.cost(address, resp))

    def read_range(self, address, low, high, resp=OKAY):
        self.ahb_step(AHB_RANGE, resp, address, low, high, self.cost(address, resp))

    def hreset(self, count):
        self.ahb_step(AHB_RESET, 0, count, cost=count * HCLK_CYCLES)

    def abort(self, address, write, data, after, length, at_once=False):
        """hresetn low over length hclk edges, from just after the edge that ends wait state number after, or
        with at_once from just after the address edge."""
        self.ahb_step(AHB_ABORT, after << 16 | length << 8 | int(at_once) << 3 | write << 2, address, data,
                      cost=(after + length + 3) * HCLK_CYCLES)

    def unselected(self, address, data, select=False, hready_low=False, idle=False):
        self.ahb_step(AHB_UNSELECTED, int(idle) << 4 | int(hready_low) << 3 | int(select) << 2, address, data,
                      cost=3 * HCLK_CYCLES)


class Replay:
    """The bench's clk_smp process in Python."""

    def __init__(self, run):
        self.run = run
        self.sample = seed_of(run.name, "samples")
        self.noise = seed_of(run.name, "noise")
        self.ins = dict(smp_in_data=0, smp_in_valid=0, bin_in_data=0, bin_in_valid=0, bmap_data=0,
                        bmap_valid=0, rst_n=0)
        self.lanes = [dict(first=0, rate=0, profile=0, origin=0) for _ in range(LANES)]
        self.stream = None
        self.stream_base = 0
        self.offers = []
        self.fall = None

    def bin_of(self, block, index, noise):
        lane = self.lanes[index // 12]
        delay = (lane["first"] + (((block - lane["origin"]) * lane["rate"]) >> 16)) & 0xFFF
        return make_bin(index % 12, 12, True, delay, lane["profile"], noise) & ((1 << 44) - 1)

    def drive(self, t):
        ins = self.ins
        if self.fall is not None and t == self.fall + 4:
            self.sample = xorshift(seed_of(self.run.name, "samples") ^ RESEED)
            self.noise = xorshift(seed_of(self.run.name, "noise") ^ RESEED)
        for _, op, arg, data in self.run.by_cycle.get(t, ()):
            if op == OP_VALID:
                ins["smp_in_valid"] = arg & 1
            elif op == OP_RESET:
                ins["rst_n"] = arg & 1
            elif op == OP_LANE:
                self.lanes[arg & 7] = dict(first=(data >> 48) & 0xFFF, origin=(data >> 32) & 0xFFFF,
                                           rate=signed(data, 32), profile=(arg >> 4) & 15)
            elif op == OP_STREAM:
                self.stream = dict(start=t, blocks=arg)
            elif op == OP_MAP:
                self.offers.append(data & 0xFFFFFF)
            elif op == OP_SCAN and not arg & 1:
                self.offers = []

        data = 0
        for k in range(16):
            self.sample = xorshift(self.sample)
            data |= self.sample << (64 * k)
        ins["smp_in_data"] = data

        ins["bin_in_valid"], ins["bin_in_data"] = 0, 0
        stream = self.stream
        if stream:
            offset = t - stream["start"]
            block, beat = offset // 64, offset % 64
            if stream["blocks"] and block >= stream["blocks"]:
                self.stream = None
                self.stream_base += stream["blocks"]
            elif beat < 48:
                self.noise = xorshift(self.noise)
                low = self.bin_of(self.stream_base + block, 2 * beat, self.noise)
                self.noise = xorshift(self.noise)
                high = self.bin_of(self.stream_base + block, 2 * beat + 1, self.noise)
                ins["bin_in_valid"], ins["bin_in_data"] = 1, high << 44 | low

        ins["bmap_valid"] = int(bool(self.offers))
        ins["bmap_data"] = self.offers[0] if self.offers else 0
        return ins


class Sim:
    """Steps the model under a scenario that reacts to what the model shows."""

    def __init__(self, run, alternative=False):
        self.run = run
        self.model = TopModel(run.block_offset, run.fft_delay)
        self.replay = Replay(run)
        self.alternative = alternative
        self.t = 0
        self.outs = []
        self.ready = 0
        self.stream_at = None
        self.boundary = None       # (cycle, block_count) of the last block boundary seen

    @property
    def now(self):
        return self.t

    @property
    def last(self):
        return self.outs[-1] if self.outs else {}

    def block(self):
        return self.last.get("block_count", 0)

    def step(self):
        t = self.t
        self.run.floor = t
        for cycle, call, other in self.run.effects:
            if (other if self.alternative else cycle) == t:
                call(self.model)
        ins = self.replay.drive(t)
        # The model stands still in scan mode and wakes in the port reset that ends it.
        if self.run.scan and self.run.scan[0] <= t < self.run.scan[1]:
            self.outs.append(dict(self.outs[-1]))
            self.t += 1
            return
        accepted = ins["bmap_valid"] and self.ready
        out = self.model.step(dict(ins), t)
        if accepted:
            self.replay.offers.pop(0)
        rebase = self.run.rebase
        if rebase and self.replay.fall is None and t >= rebase[0] and self.ready and not out["bmap_ready"]:
            self.replay.fall = t
        self.ready = out["bmap_ready"]
        before = self.outs[-1] if self.outs else {"block_count": None, "aligned": 0}
        if out["aligned"] and (not before["aligned"] or out["block_count"] != before["block_count"]):
            self.boundary = (t, out["block_count"])
        self.outs.append(out)
        self.t += 1

    def replay_only(self):
        while self.t < self.run.cycles:
            self.step()

    def play(self, scenario):
        waiting = 0
        script = scenario(self)
        done = False
        while self.t < self.run.cycles:
            while not done:
                if callable(waiting):
                    if not waiting():
                        break
                elif waiting > 0:
                    break
                try:
                    waiting = next(script)
                except StopIteration:
                    done = True
                    break
                if not callable(waiting):
                    waiting = int(waiting)
            self.step()
            if not callable(waiting) and waiting > 0:
                waiting -= 1
        assert done, (self.run.name, "the scenario outlasted the run")
        assert all(max(cycle, other) < self.run.cycles for cycle, _, other in self.run.effects), self.run.name


# EXPECTED STREAMS

def expected(run, sim, alternative=None):
    """Window signatures, bmap_ready changes and alternatives."""
    outs = sim.outs
    fall = sim.replay.fall
    resume = None
    if run.rebase:
        assert fall is not None, (run.name, "the model shows no restart")
        resume = fall + run.rebase[1]

    def suspended(t):
        if run.scan is not None and run.scan[0] <= t < run.scan[2]:
            return True
        return run.rebase is not None and t >= run.rebase[0] and t < resume

    def signatures(outputs):
        rows = []
        hashes = [HASH_START] * LANES
        words = [0] * LANES
        for t in range(run.check_from, run.cycles):
            out = outputs[t]
            if suspended(t):
                hashes = [HASH_START] * LANES
                words = [0] * LANES
                continue
            valid, data = out["smp_out_valid"], out["smp_out_data"]
            for k in range(LANES):
                bit = (valid >> k) & 1
                hashes[k] = fold_lane(hashes[k], bit, (data >> (128 * k)) & ((1 << 128) - 1))
                words[k] += bit
            if (t + 1) % run.window == 0 or t == run.cycles - 1:
                rows.append((t // run.window, list(hashes), list(words)))
                hashes = [HASH_START] * LANES
                words = [0] * LANES
        return rows

    rows = signatures(outs)
    others = []
    skip = {}
    if alternative is not None:
        second = {index: (hashes, words) for index, hashes, words in signatures(alternative)}
        for index, hashes, words in rows:
            for k in range(LANES):
                if index in second and second[index][0][k] != hashes[k]:
                    groups = [group for lane, first, last, group in run.race
                              if lane == k and first // run.window <= index <= last // run.window]
                    if groups:
                        others.append((index, k, groups[0], second[index][0][k]))
                    else:
                        raise SystemExit(f"{run.name}: lane {k} window {index} differs outside a race")
    first = run.check_from // run.window
    table = {index: (hashes, words) for index, hashes, words in rows}
    windows = []
    for index in range(max(table) + 1 if table else 0):
        hashes, words = table.get(index, ([HASH_START] * LANES, [0] * LANES))
        flags = skip.get(index, 0 if index >= first else 0xFF)
        alternatives = sum(1 << k for other_index, k, _, _ in others if other_index == index)
        windows.append((hashes, words, flags | alternatives << 8))

    ready = []
    last = outs[run.check_from]["bmap_ready"]
    for t in range(run.check_from + 1, run.cycles):
        if suspended(t):
            continue
        if outs[t]["bmap_ready"] != last:
            last = outs[t]["bmap_ready"]
            ready.append((t, last))
    return dict(windows=windows, others=others, ready=ready, first_ready=outs[run.check_from]["bmap_ready"],
                fall=fall, resume=resume)


def write_run(run, streams):
    sections = []
    offset = HEADER_WORDS

    def section(rows):
        nonlocal offset
        start = offset
        sections.append(rows)
        offset += len(rows)
        return len(rows), start

    events = []
    for cycle, op, arg, data in sorted(run.events, key=lambda item: item[0]):
        if op == OP_SCAN and arg & 1:
            data = run.scan[2]
        if op == OP_REBASE:
            arg = streams["resume"]
            data = (run.rebase[2] & MASK32) << 32 | streams["fall"]
        events.append(line(cycle, op << 24 | arg, data >> 32, data))
    n_events, o_events = section(events)
    window_rows = []
    for hashes, words, flags in streams["windows"]:
        counts = sum((count & 0xFF) << (8 * k) for k, count in enumerate(words))
        window_rows += [line(*hashes[:4]), line(*hashes[4:]), line(counts >> 32, counts, 0, flags)]
    n_windows, o_windows = section(window_rows)
    n_windows //= 3
    n_ready, o_ready = section([line(t, 0, 0, value) for t, value in streams["ready"]])
    n_others, o_others = section([line(index, lane, group, value) for index, lane, group, value in streams["others"]])
    ahb_rows = [f"{op:02x}{arg & 0xFFFFFF:06x}{address & MASK32:08x}{data & MASK32:08x}{mask & MASK32:08x}"
                for op, arg, address, data, mask in run.ahb + [(AHB_END, 0, 0, 0, 0)]]
    n_ahb, o_ahb = section(ahb_rows)

    sample, noise = seed_of(run.name, "samples"), seed_of(run.name, "noise")
    header = [
        line(TOP_MAGIC, run.cycles, run.check_from, run.window),
        line(sample >> 32, sample, noise >> 32, noise),
        line(n_events, o_events, n_windows, o_windows),
        line(n_ready, o_ready, n_others, o_others),
        line(n_ahb, o_ahb, streams["first_ready"], int(run.throughput)),
        line(), line(), line(),
    ]
    assert offset < 1 << 15, (run.name, offset)
    rows = header + [row for rows in sections for row in rows]
    path = CASES / "top" / f"{run.name}.mem"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("// Generated by tests/gen_top.py.\n" + "\n".join(rows) + "\n")
    return path


# ONUS AND BURSTS

class Onu:
    def __init__(self, number, profile, phase, freq=0):
        self.number = number
        self.profile = profile
        self.phase = phase          # samples, at the stream block origin
        self.freq = freq            # 2^-19 sample per block
        self.origin = None
        self.ready = None           # cycle from which the SRAMs hold its words

    def state(self):
        return state_word(self.phase, self.freq)

    def coefficients(self):
        return coefficient_word(self.profile)


def commit_word(onu, kind, read=False):
    return int(read) << 9 | kind << 8 | onu


def program(sim, onus, at=None):
    """Stage and commit every ONU's coefficients and loop state, one ONU after the other.

    Each ONU gets a deadline in the AHB program, and the model takes its words at that cycle, so no context
    read of the ONU may fall before it. Returns the cycle after the last ONU, and sets each ONU's ready.
    """
    run = sim.run
    run.until(sim.now if at is None else at)
    staged = None
    for onu in sorted(onus, key=lambda item: item.profile):
        if onu.profile != staged:
            word = coefficient_word(onu.profile)
            for index in range(8):
                run.write(COEF_STAGE + 4 * index, (word >> (32 * index)) & MASK32)
            staged = onu.profile
        run.write(COMMIT, commit_word(onu.number, 0))
        word = onu.state()
        run.write(STATE_STAGE, word & MASK32)
        run.write(STATE_STAGE + 4, word >> 32)
        run.write(COMMIT, commit_word(onu.number, 1))
        cycle = run.deadline()
        run.effect(cycle, lambda model, onu=onu: (model.commit(onu.number, 0, onu.coefficients()),
                                                  model.commit(onu.number, 1, onu.state())))
        onu.ready = cycle + 4
    return run.clock + 4


def read_state(sim, onu, at):
    """Read an ONU's loop state back over AHB, expecting what the model reads at that time."""
    run = sim.run
    run.until(at)
    run.write(COMMIT, commit_word(onu, 1, read=True))
    done = run.clock
    run.read(STATE_STAGE, 0, 0)
    run.read(STATE_STAGE + 4, 0, 0)
    run.effect(done, lambda model: model.commit(onu, 1, 0, read=True))
    run.readbacks.append((len(run.ahb) - 2, done, onu))
    return run.clock


def lane_status(out):
    return sum((lane["status"] & 15) << (4 * k) for k, lane in enumerate(out["lanes"]))


def fill_reads(run, outs):
    for index, cycle, what in run.fills:
        op, arg, address, _, mask = run.ahb[index]
        run.ahb[index] = (op, arg, address, what(outs[cycle]), mask)


def fill_readbacks(run, outs):
    for index, cycle, onu in run.readbacks:
        found = next(t for t in range(cycle, len(outs)) if outs[t]["commit_done"] and outs[t]["commit"]["read"]
                     and outs[t]["commit"]["onu"] == onu)
        value = outs[found]["readback_state"]
        # a word that was never written holds whatever the SRAM powered up with, and is not compared
        mask = MASK32 if outs[found]["readback_state_known"] else 0
        for word in range(2):
            op, arg, address, _, _ = run.ahb[index + word]
            run.ahb[index + word] = (op, arg, address, (value >> (32 * word)) & MASK32, mask)


class Plan:
    """Bursts of a scenario, sent to the burst map ahead of their blocks."""

    def __init__(self, sim, lead=3):
        self.sim = sim
        self.lead = lead
        self.entries = []           # (block sent in, block, order, entry)
        self.bins = []              # (block, lane, onu)
        self.ready = {}

    def burst(self, lane, onu, start, blocks, ahead=None):
        """A burst, whose start entry is sent ahead blocks before its block if given, else lead blocks."""
        self.ready[onu.number] = onu.ready
        early = start - (self.lead if ahead is None else ahead)
        self.entries.append((early, start, 1, entry(1, lane, onu.number, start)))
        self.entries.append((start + blocks - self.lead, start + blocks, 0, entry(0, lane, onu.number, start + blocks)))
        self.bins.append((start, lane, onu))
        self.entries.sort(key=lambda item: item[:3])
        self.bins.sort(key=lambda item: item[0])

    def feed(self):
        """One pass: send the entries that are due and set the bins of lanes whose bursts come up."""
        sim = self.sim
        block = sim.block()
        while self.entries and self.entries[0][0] <= block:
            _, due, kind, word = self.entries.pop(0)
            onu = (word >> 12) & 0xFF
            if kind:
                ready = self.ready.get(onu)
                assert ready is None or ready < block_cycle(sim, due - 1), (sim.run.name, onu, due, "not programmed yet")
            sim.run.at(sim.now, OP_MAP, 0, word)
        while self.bins and self.bins[0][0] - self.lead <= block:
            start, lane, onu = self.bins.pop(0)
            lane_bins(sim, lane, onu, start)
        return not self.entries and not self.bins


def stream_block(sim, block):
    """The stream block whose bins belong to a block of the counter."""
    cycle, count = sim.boundary
    return block + sim.run.fft_delay + (cycle - sim.stream_at) // 64 - count


def lane_bins(sim, lane, onu, start):
    block = stream_block(sim, start)
    if onu.origin is None:
        onu.origin = block
    per_block = onu.freq / (1 << 19)
    cycle = max(sim.stream_at + 64 * block, sim.now)
    sim.run.at(cycle, OP_LANE, onu.profile << 4 | lane,
               delay_code(onu.phase) << 48 | (onu.origin & 0xFFFF) << 32 | (rate_code(per_block) & MASK32))


def power_on(sim, stream_at=96, timebase=None):
    """Both resets at once, then the stream, until the core is out of reset."""
    run = sim.run
    run.at(0, OP_RESET, 0)
    run.at(10, OP_RESET, 1)
    run.hreset(4)
    if timebase is not None:
        run.until(60)
        run.write(TIMEBASE, timebase)
    run.at(stream_at - 20, OP_VALID, 1)
    run.at(stream_at, OP_STREAM, 0)
    sim.stream_at = stream_at
    yield lambda: sim.last.get("bmap_ready") == 1


def aligned(sim):
    yield lambda: sim.boundary is not None


def run_plan(plan, until_block=None):
    while not plan.feed() or (until_block is not None and plan.sim.block() < until_block):
        yield 1


def finish(sim, extra=0):
    """Stop the input after the last block and let the lanes drain."""
    stop = sim.now + extra
    sim.run.at(stop, OP_VALID, 0)
    sim.run.cycles = stop + 160
    yield 1


# SCENARIOS

def onu_set(count, first=1, seed="onus"):
    state = seed_of(seed, "onus")
    onus = []
    for number in range(count):
        state = xorshift(state)
        phase = (state & 0xFFFF) / 0x10000 * 4
        freq = signed(state >> 16, 12) * 2
        onus.append(Onu((first + 7 * number) % 256, 1 + (number % 15), round(phase, 3), freq))
    return onus


def block_cycle(sim, block):
    cycle, count = sim.boundary
    return cycle + 64 * (block - count)


def wait_block(sim, block):
    yield lambda: sim.block() >= block


def workload(sim):
    """Bursts with one-block guards on all eight lanes, for throughput and power."""
    run = sim.run
    run.throughput = True
    yield from power_on(sim)
    onus = onu_set(12, seed="workload")
    for number, onu in enumerate(onus):
        onu.profile = 1 + number % 4
    program(sim, onus)
    yield from aligned(sim)
    plan = Plan(sim)
    last = 0
    for lane in range(LANES):
        onu = onus[lane]
        start = (onu.ready - sim.boundary[0]) // 64 + sim.boundary[1] + 3
        for turn in range(3):
            blocks = 4 + (lane + turn) % 4
            plan.burst(lane, onu, start, blocks)
            start += blocks + 1
            onu = onus[(lane + 5 * (turn + 1)) % 12]
            start = max(start, (onu.ready - sim.boundary[0]) // 64 + sim.boundary[1] + 3)
        last = max(last, start)
    yield from run_plan(plan, last + 1)
    yield from finish(sim)


def queued(sim):
    """Two starts queued on every lane, and every write-back read back over AHB. Then three entries for one lane
    taken in three cycles, with none offered after them."""
    run = sim.run
    yield from power_on(sim)
    onus = onu_set(18, first=3, seed="queued")
    ready = program(sim, onus)
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    start = sim.block() + 3
    entries = {lane: [] for lane in range(LANES)}
    for lane in range(LANES):
        first, second = onus[lane], onus[8 + lane]
        blocks = 2 + lane % 3
        entries[lane] = [entry(1, lane, first.number, start), entry(0, lane, first.number, start + blocks),
                         entry(1, lane, second.number, start + blocks + 1),
                         entry(0, lane, second.number, start + blocks + 4)]
        lane_bins(sim, lane, first, start)
    # offered lane by lane in turn, so that no queue is full before every lane holds its second start
    for slot in range(4):
        for lane in range(LANES):
            run.at(sim.now, OP_MAP, 0, entries[lane][slot])
    for lane in range(LANES):
        blocks = 2 + lane % 3
        yield from wait_block(sim, start + blocks - 2)
        lane_bins(sim, lane, onus[8 + lane], start + blocks + 1)
    yield from wait_block(sim, start + 10)
    for onu in onus:
        read_state(sim, onu.number, sim.now)
    at = run.deadline()
    yield lambda: sim.now >= at
    yield from three_queued(sim)
    yield from finish(sim)


def three_queued(sim):
    """Three entries for lane 0 taken in three cycles, then none offered until the first start leaves its queue."""
    run = sim.run
    onus = [Onu(1, 3, 1.2, 200), Onu(2, 5, 2.6, -300)]
    ready = program(sim, onus)
    yield lambda: sim.now >= ready and sim.last.get("bmap_ready") == 1
    start = sim.block() + 4
    for word in (entry(1, 0, 1, start), entry(0, 0, 1, start + 1), entry(1, 0, 2, start + 2)):
        run.at(sim.now, OP_MAP, 0, word)
    lane_bins(sim, 0, onus[0], start)

    # QUEUES BEFORE EACH EDGE
    # The entries queued by lane, the lane of the entry in the port register and bmap_ready, in every cycle.
    scheduler = sim.model.model.scheduler

    def snapshot():
        port = (scheduler.map_entry >> 20) & 7 if scheduler.map_valid else None
        return sim.now, [len(lane.entries) for lane in scheduler.lanes], port, sim.last["bmap_ready"]

    seen = [snapshot()]
    while max(counts[0] for _, counts, _, _ in seen) < 3 or seen[-1][1][0] == 3:
        yield 1
        seen.append(snapshot())

    # An entry in the port register now was accepted in the cycle before, whatever its lane.
    for (_, counts, port, _), (cycle, _, taken, ready) in zip(seen, seen[1:]):
        room = all(count + (port == k) + (taken is not None) <= 3 for k, count in enumerate(counts))
        assert ready == room, (run.name, cycle, "bmap_ready against its rule")
    assert all(ready for _, _, _, ready in seen), (run.name, "bmap_ready fell with three entries queued")

    lane_bins(sim, 0, onus[1], start + 2)
    run.at(sim.now, OP_MAP, 0, entry(0, 0, 2, start + 5))
    yield from wait_block(sim, start + 6)


def moves(sim):
    """One ONU bursting again on its lane, moving to another, and given a new state during a burst."""
    run = sim.run
    yield from power_on(sim)
    onus = onu_set(6, first=40, seed="moves")
    roamer = onus[0]
    ready = program(sim, onus)
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    base = sim.block() + 3
    plan = Plan(sim)
    plan.burst(2, roamer, base, 3)
    plan.burst(2, roamer, base + 4, 3)
    plan.burst(5, roamer, base + 8, 6)
    # Sent before the burst on lane 5 and the commit in it, this start must still read the committed state.
    plan.burst(0, roamer, base + 18, 3, ahead=12)
    for lane, onu in ((1, onus[1]), (3, onus[2]), (6, onus[3])):
        plan.burst(lane, onu, base + 1, 5)
        plan.burst(lane, onus[4 if lane != 3 else 5], base + 8, 4)
    plan.burst(5, onus[4], base + 1, 3)
    committed = Onu(roamer.number, roamer.profile, (roamer.phase + 1.25) % 4, -roamer.freq)
    while sim.block() < base + 10:
        plan.feed()
        yield 1
    # a new state in the middle of the roamer's burst on lane 5 cancels that burst's write-back
    run.until(sim.now)
    word = committed.state()
    run.write(STATE_STAGE, word & MASK32)
    run.write(STATE_STAGE + 4, word >> 32)
    run.write(COMMIT, commit_word(roamer.number, 1))
    run.effect(run.deadline(), lambda model: model.commit(roamer.number, 1, word))
    while sim.block() < base + 14:
        plan.feed()
        yield 1
    read_state(sim, roamer.number, block_cycle(sim, base + 14) + 20)
    assert run.deadline() < block_cycle(sim, base + 17), "the read-back would meet the next burst's context read"
    while sim.block() < base + 23:
        plan.feed()
        yield 1
    beats = [out["lane_inputs"][0]["ctx_data"] for out in sim.outs
             if out["lane_inputs"][0]["ctx_valid"] and out["lane_inputs"][0]["ctx_index"] == 4]
    assert beats == [word], "the early start on lane 0 does not take the committed state"
    for onu in onus:
        read_state(sim, onu.number, sim.now)
    at = run.deadline()
    yield lambda: sim.now >= at
    yield from finish(sim)


def back_to_back(sim):
    """Two ONUs far apart in timing, one right after the other on the same lane."""
    yield from power_on(sim)
    pairs = ((0.2, 1.7), (3.6, 1.1), (0.9, 2.95), (2.4, 0.35))
    onus = []
    for number, (first, second) in enumerate(pairs):
        onus.append(Onu(100 + number, 2 + number, first, 300 * number - 400))
        onus.append(Onu(120 + number, 8 + number, second, -200 * number + 500))
    ready = program(sim, onus)
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    base = sim.block() + 3
    plan = Plan(sim)
    for number in range(len(pairs)):
        lane = (1, 3, 4, 7)[number]
        end = base + 3 + number
        plan.burst(lane, onus[2 * number], base, end - base)
        plan.burst(lane, onus[2 * number + 1], end + 1, 4)
    yield from run_plan(plan, base + 12)
    yield from finish(sim)


def port_reset(sim):
    """rst_n alone in mid-traffic, with an AHB access and a burst-map transfer as it ends."""
    run = sim.run
    yield from power_on(sim, timebase=5 | 1 << 8)
    onus = onu_set(8, first=60, seed="reset")
    ready = program(sim, onus)
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    base = sim.block() + 3
    plan = Plan(sim)
    for lane in range(LANES):
        plan.burst(lane, onus[lane], base + lane % 2, 6)
    yield from run_plan(plan, base + 3)
    yield 37
    # the reset falls in the middle of every burst, with entries still queued
    fall = sim.now
    run.at(fall, OP_RESET, 0)
    run.until(fall + 2)
    run.read(TIMEBASE, resp=ERROR)
    rise = fall + 14
    run.at(rise, OP_RESET, 1)
    # offered through the reset, so it is taken in the first cycle that the core accepts one
    run.at(fall + 4, OP_MAP, 0, entry(1, 2, onus[2].number, 3))
    run.until(rise)
    run.read(STATE_STAGE, 0, 0)
    for _ in range(8):
        run.read(TIMEBASE, 5 | 1 << 8, 0x3F | 0xF << 8, resp=ANY)
    run.read(TIMEBASE, 5 | 1 << 8, 0x3F | 0xF << 8)
    run.deadline()
    yield lambda: sim.now > rise and sim.last.get("bmap_ready") == 1
    yield from aligned_again(sim, rise)
    lane_bins(sim, 2, onus[2], 3)
    run.at(sim.now, OP_MAP, 0, entry(0, 2, onus[2].number, 7))
    plan = Plan(sim)
    for lane in (0, 5, 7):
        plan.burst(lane, onus[lane], 4, 4)
    yield from run_plan(plan, 9)
    yield from finish(sim)


def aligned_again(sim, after):
    yield lambda: sim.boundary is not None and sim.boundary[0] > after


def hclk_reset(sim):
    """hresetn alone in mid-traffic, with an AHB access and a burst-map transfer as it ends, and then rst_n just
    after hresetn."""
    run = sim.run
    yield from power_on(sim, timebase=9)
    onus = onu_set(6, first=80, seed="hreset")
    ready = program(sim, onus)
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    base = sim.block() + 3
    plan = Plan(sim)
    for lane in range(0, LANES, 2):
        plan.burst(lane, onus[lane // 2], base, 7)
    yield from run_plan(plan, base + 2)
    # a core read is cut by hresetn in its data phase, and the next access comes in the first cycle after
    at = sim.now
    run.until(at)
    run.abort(TIMEBASE, 0, 0, 1, 3)
    run.read(TIMEBASE, 9, 0x3F | 0xF << 8)
    run.read(TIMEBASE, 9, 0x3F | 0xF << 8)
    run.write(STATE_STAGE, 0x12345678)
    run.read(STATE_STAGE, 0x12345678)
    run.read(ID, ID_VALUE)
    run.deadline()
    release = at + 7 * HCLK_CYCLES
    run.at(release, OP_MAP, 0, entry(1, 1, onus[4].number, base + 5))
    run.at(release + 1, OP_MAP, 0, entry(0, 1, onus[4].number, base + 8))
    lane_bins(sim, 1, onus[4], base + 5)
    # the handshake works again: a commit and a read of its word
    word = onus[5].state()
    run.until(at + 240)
    run.write(STATE_STAGE, word & MASK32)
    run.write(STATE_STAGE + 4, word >> 32)
    run.write(COMMIT, commit_word(onus[5].number, 1))
    run.write(COMMIT, commit_word(onus[5].number, 1, read=True))
    run.read(STATE_STAGE, word & MASK32)
    run.read(STATE_STAGE + 4, word >> 32)
    run.deadline()

    # A read commit whose answer would reach the slave at the first hclk edge with hresetn low loads nothing. With
    # hresetn one edge later the answer is loaded.
    yield from wait_block(sim, base + 10)
    run.until(sim.now)
    before = 0x0BADCAFE_5EED0001
    for later in (0, 1):
        run.write(STATE_STAGE, before & MASK32)
        run.write(STATE_STAGE + 4, before >> 32)
        run.abort(COMMIT, 1, commit_word(onus[5].number, 1, read=True), COMMIT_WAITS - 1 + later, 2)
        kept = word if later else before
        run.read(STATE_STAGE, kept & MASK32)
        run.read(STATE_STAGE + 4, kept >> 32)
    # hresetn low at the edge that ends a zero-wait staging write: the write does nothing
    run.write(COEF_STAGE + 8, 0x600DF00D)
    run.abort(COEF_STAGE + 8, 1, 0xBAADF00D, 0, 2, at_once=True)
    run.read(COEF_STAGE + 8, 0x600DF00D)
    at = run.deadline()
    yield lambda: sim.now >= at

    # rst_n falling just after hresetn is released, first just after the second clk_smp edge that follows the
    # release, which keeps TIMEBASE, then just before it, which clears TIMEBASE and the model's block offset
    staged = 0x5EED_0A0A
    run.write(STATE_STAGE, staged)
    for late, timebase in ((1, 9), (0, 0)):
        fall = rst_n_after_hresetn(sim, late)
        if not timebase:
            run.effect(fall, lambda model: setattr(model.model, "block_offset", 0))
        run.until(fall + 80)
        run.read(TIMEBASE, timebase, 0x3F | 0xF << 8)
        run.read(STATE_STAGE, staged)
        run.deadline()
        yield lambda: sim.now > fall + 80
    at = run.deadline()
    yield lambda: sim.now >= at
    yield from finish(sim)


def rst_n_after_hresetn(sim, late):
    """An hresetn pulse over three hclk edges, then rst_n low for four cycles. rst_n falls just before the second
    clk_smp edge after the release, or late cycles after that. Returns the cycle in which rst_n falls.

    hresetn rises 1 ns after the hclk edge that the bench takes 0.3 ns after the clk_smp edge of a cycle 5k + 2,
    so the second clk_smp edge after it is that of the cycle three later.
    """
    run = sim.run
    run.deadline()
    edge = hclk_edge(run.clock + 10)
    run.until(edge)
    run.hreset(3)
    fall = edge + 5 * 3 + 3 + late
    run.at(fall, OP_RESET, 0)
    run.at(fall + 4, OP_RESET, 1)
    return fall


def reset_phases(sim):
    """rst_n pulses released at several bin phases, each followed by bursts."""
    run = sim.run
    yield from power_on(sim)
    settle = next(t for t, out in enumerate(sim.outs) if out["bmap_ready"]) - 10
    onus = onu_set(6, first=150, seed="phases")
    ready = program(sim, onus)
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    for number, beat in enumerate((0, 1, 23, 47, 48, 63)):
        # release so that the core leaves reset at this beat of the bin stream
        offset = (sim.now - sim.stream_at) // 64 + 1
        rise = sim.stream_at + 64 * offset + beat - settle
        while rise - 8 <= sim.now:
            rise += 64
        run.at(rise - 8, OP_RESET, 0)
        run.at(rise, OP_RESET, 1)
        yield lambda: sim.now > rise and sim.last.get("bmap_ready") == 1
        yield from aligned_again(sim, rise)
        plan = Plan(sim)
        lanes = (number % 8, (number + 3) % 8, (number + 6) % 8)
        for index, lane in enumerate(lanes):
            plan.burst(lane, onus[(number + index) % len(onus)], 2 + index % 2, 3)
        yield from run_plan(plan, 6)
    yield from finish(sim)


def commit_race(sim):
    """Coefficient commits swept across the context reads of one ONU's bursts."""
    run = sim.run
    yield from power_on(sim)
    background = onu_set(8, first=200, seed="race")
    racer = Onu(17, 3, 1.4, 900)
    ready = program(sim, background + [racer])
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    base = sim.block() + 5
    rounds = 10
    plan = Plan(sim)
    for number in range(rounds):
        start = base + 4 * number
        for lane in range(LANES):
            if lane == number % LANES:
                plan.burst(lane, racer, start, 2)
            else:
                plan.burst(lane, background[lane], start, 2)
    profile = racer.profile
    for number in range(rounds):
        start = base + 4 * number
        while sim.block() < start - 4:
            plan.feed()
            yield 1
        # restore the racer's state during its last burst, which cancels that burst's write-back, so that no
        # choice of coefficients carries into the next round
        word = racer.state()
        run.until(sim.now + 10)
        run.write(STATE_STAGE, word & MASK32)
        run.write(STATE_STAGE + 4, word >> 32)
        run.write(COMMIT, commit_word(racer.number, 1))
        restored = run.deadline()
        assert number == 0 or restored < block_cycle(sim, start - 2), "the state restore misses the racer's burst"
        run.effect(restored, lambda model, word=word: model.commit(racer.number, 1, word))
        # the next coefficients, committed within a few cycles of the context reads of block start - 1
        profile = profile % 15 + 1
        coefficients = coefficient_word(profile)
        for index in range(8):
            run.write(COEF_STAGE + 4 * index, (coefficients >> (32 * index)) & MASK32)
        reads = block_cycle(sim, start - 1) + 16
        target = reads - 12 + 3 * number
        assert run.clock < target, "the coefficients are not staged in time"
        run.until(target)
        run.write(COMMIT, commit_word(racer.number, 0))
        run.deadline()
        run.effect(reads - 40, lambda model, word=coefficients: model.commit(racer.number, 0, word), reads + 60)
        # the racer's loop shows on its lane until the lane's next burst, if there is one
        lane = number % LANES
        later = number + LANES < rounds
        run.race.append((lane, block_cycle(sim, start) - 64,
                         block_cycle(sim, start + 4) + 64 if later else 1 << 30, number))
    yield from run_plan(plan, base + 4 * rounds + 1)
    yield from finish(sim)


def registers(sim):
    """Every register read and written, with the ERROR cases, then the context SRAMs held through scan mode."""
    run = sim.run
    run.at(0, OP_RESET, 0)
    run.at(10, OP_RESET, 1)
    run.hreset(4)
    run.at(76, OP_VALID, 1)
    run.until(60)
    run.read(ID, ID_VALUE)
    run.write(ID, 0xFFFFFFFF)
    run.read(ID, ID_VALUE)
    run.read(CONTROL, 0, 0)
    # TIMEBASE takes its fields only
    run.write(TIMEBASE, 0xFFFFFFFF)
    run.read(TIMEBASE, 0x3F | 0xF << 8, 0x3F | 0xF << 8)
    run.write(TIMEBASE, 21 | 1 << 8)
    run.read(TIMEBASE, 21 | 1 << 8, 0x3F | 0xF << 8)
    run.read(STATUS, 0, 0xFF)
    run.write(STATUS, 0xFFFFFFFF)
    run.read(STATUS, 0, 0xFF)
    run.read(BLOCK_COUNT, 0, 0)
    run.write(BLOCK_COUNT, 0xFFFFFFFF)
    run.read(LANE_STATUS, 0, 0xAAAAAAAA)
    run.write(LANE_STATUS, 0xFFFFFFFF)
    run.read(ERRORS, 0, 0xFF)
    run.write(ERRORS, 0xFF)
    run.read(ERRORS, 0, 0xFF)
    patterns = [0x01234567 * (index + 1) & MASK32 for index in range(10)]
    for index, value in enumerate(patterns):
        run.write(COEF_STAGE + 4 * index, value)
    for index, value in enumerate(patterns):
        run.read(COEF_STAGE + 4 * index, value)
    run.read(COMMIT, 0, 0)
    # words outside the map read as zero and keep nothing
    for address in (0x1C, 0x4C, 0x50, 0x80, 0x3FC, 0xFFC):
        run.write(address, 0xFFFFFFFF)
        run.read(address, 0)
    # only word transfers are taken
    for size in (0, 1, 3):
        run.read(ID, resp=ERROR, size=size)
        run.write(COEF_STAGE, 0xDEADBEEF, resp=ERROR, size=size)
        run.write(TIMEBASE, 0x3F, resp=ERROR, size=size)
    run.read(COEF_STAGE, patterns[0])
    run.read(TIMEBASE, 21 | 1 << 8, 0x3F | 0xF << 8)
    # transfers that the slave must not take
    run.unselected(COEF_STAGE + 4, 0xBAD0BAD0)
    run.unselected(COEF_STAGE + 8, 0xBAD1BAD1, select=True, hready_low=True)
    run.unselected(COEF_STAGE + 12, 0xBAD2BAD2, select=True, idle=True)
    run.read(COEF_STAGE + 4, patterns[1])
    run.read(COEF_STAGE + 8, patterns[2])
    run.read(COEF_STAGE + 12, patterns[3])
    # a coefficient word and a state word through the SRAMs and back
    onu = Onu(77, 5, 2.625, -1234)
    coefficients = onu.coefficients()
    for index in range(8):
        run.write(COEF_STAGE + 4 * index, (coefficients >> (32 * index)) & MASK32)
    state = onu.state()
    run.write(STATE_STAGE, state & MASK32)
    run.write(STATE_STAGE + 4, state >> 32)
    run.write(COMMIT, commit_word(77, 0))
    run.write(COMMIT, commit_word(77, 1))
    for index in range(10):
        run.write(COEF_STAGE + 4 * index, 0)
    run.write(COMMIT, commit_word(77, 0, read=True))
    run.write(COMMIT, commit_word(77, 1, read=True))
    for index in range(8):
        run.read(COEF_STAGE + 4 * index, (coefficients >> (32 * index)) & MASK32, 0xFFFF if index == 7 else MASK32)
    run.read(STATE_STAGE, state & MASK32)
    run.read(STATE_STAGE + 4, state >> 32)
    done = run.deadline()
    run.effect(done, lambda model: (model.commit(77, 0, coefficients), model.commit(77, 1, state)))
    sim.stream_at = done + 40
    run.at(sim.stream_at, OP_STREAM, 0)
    yield lambda: sim.now > sim.stream_at
    yield from aligned(sim)
    # the block counter and status once aligned
    at = sim.now + 10
    run.until(at)
    run.read(STATUS, 1 << 8, 0x1FF)
    run.read_range(BLOCK_COUNT, sim.block(), sim.block() + 2)
    run.read(LANE_STATUS, 0, 0xFFFFFFFF)
    run.fills.append((len(run.ahb) - 1, at + 40, lane_status))
    run.deadline()
    base = sim.block() + 3
    plan = Plan(sim)
    plan.burst(4, onu, base, 3)
    yield from run_plan(plan, base + 1)
    at = sim.now + 10
    run.until(at)
    # lane 4 is in its burst, the others idle
    run.read(LANE_STATUS, 0, 0xFFFFFFFF)
    run.fills.append((len(run.ahb) - 1, at + 40, lane_status))
    run.deadline()
    yield from wait_block(sim, base + 6)
    yield from scan_hold(sim)
    yield from finish(sim)


def scan_hold(sim):
    """Context SRAM words kept through scan mode, in which AHB commits and burst ends would write them."""
    run = sim.run
    onus = onu_set(6, first=110, seed="scan")
    ready = program(sim, onus)
    yield lambda: sim.now >= ready
    base = sim.block() + 3
    plan = Plan(sim)
    for lane in range(4):
        plan.burst(2 * lane, onus[lane], base, 4)
    yield from run_plan(plan, base + 2)

    # The bins stop after one more stream block, so that the block counter runs on alone and the ends of the four
    # bursts fall in scan mode.
    stop = sim.now + (sim.stream_at - sim.now) % 64
    run.at(stop, OP_STREAM, 1)
    yield lambda: sim.now >= stop + 64 and sim.block() >= base + 3
    assert sim.block() == base + 3, "scan mode would begin after the burst ends"
    start = sim.now + 2
    fall = start + 300 * SCAN_CYCLES
    run.scan = (start, fall, fall + 100)
    run.at(start, OP_SCAN, 1)

    # staging writes and commits on scan_clk, answered as they may be
    coefficients = coefficient_word(onus[4].profile % 15 + 1)
    run.until(start + 5)
    for index in range(8):
        run.write(COEF_STAGE + 4 * index, (coefficients >> (32 * index)) & MASK32, resp=ANY)
    run.write(COMMIT, commit_word(onus[4].number, 0), resp=ANY)
    for onu in (onus[5], onus[0]):
        word = Onu(onu.number, onu.profile, (onu.phase + 1.5) % 4, -onu.freq).state()
        run.write(STATE_STAGE, word & MASK32, resp=ANY)
        run.write(STATE_STAGE + 4, word >> 32, resp=ANY)
        run.write(COMMIT, commit_word(onu.number, 1), resp=ANY)
    run.write(COMMIT, commit_word(onus[1].number, 1, read=True), resp=ANY)
    run.ahb_step(AHB_DEADLINE, 0, fall - 10 * SCAN_CYCLES)

    # both resets, the port reset still in scan mode
    run.at(fall, OP_RESET, 0)
    run.at(fall + 20, OP_SCAN, 0)
    run.until(fall + 30)
    run.hreset(4)
    run.at(fall + 60, OP_RESET, 1)

    # every word as it was before scan mode
    run.until(fall + 140)
    for onu in onus:
        read_state(sim, onu.number, run.clock)
        run.write(COMMIT, commit_word(onu.number, 0, read=True))
        word = onu.coefficients()
        for index in range(8):
            run.read(COEF_STAGE + 4 * index, (word >> (32 * index)) & MASK32, 0xFFFF if index == 7 else MASK32)
    done = run.deadline()
    yield lambda: sim.now >= done


def restart(sim):
    """A restart written over AHB while traffic runs."""
    run = sim.run
    yield from power_on(sim)
    onus = onu_set(8, first=180, seed="restart")
    ready = program(sim, onus)
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    base = sim.block() + 3
    plan = Plan(sim)
    for lane in range(LANES):
        plan.burst(lane, onus[lane], base, 9)
    yield from run_plan(plan, base + 3)
    at = sim.now + 7
    run.until(at)
    run.write(CONTROL, 1)
    run.rebase = (at, 96, at + 400)
    run.at(at, OP_REBASE)
    sim.model.restart_at(at + 20)
    yield lambda: sim.replay.fall is not None
    fall = sim.replay.fall
    yield lambda: sim.now > fall + 96
    yield from aligned_again(sim, fall)
    # every lane's divider phase equals the top's, and none ever differed
    at = sim.now
    run.until(at)
    run.read(STATUS, 1 << 8, 0x1FF)
    run.read(ERRORS, 0, 0xFF)
    run.deadline()
    plan = Plan(sim)
    for lane in range(LANES):
        plan.burst(lane, onus[(lane + 3) % LANES], 3 + lane % 2, 4)
    yield from run_plan(plan, 9)
    at = sim.now
    run.until(at)
    run.read(STATUS, 1 << 8, 0x1FF)
    run.read(ERRORS, 0, 0xFF)
    run.deadline()
    yield from finish(sim, 2 * CORE_CYCLES)


def slips(sim):
    """Bursts whose timing drifts through a sample boundary, so that every lane repeats a sample and drains."""
    run = sim.run
    yield from power_on(sim)
    rounds = 12
    onus = []
    for number in range(rounds * LANES):
        turn, lane = divmod(number, LANES)
        # just above a multiple of four samples and drifting down, so the first repeat wraps the offset
        phase = 0.02 + 0.005 * ((turn + lane) % 4)
        freq = -int((0.05 + 0.01 * (lane % 3)) * (1 << 19))
        onus.append(Onu(10 + number, 1 + number % 15, phase, freq))
    steppers = [Onu(10 + LANES * rounds + lane, 1 + lane, 0.1) for lane in range(LANES)]
    # a quarter sample a block, the most the loop's frequency holds, one way on even lanes and the other on odd
    limits = [Onu(10 + LANES * (rounds + 1) + lane, 9 + lane % 7, 1.5, (1 << 17) * (1 - 2 * (lane % 2)))
              for lane in range(LANES)]
    ready = program(sim, onus + steppers + limits)
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    base = sim.block() + 3
    plan = Plan(sim)
    # The last lane sees its first estimate in the third block, so bursts are three blocks long. A gap in the
    # input in each guard block moves the next tagged word to the entry below, so that over the rounds every
    # buffer entry holds a tagged word with a second word behind it.
    depth = sim.model.model.lanes[0].samples.depth
    gap = (4 * 64) % depth + 1
    for turn in range(rounds):
        for lane in range(LANES):
            plan.burst(lane, onus[LANES * turn + lane], base + 4 * turn, 3)
        missing = block_cycle(sim, base + 4 * turn + 3) + 30
        run.at(missing, OP_VALID, 0)
        run.at(missing + gap, OP_VALID, 1)
    # The timing steps back and forth across a sample: a repeat wraps the offset, and the drop that wraps it
    # back finds two words waiting, which the window takes in one cycle.
    start = base + 4 * rounds
    for lane, onu in enumerate(steppers):
        plan.burst(lane, onu, start, 9)
        lane_bins(sim, lane, Onu(onu.number, onu.profile, -0.5), start + 2)
        lane_bins(sim, lane, Onu(onu.number, onu.profile, 0.4), start + 4)
    for lane, onu in enumerate(limits):
        plan.burst(lane, onu, start + 10, 5)
    yield from run_plan(plan, start + 16)
    yield from finish(sim)


def hclk_edge(cycle):
    """The first cycle from cycle on in which the bench's hclk rises, 0.3 ns after the clk_smp edge of 5k + 2."""
    return cycle + (2 - cycle) % 5


def handshake(sim):
    """AHB accesses held behind a slow commit, a commit cut by hresetn, commits dropped by rst_n, and accesses
    refused by rst_n."""
    run = sim.run
    yield from power_on(sim, timebase=7)
    onus = onu_set(8, first=90, seed="handshake")
    spare = [Onu(230 + number, 4 + number, 0.9 + 0.8 * number, 700 * number - 900) for number in range(6)]
    ready = program(sim, onus + spare[4:])
    yield from aligned(sim)
    yield lambda: sim.now >= ready
    # A commit started at the hclk edge of cycle edge executes on the clk_smp side 14 cycles later. With that
    # edge 10 cycles before a block in which all eight lanes end, it executes in cycle 4, as the write-backs
    # begin, and waits for them. Its OKAY returns first, so the staging access after it waits too. Blocks 5
    # apart share that alignment with hclk.
    first = sim.block() + 3
    while (block_cycle(sim, first + 2) - 12) % 5:
        first += 1
    plan = Plan(sim)
    for turn in range(3):
        for lane in range(LANES):
            plan.burst(lane, onus[lane], first + 5 * turn, 2)
    # long enough for every lane's loop to move its state, so that a write-back shows in the SRAM
    for lane in range(LANES):
        plan.burst(lane, onus[lane], first + 13, 4)

    def held_commit(end, onu, kind, word):
        edge = block_cycle(sim, end) - 10
        run.until(edge)
        run.write(COMMIT, commit_word(onu.number, kind))
        run.effect(edge + 15, lambda model: model.commit(onu.number, kind, word))

    # a staging write held behind a state commit
    word = spare[0].state()
    run.write(STATE_STAGE, word & MASK32)
    run.write(STATE_STAGE + 4, word >> 32)
    held_commit(first + 2, spare[0], 1, word)
    run.write(COEF_STAGE + 12, 0x5A5A1234)
    run.read(COEF_STAGE + 12, 0x5A5A1234)
    run.deadline()

    # a staging read held behind a coefficient commit
    coefficients = spare[1].coefficients()
    for index in range(8):
        run.write(COEF_STAGE + 4 * index, (coefficients >> (32 * index)) & MASK32)
    held_commit(first + 7, spare[1], 0, coefficients)
    run.read(COEF_STAGE + 20, (coefficients >> 160) & MASK32)
    run.deadline()

    # A state commit whose request has crossed when hresetn cuts its data phase. It still writes the SRAM, and
    # the first staging access after the reset waits for it.
    word = spare[2].state()
    run.write(STATE_STAGE, word & MASK32)
    run.write(STATE_STAGE + 4, word >> 32)
    edge = block_cycle(sim, first + 12) - 10
    run.until(edge)
    run.abort(COMMIT, 1, commit_word(spare[2].number, 1), 1, 2)
    run.effect(edge + 15, lambda model: model.commit(spare[2].number, 1, word))
    run.write(STATE_STAGE, 0x0BAD0BAD)
    run.read(STATE_STAGE, 0x0BAD0BAD)
    run.read(ID, ID_VALUE)
    run.deadline()

    # A state commit held behind the write-backs of a block when rst_n falls in cycle 10. The core reset begins
    # with seven write-backs written, and drops the eighth and the commit. The access after the COMMIT write
    # takes its address phase in the write's last cycle, so that it waits behind the commit and is released by
    # the drop. rst_n stays low long enough for every access here to meet the core in reset.
    def dropped_commit(end, onu, waiting, cycle):
        word = Onu(onu.number, onu.profile, (onu.phase + 2.5) % 4, -onu.freq).state()
        run.write(STATE_STAGE, word & MASK32)
        run.write(STATE_STAGE + 4, word >> 32)
        held_commit(end, onu, 1, word)
        waiting()
        fall = block_cycle(sim, end) + cycle
        run.at(fall, OP_RESET, 0)
        run.at(fall + 80, OP_RESET, 1)
        return fall

    def staging_then_refused():
        run.write(STATE_STAGE, 0x600D0001, pipelined=True)
        run.write(COMMIT, commit_word(spare[5].number, 1), resp=ERROR)
        run.write(CONTROL, 0, resp=ERROR)
        run.read(STATE_STAGE, 0x600D0001)

    fall = dropped_commit(first + 17, spare[4], staging_then_refused, 10)
    yield from run_plan(plan, first + 17)
    states = sim.model.model.scheduler.state
    before = [states[onu.number] for onu in onus]
    done = run.deadline()
    yield lambda: sim.now > max(done, fall + 160)
    after = [states[onu.number] for onu in onus]
    assert [a != b for a, b in zip(before, after)] == [True] * 7 + [False], "not seven write-backs written"
    run.until(sim.now)
    for onu in onus:
        read_state(sim, onu.number, run.clock)
    done = run.deadline()
    yield lambda: sim.now > done

    # Accesses cut by rst_n. The request of a read leaves at its address edge, that of a write one hclk cycle
    # later, and the clk_smp side executes it four cycles after that, so rst_n falling just after the address
    # edge reaches the core first.
    word = spare[3].state()
    run.write(STATE_STAGE, word & MASK32)
    run.write(STATE_STAGE + 4, word >> 32)
    for number, (write, address, data) in enumerate(((0, TIMEBASE, 0), (1, TIMEBASE, 9 | 2 << 8),
                                                     (1, COMMIT, commit_word(spare[0].number, 1)))):
        edge = hclk_edge(sim.now + 60 + 200 * number)
        run.until(edge)
        fall = edge + 5 + 1 + 2 * write
        run.at(fall, OP_RESET, 0)
        run.at(fall + 10, OP_RESET, 1)
        if write:
            run.write(address, data, resp=ERROR)
        else:
            run.read(address, resp=ERROR)
    yield lambda: sim.now > fall + 100

    # The same with rst_n in cycle 11: every write-back is written and the commit is still dropped. The hclk side
    # does not yet see the reset when the next COMMIT write arrives, so it waits, and is refused once released.
    yield lambda: sim.boundary[0] > fall + 10 and sim.boundary[1] > 0
    end = sim.block() + 6
    while (block_cycle(sim, end) - 12) % 5:
        end += 1
    plan = Plan(sim)
    for lane in range(LANES):
        plan.burst(lane, onus[lane], end - 4, 4)
    fall = dropped_commit(end, spare[5],
                          lambda: run.write(COMMIT, commit_word(spare[4].number, 1), resp=ERROR, pipelined=True), 11)
    yield from run_plan(plan, end)
    before = [states[onu.number] for onu in onus]
    done = run.deadline()
    yield lambda: sim.now > max(done, fall + 160)
    assert all(states[onu.number] != word for onu, word in zip(onus, before)), "not every write-back written"
    for onu in spare[4:]:
        assert sim.model.model.scheduler.state[onu.number] == onu.state(), (onu.number, "state commit not dropped")

    # neither the refused TIMEBASE write nor the refused commits took effect, and only the granted write-backs did
    run.until(sim.now)
    run.read(TIMEBASE, 7, 0x3F | 0xF << 8)
    for onu in spare + onus:
        read_state(sim, onu.number, run.clock)
    run.write(COMMIT, commit_word(spare[1].number, 0, read=True))
    for index in range(8):
        run.read(COEF_STAGE + 4 * index, (coefficients >> (32 * index)) & MASK32, 0xFFFF if index == 7 else MASK32)
    done = run.deadline()
    yield lambda: sim.now >= done
    yield from finish(sim)


def scenarios():
    return {
        "workload": (lambda: TopRun("workload", 9000), workload),
        "reset": (lambda: TopRun("reset", 9000, block_offset=5, fft_delay=1), port_reset),
        "hreset": (lambda: TopRun("hreset", 9000, block_offset=9), hclk_reset),
        "queued": (lambda: TopRun("queued", 9000), queued),
        "moves": (lambda: TopRun("moves", 9000), moves),
        "back_to_back": (lambda: TopRun("back_to_back", 9000), back_to_back),
        "reset_phases": (lambda: TopRun("reset_phases", 9000), reset_phases),
        "commit_race": (lambda: TopRun("commit_race", 9000), commit_race),
        "registers": (lambda: TopRun("registers", 16000, block_offset=21, fft_delay=1), registers),
        "restart": (lambda: TopRun("restart", 9000), restart),
        "slips": (lambda: TopRun("slips", 20000), slips),
        "handshake": (lambda: TopRun("handshake", 12000, block_offset=7), handshake),
    }


def generate(name, dump=None):
    make, scenario = scenarios()[name]
    run = make()
    sim = Sim(run)
    sim.play(scenario)
    alternative = None
    if any(cycle != other for cycle, _, other in run.effects):
        second = Sim(run, alternative=True)
        second.stream_at = sim.stream_at
        second.replay_only()
        alternative = second.outs
    fill_readbacks(run, sim.outs)
    fill_reads(run, sim.outs)
    if dump is not None:
        for t, out in enumerate(sim.outs):
            valid = (out["smp_out_valid"] >> dump) & 1
            data = (out["smp_out_data"] >> (128 * dump)) & ((1 << 128) - 1)
            print(f"{t} {valid} {valid} {data:032x} ready {out['bmap_ready']}")
    streams = expected(run, sim, alternative)
    path = write_run(run, streams)
    words = sum(bin(out["smp_out_valid"]).count("1") for out in sim.outs)
    print(f"{path.relative_to(ROOT)}: {run.cycles} cycles, {len(run.events)} events, {len(run.ahb)} AHB steps, "
          f"{words} valid lane words")


def main():
    parser = argparse.ArgumentParser(description="Write the top bench's cases from the top's reference model.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--dump", type=int, metavar="LANE", help="print one lane's outputs as the bench's +trace does")
    args = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    write_tables(CASES / "tables.mem")
    for name in args.runs or scenarios():
        generate(name, args.dump)


if __name__ == "__main__":
    main()
