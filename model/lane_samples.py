SLIP_DROP = 1
SLIP_REPEAT = 2

COMPONENTS = 4
SAMPLES = 4
HISTORY = 4
ROW = 7
LACK_MAX = 7
INNER_STAGES = 3


def sample_of(word, component, index):
    value = (word >> (32 * component + 8 * index)) & 0xFF
    return value - 256 if value >= 128 else value


def farrow(xm, x0, x1, x2, mu):
    a = x2 - x1 - x0 + xm
    b = -x2 + 3 * x1 - x0 - xm
    p1 = a * mu + b * 256
    q = p1 >> 4
    r = q * mu + x0 * 8192 + 4096
    return min(max(r >> 13, -128), 127)


IDLE = {"valid": 0, "rows": None, "mu": 0, "base": -1, "data": 0}


class SamplePath:

    def __init__(self, eb_depth=12):
        if not 4 <= eb_depth <= 12:
            raise ValueError("EB_DEPTH must be 4 to 12")
        self.depth = eb_depth

        # PORT REGISTERS
        self.port_data = 0
        self.port_valid = 0
        self.port_end = 0
        self.port_live = 0

        # ELASTIC BUFFER
        self.entries = [(0, 0, -1)] * eb_depth    # word, burst-end tag, input word index
        self.write_at = 0
        self.read_at = 0
        self.level = 0
        self.written = 0
        self.overflow = 0
        self.draining = 0
        self.end_pending = 0

        # WINDOW
        self.history = [(0, -1)] * HISTORY        # word and its index, oldest first
        self.offset = 0
        self.mu = 0
        self.lack = HISTORY
        self.filled = 0

        # SELECT REGISTER, FARROW STAGES AND OUTPUT REGISTER
        self.select_register = dict(IDLE)
        self.farrow_stages = [dict(IDLE) for _ in range(INNER_STAGES)]
        self.output_register = dict(IDLE)

    # WINDOW

    def sample_window(self, ins):
        offset = self.offset
        mu = self.mu
        carry = 0
        if ins.get("nco_load", 0):
            offset = ins.get("nco_offset", 0) & 3
            mu = ins.get("nco_mu", 0) & 0xFF
        elif ins.get("nco_valid", 0):
            mu = ins.get("nco_mu", 0) & 0xFF
            slip = ins.get("nco_slip", 0) & 3
            if slip == SLIP_DROP:
                carry = 1 if offset == 3 else 0
                offset = (offset + 1) % 4
            elif slip == SLIP_REPEAT:
                carry = -1 if offset == 0 else 0
                offset = (offset - 1) % 4

        need = max(self.lack, 1) + carry
        take = min(need, self.level, 2)
        lack = min(need - take, LACK_MAX)
        return take, offset, mu, lack

    def tap_select(self):
        rows = []
        for component in range(COMPONENTS):
            row = []
            for position in range(3 + self.offset, 3 + self.offset + ROW):
                word = self.history[position // 4][0]
                row.append(sample_of(word, component, position % 4))
            rows.append(row)
        return {
            "valid": 1 if self.lack == 0 and self.filled == HISTORY else 0,
            "rows": rows,
            "mu": self.mu,
            "base": 4 * self.history[1][1] + self.offset,
            "data": 0,
        }

    # ELASTIC BUFFER

    def sample_buffer(self, take):
        depth = self.depth
        given = []
        reads = 0
        if take:
            # a pair gives both words, a drain gives the second and skips the head
            reads = 2 if take == 2 or self.draining else 1
            passed = [self.entries[(self.read_at + k) % depth] for k in range(reads)]
            given = passed[reads - take:]
            self.read_at = (self.read_at + reads) % depth

        full = self.level == depth
        request = self.port_valid and self.port_live
        tag = (self.port_end and self.port_live) or self.end_pending
        written = 0
        if request and full and not take:
            self.overflow = 1
        elif request:
            self.entries[self.write_at] = (self.port_data, 1 if tag else 0, self.written)
            self.write_at = (self.write_at + 1) % depth
            self.written += 1
            written = 1
        self.end_pending = 1 if tag and not written else 0

        self.level = self.level + written - reads
        tagged = take and any(entry[1] for entry in passed)
        self.draining = 1 if (self.draining or tagged) and self.level >= 2 else 0
        return given

    # FARROW BANK

    def farrow_bank(self, entry):
        data = 0
        if entry["valid"]:
            for component in range(COMPONENTS):
                row = entry["rows"][component]
                for index in range(SAMPLES):
                    xm, x0, x1, x2 = row[index:index + 4]
                    y = farrow(xm, x0, x1, x2, entry["mu"])
                    data |= (y & 0xFF) << (32 * component + 8 * index)
        return dict(entry, data=data)

    # RESET

    def reset(self):
        self.read_at = 0
        self.write_at = 0
        self.level = 0
        self.written = 0
        self.overflow = 0
        self.draining = 0
        self.end_pending = 0
        self.offset = 0
        self.mu = 0
        self.lack = HISTORY
        self.filled = 0
        self.select_register = dict(IDLE)
        self.farrow_stages = [dict(IDLE) for _ in range(INNER_STAGES)]
        self.output_register = dict(IDLE)

    # ONE CLOCK EDGE

    def step(self, ins):
        selected = self.tap_select()
        output = self.farrow_bank(self.farrow_stages[-1])

        if ins.get("lane_rst_n", 1):
            take, offset, mu, lack = self.sample_window(ins)
            given = self.sample_buffer(take)
            if take:
                self.history = self.history[take:] + [(entry[0], entry[2]) for entry in given]
                self.filled = min(self.filled + take, HISTORY)
            self.offset = offset
            self.mu = mu
            self.lack = lack
            self.farrow_stages = [self.select_register] + self.farrow_stages[:-1]
            self.select_register = selected
            self.output_register = output
        else:
            self.reset()

        self.port_data = ins.get("smp_in_data", 0) & ((1 << 128) - 1)
        self.port_valid = 1 if ins.get("smp_in_valid", 0) else 0
        self.port_end = 1 if ins.get("burst_end", 0) else 0
        self.port_live = 1 if ins.get("rst_n", 1) else 0

        return {
            "smp_out_data": self.output_register["data"],
            "smp_out_valid": self.output_register["valid"],
            "status_overflow": self.overflow,
            "status_draining": self.draining,
            "out_mu": self.output_register["mu"],
            "out_base": self.output_register["base"],
        }
