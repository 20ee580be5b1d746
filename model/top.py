import copy

LANES = 8
BEATS = 48
LAST_PAIR = 23
FIRST_CYCLE = 31        # reads nothing, and the count wraps to 0
LAST_READ = 29
QUEUE_DEPTH = 4
LAST_CYCLE = 63
REQUEST_CYCLE = 16
READ_SPACING = 4
LAST_BEAT = 4
RELOAD_LEAD = 3         # cycles from beat 0 at the bin pins to the block_cycle reload
RELEASE_EDGES = 20      # edges from the start pulse to core_rst_n rising
START_STAGES = 2        # flops from the start register to a lane's div_start
RESET_STAGES = 2        # flops from core_rst_n to a lane's rst_n

MASK12 = 0xFFF
MASK64 = (1 << 64) - 1
BIN_MASK = (1 << 44) - 1
BEAT_MASK = (1 << 88) - 1


def lowest(bits):
    for k in range(LANES):
        if (bits >> k) & 1:
            return k
    return None


def field(word, index, width):
    return (word >> (index * width)) & ((1 << width) - 1)


class BinReorder:

    def __init__(self):
        # PORT REGISTERS
        self.in_data = 0
        self.in_valid = 0
        self.in_label = 0
        self.rst_n = 0

        # BEATS AND TIMEBASE
        self.beat = BEATS
        self.group = 0
        self.beat0 = 0
        self.aligned = 0
        self.label = 0
        self.det_next = 0

        # GATHER
        self.even_data = 0
        self.odd_data = 0
        self.odd_index = 0
        self.odd_group = 0
        self.pair_late = 0
        self.write_bank = 0

        # REGISTERS SAMPLED ON CLK_DET
        self.pair_data = 0
        self.pair_index = 0
        self.pair_group = 0
        self.pair_bank = 0
        self.pair_write = 0
        self.eligible = 0
        self.det_rst_n = 0

        # READ SCHEDULE
        self.read_active = 0
        self.read_cycle = 0
        self.read_bank = 0
        self.send = 0
        self.lane_load = 0
        self.lane_source = [0] * LANES
        self.data_bank = 0
        self.bin_data = [0] * LANES
        self.bin_valid = 0

        # SRAMS, ram = 4*bank + sram
        self.ram = [[0] * 32 for _ in range(8)]
        self.ram_out = [None] * 8

    def write_word(self, sram):
        group = self.pair_group
        upper = 1 if group == 2 or (group == 1 and sram >= 2) else 0
        last = 1 if group == 2 and sram == 3 else 0
        return (last << 45) | (upper << 44) | ((self.pair_data >> (44 * sram)) & BIN_MASK)

    def det_edge(self):
        # SRAM PORTS
        ram_out = [None] * 8
        for ram in range(8):
            bank, sram = ram >> 2, ram & 3
            write = self.pair_write and self.pair_bank == bank
            step = self.read_cycle - 2 * sram
            lane = step & 7
            read = (self.read_active and 0 <= step <= 23 and (self.send >> lane) & 1
                    and self.read_bank == bank)
            if write:
                ram_out[ram] = self.ram[ram][self.pair_index]
                self.ram[ram][self.pair_index] = self.write_word(sram)
            elif read:
                ram_out[ram] = self.ram[ram][3 * lane + (step >> 3)]

        # SCHEDULE
        reads = 0
        sources = [0] * LANES
        for lane in range(LANES):
            step = self.read_cycle - lane
            if (self.read_active and (self.send >> lane) & 1 and step >= 0 and step % 2 == 0
                    and step // 2 <= 11):
                reads |= 1 << lane
            sources[lane] = (step >> 1) & 3

        start = self.pair_write and self.pair_index == LAST_PAIR
        if not self.det_rst_n:
            read_active = 0
        elif start:
            read_active = 1
        elif self.read_cycle == LAST_READ:
            read_active = 0
        else:
            read_active = self.read_active
        self.data_bank = self.read_bank
        if start:
            self.read_cycle = FIRST_CYCLE
            self.read_bank = self.pair_bank
            self.send = self.eligible
        elif self.read_active:
            self.read_cycle = (self.read_cycle + 1) & 31
        self.read_active = read_active

        self.lane_load = reads if self.det_rst_n else 0
        self.lane_source = sources
        self.ram_out = ram_out

    def step(self, ins, det_edge):
        if det_edge:
            self.det_edge()

        take = self.in_valid and self.beat != BEATS
        first = take and self.beat == 0
        odd = take and (self.beat & 1)
        slot = not self.det_next
        ready = odd or self.pair_late
        number = self.beat >> 1 if odd else self.odd_index
        rst_n = self.rst_n
        new = {}

        # BEATS AND TIMEBASE
        if not rst_n:
            new["beat"] = BEATS
        elif not self.in_valid:
            new["beat"] = 0
        elif take:
            new["beat"] = self.beat + 1
        if not self.in_valid:
            new["group"] = 0
        elif odd:
            new["group"] = 0 if self.group == 2 else self.group + 1
        new["beat0"] = 1 if rst_n and first else 0
        new["aligned"] = 1 if rst_n and (self.aligned or first) else 0
        if first:
            new["label"] = self.in_label
        new["det_next"] = (0 if self.det_next else 1) if rst_n else ins["core_rst_n"]

        # GATHER
        if self.beat & 1:
            new["odd_data"] = self.in_data
        else:
            new["even_data"] = self.in_data
        if odd:
            new["odd_index"] = self.beat >> 1
            new["odd_group"] = self.group
        new["pair_late"] = 1 if rst_n and odd and self.det_next else 0
        if not rst_n:
            new["write_bank"] = 0
        elif slot and ready and number == LAST_PAIR:
            new["write_bank"] = 1 - self.write_bank

        # LANE REGISTERS, on the quiet edge after a read
        if slot:
            new["bin_valid"] = self.lane_load if rst_n else 0
        if slot and rst_n:
            bin_data = list(self.bin_data)
            for lane in range(LANES):
                if (self.lane_load >> lane) & 1:
                    word = self.ram_out[4 * self.data_bank + self.lane_source[lane]]
                    if word is None:
                        raise AssertionError("lane %d loads an idle SRAM" % lane)
                    bin_data[lane] = word
            new["bin_data"] = bin_data

        # REGISTERS SAMPLED ON CLK_DET
        if slot:
            new["pair_data"] = ((self.odd_data if self.pair_late else self.in_data) << 88) | self.even_data
            if ready:
                new["pair_index"] = number
                new["pair_group"] = self.group if odd else self.odd_group
                new["pair_bank"] = self.write_bank
            new["pair_write"] = 1 if rst_n and ready else 0
            eligible = 0
            for lane in range(LANES):
                since = (self.label - ins["lane_start_block"][lane]) & MASK12
                if (ins["lane_active"] >> lane) & 1 and not since & 0x800:
                    eligible |= 1 << lane
            new["eligible"] = eligible
            new["det_rst_n"] = rst_n

        # PORT REGISTERS
        new["in_data"] = ins["bin_in_data"] & BEAT_MASK
        new["in_valid"] = ins["bin_in_valid"] & 1
        new["in_label"] = (ins["block_count"] - ins["fft_delay"]) & MASK12
        new["rst_n"] = ins["core_rst_n"]
        self.__dict__.update(new)


class BurstLane:

    def __init__(self):
        self.entries = []
        self.loaded = 0
        self.due = 0
        self.head_stable = 0
        self.requested = 0
        self.armed = 0
        self.armed_onu = 0
        self.wb_pending = 0
        self.wb_onu = 0
        self.start_fire = 0
        self.end_fire = 0
        self.burst_start = 0
        self.burst_end = 0
        self.active = 0
        self.start_block = 0
        self.ctx_data = 0
        self.ctx_valid = 0
        self.ctx_index = 0

    def head(self):
        return self.entries[0] if self.entries else None

    def events(self, boundary):
        head = self.head()
        ready = head is not None and self.head_stable and self.due
        start = ready and head[0] == 1
        end = ready and head[0] == 0
        return start, boundary and start and self.loaded, boundary and end


class BurstScheduler:

    def __init__(self):
        self.rst_n = 0

        # BURST MAP PORT
        self.map_entry = 0
        self.map_valid = 0
        self.bmap_ready = 0

        # BLOCK TIMEBASE
        self.block_cycle = 0
        self.block_count = 0
        self.next_block = 0
        self.before_first = 1

        # ARBITRATION AND SRAM PORT
        self.read_wait = 0
        self.commit_taken = 0
        self.op_context = 0
        self.op_commit = 0
        self.op_commit_read = 0
        self.op_read_lane = 0
        self.op_read_onu = 0
        self.op_wb_lane = 0
        self.coef_ce = 0
        self.coef_we = 0
        self.state_ce = 0
        self.state_we = 0

        # DATA STAGE AND CAPTURE
        self.data_context = 0
        self.data_commit = 0
        self.data_commit_read = 0
        self.data_lane = 0
        self.ctx_word = 0
        self.commit_done = 0
        self.readback_coef = 0
        self.readback_state = 0
        self.readback_state_known = False

        # CONTEXT BEATS
        self.beat_run = 0
        self.beat_count = 0
        self.beat_lane = 0
        self.beat_valid = 0
        self.beat_select = 0
        self.beat_index = 0
        self.beat_data = 0

        # SRAMS
        self.coef = [0] * 256
        self.state = [0] * 256
        self.coef_out = None
        self.state_out = None
        # The SRAMs power up with no defined content: a word is known once written.
        self.coef_written = [False] * 256
        self.state_written = [False] * 256
        self.coef_out_known = False
        self.state_out_known = False

        self.lanes = [BurstLane() for _ in range(LANES)]

    def step(self, ins, commit):
        rst_n = self.rst_n
        lanes = self.lanes
        aligned = ins["aligned"]
        beat0 = ins["beat0"]
        offset = ins["block_offset"]

        # TIMEBASE DECODE
        boundary = aligned and self.block_cycle == LAST_CYCLE
        window = aligned and not self.before_first and self.block_cycle == REQUEST_CYCLE
        events = [lane.events(boundary) for lane in lanes]

        # BURST MAP ROOM, from the counts before this edge
        room = True
        taken = 1 if ins["bmap_valid"] and self.bmap_ready else 0    # accepted at this edge, whatever its lane
        for k, lane in enumerate(lanes):
            waiting = 1 if self.map_valid and (self.map_entry >> 20) & 7 == k else 0
            room = room and len(lane.entries) + waiting + taken <= 3

        # ARBITRATION
        requests = sum(lane.requested << k for k, lane in enumerate(lanes))
        pending = sum(lane.wb_pending << k for k, lane in enumerate(lanes))
        read_grant = self.read_wait == 0 and requests != 0
        read_lane = lowest(requests) if read_grant else None
        wb_grant = not read_grant and pending != 0
        wb_lane = lowest(pending) if wb_grant else None
        commit_grant = bool(not read_grant and pending == 0 and commit["valid"]
                            and not self.commit_taken)
        state_commit = commit_grant and commit["kind"] and not commit["read"]
        read_onu = lanes[lowest(requests)].head()[1] if requests else 0

        # SRAM ADDRESS AND WRITE DATA, chosen after the registered grant
        ram_addr = commit["onu"] if self.op_commit else 0
        state_wdata = commit["state"] if self.op_commit else 0
        if self.op_context:
            ram_addr |= self.op_read_onu
        for k, lane in enumerate(lanes):
            if (self.op_wb_lane >> k) & 1:
                ram_addr |= lane.wb_onu
                state_wdata |= field(ins["state_data"], k, 64)

        # WRITE-BACK ORDER
        # Every write-back of a block's ends is written before its first context read, which takes the SRAM's word.
        if self.op_context:
            for k, lane in enumerate(lanes):
                if lane.wb_pending and lane.wb_onu == self.op_read_onu:
                    raise AssertionError("context read of ONU %d with its write-back pending on lane %d"
                                         % (self.op_read_onu, k))

        # SRAMS
        coef_out = None
        state_out = None
        coef_out_known = self.coef_out_known
        state_out_known = self.state_out_known
        if self.coef_ce:
            coef_out = self.coef[ram_addr]
            coef_out_known = self.coef_written[ram_addr]
            if self.coef_we:
                self.coef[ram_addr] = commit["coef"]
                self.coef_written[ram_addr] = True
        if self.state_ce:
            state_out = self.state[ram_addr]
            state_out_known = self.state_written[ram_addr]
            if self.state_we:
                self.state[ram_addr] = state_wdata
                self.state_written[ram_addr] = True

        # CAPTURE
        ctx_word = self.ctx_word
        if self.data_context:
            if self.coef_out is None or self.state_out is None:
                raise AssertionError("context read of an idle SRAM")
            if not (self.coef_out_known and self.state_out_known):
                raise AssertionError("context read of a word never written")
            ctx_word = (self.state_out << 256) | self.coef_out
        if self.data_commit and self.data_commit_read:
            self.readback_coef = self.coef_out
            self.readback_state = self.state_out
            self.readback_state_known = self.state_out_known
        self.commit_done = self.data_commit if rst_n else 0

        # LANES, with the beat register as it stands before this edge
        pushed = None
        if self.map_valid:
            entry = self.map_entry
            pushed = ((entry >> 20) & 7, ((entry >> 23) & 1, (entry >> 12) & 0xFF, entry & MASK12))
        for k, lane in enumerate(lanes):
            head_start, fire_start, fire_end = events[k]
            head = lane.head()
            lane.due = 1 if head is not None and head[2] == self.next_block else 0
            pushing = pushed is not None and pushed[0] == k
            lane.head_stable = 0 if (fire_start or fire_end) or (pushing and not lane.entries) else 1
            beat_here = self.beat_valid and (self.beat_select >> k) & 1
            capture = (ins["state_valid"] >> k) & 1 and lane.armed
            disarm = state_commit and lane.armed and lane.armed_onu == commit["onu"]
            grant = read_grant and read_lane == k
            start_fire, end_fire = lane.start_fire, lane.end_fire

            if fire_start or fire_end:
                lane.entries = lane.entries[1:]
            if pushing:
                if len(lane.entries) == QUEUE_DEPTH:
                    raise AssertionError("lane %d: push into a full queue" % k)
                lane.entries = lane.entries + [pushed[1]]
            if not rst_n:
                lane.entries = []

            if grant:
                lane.armed_onu = head[1]
            if capture:
                lane.wb_onu = lane.armed_onu
            if not rst_n:
                lane.requested = lane.loaded = lane.armed = lane.wb_pending = 0
            else:
                if grant:
                    lane.requested = 0
                elif window and head_start and not lane.loaded:
                    lane.requested = 1
                if grant:
                    lane.loaded = 1
                elif fire_start:
                    lane.loaded = 0
                if grant:
                    lane.armed = 1
                elif capture or disarm:
                    lane.armed = 0
                keep = lane.wb_pending and not (wb_grant and wb_lane == k)
                lane.wb_pending = 1 if (capture and not disarm) or keep else 0

            if start_fire:
                lane.start_block = self.block_count
            if not rst_n:
                lane.start_fire = lane.end_fire = lane.burst_start = lane.burst_end = 0
                lane.active = 0
                lane.ctx_valid = 0
            else:
                lane.start_fire = 1 if fire_start else 0
                lane.end_fire = 1 if fire_end else 0
                lane.burst_start = start_fire
                lane.burst_end = end_fire
                if start_fire:
                    lane.active = 1
                elif end_fire:
                    lane.active = 0
                lane.ctx_valid = 1 if beat_here else 0
            if beat_here:
                lane.ctx_data = self.beat_data
                lane.ctx_index = self.beat_index

        # CONTEXT BEATS
        self.beat_valid = self.beat_run if rst_n else 0
        self.beat_select = self.beat_lane
        self.beat_index = self.beat_count
        self.beat_data = field(self.ctx_word, 4 if self.beat_count & 4 else self.beat_count & 3, 64)
        if not rst_n:
            beat_run = 0
        elif self.data_context:
            beat_run = 1
        elif self.beat_count == LAST_BEAT:
            beat_run = 0
        else:
            beat_run = self.beat_run
        if self.data_context:
            self.beat_count = 0
            self.beat_lane = self.data_lane
        elif self.beat_run and self.beat_count != LAST_BEAT:
            self.beat_count += 1
        self.beat_run = beat_run
        self.ctx_word = ctx_word

        # DATA STAGE
        self.data_context = self.op_context if rst_n else 0
        self.data_commit = self.op_commit if rst_n else 0
        self.data_commit_read = self.op_commit_read
        self.data_lane = self.op_read_lane

        # SRAM PORT REGISTERS
        if not rst_n:
            self.op_context = self.op_commit = self.coef_ce = self.state_ce = 0
            self.op_read_lane = self.op_wb_lane = 0
        else:
            self.op_read_lane = (1 << read_lane) if read_grant else 0
            self.op_wb_lane = (1 << wb_lane) if wb_grant else 0
            self.op_context = 1 if read_grant else 0
            self.op_commit = 1 if commit_grant else 0
            self.coef_ce = 1 if read_grant or (commit_grant and (commit["read"] or not commit["kind"])) else 0
            self.state_ce = 1 if read_grant or wb_grant or (
                commit_grant and (commit["read"] or commit["kind"])) else 0
        self.coef_we = 1 if commit_grant and not commit["read"] and not commit["kind"] else 0
        self.state_we = 1 if wb_grant or state_commit else 0
        self.op_commit_read = commit["read"]
        self.op_read_onu = read_onu

        if not rst_n:
            self.read_wait = 0
            self.commit_taken = 0
        else:
            if read_grant:
                self.read_wait = READ_SPACING
            elif self.read_wait:
                self.read_wait -= 1
            if commit_grant:
                self.commit_taken = 1
            elif not commit["valid"]:
                self.commit_taken = 0

        # BLOCK TIMEBASE
        if not rst_n:
            self.block_cycle = 0
            self.block_count = 0
            self.next_block = 0
            self.before_first = 1
        else:
            if beat0:
                self.block_cycle = (RELOAD_LEAD - offset) & 63
            elif aligned:
                self.block_cycle = (self.block_cycle + 1) & 63
            if boundary:
                self.block_count = self.next_block
                self.next_block = (self.next_block + 1) & MASK12
                self.before_first = 0
            elif beat0 and self.before_first and offset < 4:
                self.next_block = 1
                self.before_first = 0

        # BURST MAP PORT
        self.map_valid = 1 if rst_n and ins["bmap_valid"] and self.bmap_ready else 0
        self.map_entry = ins["bmap_data"]
        self.bmap_ready = 1 if ins["core_rst_n"] and room else 0

        self.coef_out = coef_out
        self.state_out = state_out
        self.coef_out_known = coef_out_known
        self.state_out_known = state_out_known
        self.rst_n = ins["core_rst_n"]


class SamplePath:

    def __init__(self):
        self.lane_smp_in_data = 0
        self.lane_smp_in_valid = 0
        self.smp_out_data = 0
        self.smp_out_valid = 0

    def step(self, ins, lane_out):
        self.lane_smp_in_data = ins["smp_in_data"]
        self.lane_smp_in_valid = ins["smp_in_valid"]
        data = 0
        valid = 0
        for k, out in enumerate(lane_out):
            data |= (out["smp_out_data"] & ((1 << 128) - 1)) << (128 * k)
            valid |= (out["smp_out_valid"] & 1) << k
        self.smp_out_data = data
        self.smp_out_valid = valid if ins["core_rst_n"] else 0


def lane_outputs_at_rest():
    return {"state_data": 0, "state_valid": 0, "div_phase": 0, "status": 0, "smp_out_valid": 0,
            "smp_out_data": 0, "scan_out": 0, "out_mu": 0, "out_base": 0, "nco_updates": 0}


class Top:
    """tr_top without its AHB side, one clk_smp edge a step."""

    def __init__(self, eb_depth=12, block_offset=0, fft_delay=0, lane=None):
        if lane is None:
            from lane import Lane as lane
        self.block_offset = block_offset
        self.fft_delay = fft_delay
        self.bins = BinReorder()
        self.scheduler = BurstScheduler()
        self.samples = SamplePath()
        self.lanes = [lane(eb_depth) for _ in range(LANES)]
        self.lane_out = [lane_outputs_at_rest() for _ in range(LANES)]

        # START SEQUENCE
        # The model starts in reset. rise is the first cycle with core_rst_n
        # high after the last reset; every divider count is 0 in that cycle.
        self.cycle = 0
        self.rise = None
        self.core_history = [0] * RESET_STAGES
        self.reset_lanes = copy.deepcopy(self.lanes)
        self.reset_out = list(self.lane_out)
        self.reset_inputs = []

        # COMMIT REQUEST, held as the AHB side holds it
        self.commits = []
        self.commit_active = None
        self.commit_hold_low = 0
        self.commit_done_seen = 0

    def write_coef(self, onu, word256):
        self.scheduler.coef[onu & 0xFF] = word256 & ((1 << 256) - 1)

    def write_state(self, onu, word64):
        self.scheduler.state[onu & 0xFF] = word64 & MASK64

    def commit(self, onu, kind, data, read=False):
        self.commits.append({
            "onu": onu & 0xFF, "kind": kind & 1, "read": 1 if read else 0,
            "coef": 0 if kind else data & ((1 << 256) - 1),
            "state": data & MASK64 if kind else 0,
        })

    def det_edge_after(self, cycle):
        if self.rise is None:
            return cycle % 2 == 1
        return (cycle - self.rise) % 2 == 1

    def div_phase(self, cycle):
        if self.rise is None:
            return cycle & 3
        return (cycle - self.rise) & 3

    def lane_inputs(self, lane_rst_n):
        inputs = []
        for k in range(LANES):
            lane = self.scheduler.lanes[k]
            inputs.append({
                "smp_in_data": field(self.samples.lane_smp_in_data, k, 128),
                "smp_in_valid": self.samples.lane_smp_in_valid,
                "bin_data": self.bins.bin_data[k],
                "bin_valid": (self.bins.bin_valid >> k) & 1,
                "ctx_data": lane.ctx_data,
                "ctx_valid": lane.ctx_valid,
                "ctx_index": lane.ctx_index,
                "burst_start": lane.burst_start,
                "burst_end": lane.burst_end,
                "div_start": 0,
                "rst_n": lane_rst_n,
                "scan_mode": 0,
                "scan_en": 0,
                "scan_in": 0,
            })
        return inputs

    def replay_reset(self):
        # The start edge is known only when core_rst_n rises, so the lanes
        # run again over the reset with div_start in its place. The div_phase
        # that they gave during the reset can differ from this replay.
        start = self.cycle - RELEASE_EDGES + START_STAGES
        self.lanes = self.reset_lanes
        out = self.reset_out
        for cycle, inputs in self.reset_inputs:
            out = []
            for k in range(LANES):
                lane_ins = dict(inputs[k])
                lane_ins["div_start"] = 1 if cycle == start else 0
                out.append(self.lanes[k].step(lane_ins))
        self.reset_inputs = []
        return out

    def commit_request(self, core):
        # a commit written while the core is in reset is refused
        if not core:
            self.commits = []
        if self.commit_active is None:
            if self.commit_hold_low:
                self.commit_hold_low = 0
            elif self.commits:
                self.commit_active = self.commits.pop(0)
        if self.commit_active is None:
            return {"valid": 0, "onu": 0, "kind": 0, "read": 0, "coef": 0, "state": 0}
        request = dict(self.commit_active)
        request["valid"] = 1
        return request

    def commit_answer(self, core, previous, done):
        # commit_valid stays high in the cycle with commit_done and is low in
        # the next one, before the following commit.
        if self.commit_active is not None and self.commit_done_seen:
            self.commit_active = None
            self.commit_hold_low = 1
        self.commit_done_seen = done

        # The second cycle of a core reset drops the commit in flight for good. It is written only if the SRAM
        # port had granted it by the first cycle, and a read commit then loads nothing.
        if not core and not previous:
            self.commit_active = None
            self.commit_hold_low = 0
            self.commit_done_seen = 0

    def step(self, ins):
        core = ins.get("core_rst_n", 1) & 1
        cycle = self.cycle
        previous = self.core_history[-1]

        # RESET AND START
        if not core and previous:
            self.reset_lanes = copy.deepcopy(self.lanes)
            self.reset_out = list(self.lane_out)
            self.reset_inputs = []
        if core and not previous:
            self.rise = cycle
            self.lane_out = self.replay_reset()
        det_edge = self.det_edge_after(cycle)

        # LANES
        lane_ins = self.lane_inputs(self.core_history[0])
        if not core:
            self.reset_inputs.append((cycle, lane_ins))
        lane_now = self.lane_out
        lane_next = [self.lanes[k].step(lane_ins[k]) for k in range(LANES)]

        # UNITS
        commit = self.commit_request(core)
        bins = self.bins
        scheduler = self.scheduler
        lane_active = sum(lane.active << k for k, lane in enumerate(scheduler.lanes))
        lane_start = [lane.start_block for lane in scheduler.lanes]
        state_data = 0
        state_valid = 0
        for k, out in enumerate(lane_now):
            state_data |= (out["state_data"] & MASK64) << (64 * k)
            state_valid |= (out["state_valid"] & 1) << k
        block_count = scheduler.block_count
        beat0, aligned = bins.beat0, bins.aligned

        self.samples.step({
            "smp_in_data": ins.get("smp_in_data", 0),
            "smp_in_valid": ins.get("smp_in_valid", 0) & 1,
            "core_rst_n": core,
        }, lane_now)
        bins.step({
            "core_rst_n": core,
            "bin_in_data": ins.get("bin_in_data", 0),
            "bin_in_valid": ins.get("bin_in_valid", 0) & 1,
            "block_count": block_count,
            "lane_active": lane_active,
            "lane_start_block": lane_start,
            "fft_delay": self.fft_delay & 0xF,
        }, det_edge)
        scheduler.step({
            "core_rst_n": core,
            "bmap_data": ins.get("bmap_data", 0) & 0xFFFFFF,
            "bmap_valid": ins.get("bmap_valid", 0) & 1,
            "beat0": beat0,
            "aligned": aligned,
            "block_offset": self.block_offset & 63,
            "state_data": state_data,
            "state_valid": state_valid,
        }, commit)

        self.commit_answer(core, previous, scheduler.commit_done)

        self.lane_out = lane_next
        self.core_history = self.core_history[1:] + [core]
        self.cycle += 1
        return self.outputs(commit)

    def outputs(self, commit):
        scheduler = self.scheduler
        return {
            "smp_out_data": self.samples.smp_out_data,
            "smp_out_valid": self.samples.smp_out_valid,
            "bmap_ready": scheduler.bmap_ready,
            "block_count": scheduler.block_count,
            "aligned": self.bins.aligned,
            "beat0": self.bins.beat0,
            "commit_done": scheduler.commit_done,
            "readback_coef": scheduler.readback_coef,
            "readback_state": scheduler.readback_state,
            "readback_state_known": scheduler.readback_state_known,
            "div_phase": self.div_phase(self.cycle),
            "lane_active": sum(lane.active << k for k, lane in enumerate(scheduler.lanes)),
            "lane_start_block": [lane.start_block for lane in scheduler.lanes],
            "lane_inputs": self.lane_inputs(self.core_history[0]),
            "lanes": self.lane_out,
            "nco_updates": [out.get("nco_updates", 0) for out in self.lane_out],
            "out_base": [out.get("out_base", 0) for out in self.lane_out],
            "out_mu": [out.get("out_mu", 0) for out in self.lane_out],
            "commit": commit,
        }
