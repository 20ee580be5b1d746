SLIP_NONE = 0
SLIP_DROP = 1
SLIP_REPEAT = 2

EXCESS = 12
FREQ_LIMIT = 1 << 17
ARCTANGENT = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parts(word, width, count):
    return [signed(word >> (width * k), width) for k in range(count)]


# ROTATION

def rotate(part, coefficient):
    part_i, part_q = part
    c_i, c_q = parts(coefficient, 10, 2)
    return (part_i * c_i - part_q * c_q + 128) >> 8, (part_i * c_q + part_q * c_i + 128) >> 8


# CORRELATION

def correlate(lower, upper):
    l_i, l_q = lower
    u_i, u_q = upper
    return l_i * u_i + l_q * u_q, l_q * u_i - l_i * u_q


# CORDIC

def cordic_start(sum_real, sum_imag):
    if sum_real < 0:
        return signed(-sum_real, 24), signed(-sum_imag, 24), 32768
    return sum_real, sum_imag, 0


def cordic_steps(stage, group):
    x, y, angle = stage
    for k in range(3 * group, 3 * group + 3):
        x_shifted = x >> k
        y_shifted = y >> k
        if y >= 0:
            x, y, angle = x + y_shifted, y - x_shifted, angle + ARCTANGENT[k]
        else:
            x, y, angle = x - y_shifted, y + x_shifted, angle - ARCTANGENT[k]
        x, y = signed(x, 24), signed(y, 24)
    return x, y, angle & 0xFFFF


def estimate_of(angle):
    return ((angle + 8) >> 4) & 0xFFF


# LOOP FILTER

def filter_step(estimate, phase, freq):
    error = signed(estimate - (phase >> 8), 12)
    freq_sum = signed(freq, 24) + 4 * error
    freq_limited = max(-FREQ_LIMIT, min(FREQ_LIMIT, freq_sum)) & 0xFFFFFF
    return freq_limited, signed(64 * error, 18)


def nco_step(phase, proportional, freq):
    delta = proportional + signed(freq, 20)
    phase_next = (phase + delta) & 0x1FFFFF
    step = ((phase_next >> 19) - (phase >> 19)) & 3
    slip = SLIP_DROP if step == 1 else SLIP_REPEAT if step == 3 else SLIP_NONE
    return phase_next, slip


class LoopPath:
    """Clocks, context, rotator, detector and loop of one lane, one clk_smp edge a step."""

    def __init__(self):
        # CLOCKS
        self.div_start_q = 0
        self.lane_rst_n = 0
        self.det_rst_n = 0
        self.loop_rst_n = 0
        self.count = 0
        self.det_clock = 0
        self.loop_clock = 0
        self.loop_next = 0

        # CONTEXT
        self.beat_data = 0
        self.beat_index = 0
        self.beat_valid = 0
        self.burst_start_q = 0
        self.burst_end_q = 0
        self.burst_start_d = 0
        self.shadow_coefficients = 0
        self.shadow_state = 0
        self.coefficients = 0
        self.restore_state = 0
        self.det_flush = 0
        self.loop_flush = 0
        self.state_q = 0
        self.state_valid = 0
        self.status_active = 0
        self.status_dropped = 0

        # NCO HANDOVER
        self.nco_valid = 0
        self.nco_load = 0
        self.nco_mu = 0
        self.nco_slip = 0
        self.nco_offset = 0

        # ROTATOR
        self.bin_count = 0
        self.bin_q = 0
        self.bin_valid_q = 0
        self.index_q = 0
        self.coefficient_q = 0
        self.product = ((0, 0), 0)
        self.product_valid = 0
        self.product_second = 0
        self.product_index = 0
        self.product_last = 0
        self.rotated = (0, 0)
        self.rotated_valid = 0
        self.rotated_second = 0
        self.rotated_index = 0
        self.rotated_last = 0

        # DETECTOR
        self.lower = [(0, 0)] * 12
        self.pair = ((0, 0), (0, 0))
        self.pair_valid = 0
        self.pair_second = 0
        self.pair_index = 0
        self.pair_last = 0
        self.first_part = (0, 0)
        self.sum_real = 0
        self.sum_imag = 0
        self.sum_valid = 0
        self.block_dropped = 0
        self.stages = [(0, 0, 0)] * 3
        self.stage_valid = [0, 0, 0]
        self.angle_held = 0
        self.angle_due = 0
        self.estimate = 0
        self.estimate_valid = 0

        # LOOP
        self.phase = 0
        self.freq = 0
        self.proportional = 0
        self.filtered = 0
        self.fresh = 0
        self.slip = 0

        # EVENTS OF THE LAST STEP, FOR BENCHES
        self.det_edge = 0
        self.loop_edge = 0
        self.estimate_taken = 0

    # CLK_SMP

    def smp_edge(self, ins):
        new = {}
        rst_n = ins["rst_n"]

        new["div_start_q"] = ins["div_start"]
        new["lane_rst_n"] = rst_n
        if ins["scan_mode"]:
            count = self.count
        elif self.div_start_q:
            count = 0
        else:
            count = (self.count + 1) & 3
        new["count"] = count
        new["det_clock"] = 1 - (count & 1)
        new["loop_clock"] = 1 - (count >> 1)

        # edges at which a divided clock does not rise, where its requests may change
        det_quiet = ins["scan_mode"] or self.det_clock or count & 1
        loop_quiet = ins["scan_mode"] or self.loop_clock or count >> 1
        if det_quiet:
            new["det_rst_n"] = self.lane_rst_n
            new["loop_next"] = 0 if ins["scan_mode"] else count >> 1
        if loop_quiet:
            new["loop_rst_n"] = self.lane_rst_n

        new["beat_data"] = ins["ctx_data"]
        new["beat_index"] = ins["ctx_index"]
        new["beat_valid"] = ins["ctx_valid"] & rst_n
        new["burst_start_q"] = ins["burst_start"] & rst_n
        new["burst_end_q"] = ins["burst_end"] & rst_n
        new["burst_start_d"] = self.burst_start_q

        starting = self.burst_start_q
        if not self.lane_rst_n:
            new["shadow_coefficients"] = 0
            new["shadow_state"] = 0
            new["coefficients"] = 0
            new["restore_state"] = 0
        else:
            if self.beat_valid and self.beat_index < 4:
                shift = 64 * self.beat_index
                width = 48 if self.beat_index == 3 else 64
                field = ((1 << width) - 1) << shift
                new["shadow_coefficients"] = (self.shadow_coefficients & ~field) | (
                    (self.beat_data << shift) & field)
            elif self.beat_valid and self.beat_index == 4:
                new["shadow_state"] = self.beat_data & ((1 << 45) - 1)
            if starting:
                new["coefficients"] = self.shadow_coefficients
                new["restore_state"] = self.shadow_state

        recent = self.burst_start_q | self.burst_start_d
        if det_quiet:
            new["det_flush"] = self.lane_rst_n & recent
        if loop_quiet:
            if self.count == 0:
                new["loop_flush"] = self.lane_rst_n & recent
            else:
                new["loop_flush"] = self.lane_rst_n & (self.loop_flush | self.burst_start_q)

        take = self.fresh and self.count == 0
        if not self.lane_rst_n:
            new.update(state_q=0, state_valid=0, status_active=0, status_dropped=0,
                       nco_valid=0, nco_load=0, nco_mu=0, nco_slip=0, nco_offset=0)
        else:
            if self.burst_end_q:
                new["state_q"] = (self.freq << 21) | self.phase
            new["state_valid"] = self.burst_end_q
            if starting:
                new["status_active"] = 1
            elif self.burst_end_q:
                new["status_active"] = 0
            new["status_dropped"] = self.block_dropped

            new["nco_valid"] = 1 if take and not starting and not self.burst_start_d else 0
            new["nco_load"] = starting
            if starting:
                new["nco_mu"] = (self.shadow_state >> 11) & 0xFF
                new["nco_offset"] = (self.shadow_state >> 19) & 3
            elif take:
                new["nco_mu"] = (self.phase >> 11) & 0xFF
                new["nco_slip"] = self.slip
        return new

    # CLK_DET

    def det_edge_update(self, ins):
        new = {}
        restart = self.det_flush or not self.det_rst_n

        # bin count and port registers
        index = 0 if restart else self.bin_count
        accept = ins["bin_valid"] & self.det_rst_n
        last = (ins["bin_data"] >> 45) & 1
        if accept and last:
            new["bin_count"] = 0
        elif accept and index != EXCESS:
            new["bin_count"] = index + 1
        else:
            new["bin_count"] = index
        new["bin_valid_q"] = accept
        if accept:
            new["bin_q"] = (last << 44) | (ins["bin_data"] & ((1 << 44) - 1))
            new["index_q"] = index
            new["coefficient_q"] = (self.coefficients >> (20 * index)) & 0xFFFFF if index < EXCESS else 0

        # rotation, X in the first cycle of a bin and Y in the second
        use_y = 0 if self.bin_valid_q else 1
        x_i, x_q, y_i, y_q = parts(self.bin_q, 11, 4)
        new["product"] = ((y_i, y_q) if use_y else (x_i, x_q), self.coefficient_q)
        new["product_valid"] = 0 if restart else (
            1 if self.bin_valid_q or (self.product_valid and not self.product_second) else 0)
        new["product_second"] = use_y
        new["product_index"] = self.index_q
        new["product_last"] = self.bin_q >> 44
        new["rotated"] = rotate(*self.product)
        new["rotated_valid"] = self.product_valid and not restart
        new["rotated_second"] = self.product_second
        new["rotated_index"] = self.product_index
        new["rotated_last"] = self.product_last

        # correlation
        if self.rotated_valid:
            new["lower"] = self.lower[1:] + [self.rotated]
        new["pair"] = (self.lower[0], self.rotated)
        new["pair_valid"] = self.rotated_valid and not restart
        new["pair_second"] = self.rotated_second
        new["pair_index"] = self.rotated_index
        new["pair_last"] = self.rotated_last

        # pair and block sums
        part_real, part_imag = correlate(*self.pair)
        if self.pair_valid and not self.pair_second:
            new["first_part"] = (part_real, part_imag)
        scaled_real = (self.first_part[0] + part_real) >> 8
        scaled_imag = (self.first_part[1] + part_imag) >> 8
        complete = self.pair_valid and self.pair_second
        if complete and 6 <= self.pair_index <= 11:
            first = self.pair_index == 6
            new["sum_real"] = signed((0 if first else self.sum_real) + scaled_real, 22)
            new["sum_imag"] = signed((0 if first else self.sum_imag) + scaled_imag, 22)
        close = complete and self.pair_last
        whole = self.pair_index == 11
        if not self.det_rst_n:
            new["sum_valid"] = 0
            new["block_dropped"] = 0
        else:
            new["sum_valid"] = 1 if close and whole and not self.det_flush else 0
            if close and not whole and not self.det_flush:
                new["block_dropped"] = 1

        # cordic
        new["stages"] = [
            cordic_steps(cordic_start(self.sum_real, self.sum_imag), 0),
            cordic_steps(self.stages[0], 1),
            cordic_steps(self.stages[1], 2),
        ]
        valid_in = [self.sum_valid] + self.stage_valid[:2]
        new["stage_valid"] = [0 if restart else v for v in valid_in]

        # estimate, changed only at edges that raise no clk_loop
        angle = 0
        if self.stage_valid[2]:
            angle = estimate_of(cordic_steps(self.stages[2], 3)[2])
            new["angle_held"] = angle
        new["angle_due"] = 1 if self.stage_valid[2] and self.loop_next and not restart else 0
        if not self.loop_next:
            if self.stage_valid[2]:
                new["estimate"] = angle
            elif self.angle_due:
                new["estimate"] = self.angle_held
            new["estimate_valid"] = 1 if (self.stage_valid[2] or self.angle_due) and not restart else 0
        return new

    # CLK_LOOP

    def loop_edge_update(self):
        new = {}
        if not self.loop_rst_n:
            new.update(phase=0, freq=0, filtered=0, fresh=0)
        elif self.loop_flush:
            new["phase"] = self.restore_state & 0x1FFFFF
            new["freq"] = self.restore_state >> 21
            new.update(filtered=0, fresh=0)
        else:
            if self.estimate_valid:
                new["freq"], _ = filter_step(self.estimate, self.phase, self.freq)
            new["filtered"] = self.estimate_valid
            if self.filtered:
                new["phase"], _ = nco_step(self.phase, self.proportional, self.freq)
            new["fresh"] = self.filtered
        if self.estimate_valid:
            _, new["proportional"] = filter_step(self.estimate, self.phase, self.freq)
        if self.filtered:
            _, new["slip"] = nco_step(self.phase, self.proportional, self.freq)
        return new

    # ONE CLK_SMP EDGE

    def step(self, ins):
        ins = {
            "bin_data": 0, "bin_valid": 0, "ctx_data": 0, "ctx_valid": 0, "ctx_index": 0,
            "burst_start": 0, "burst_end": 0, "div_start": 0, "rst_n": 1, "scan_mode": 0,
            **{key: int(value) for key, value in ins.items()},
        }
        smp = self.smp_edge(ins)

        # In shift the selects pass clk_smp, so every edge clocks all three domains.
        if ins["scan_mode"]:
            det_edge = loop_edge = 1
        else:
            det_edge = 1 if not self.det_clock and smp["det_clock"] else 0
            loop_edge = 1 if not self.loop_clock and smp["loop_clock"] else 0
        det = self.det_edge_update(ins) if det_edge else {}
        loop = self.loop_edge_update() if loop_edge else {}

        taken = loop_edge and self.loop_rst_n and not self.loop_flush and self.estimate_valid
        self.estimate_taken = 1 if taken else 0
        self.__dict__.update(smp)
        self.__dict__.update(det)
        self.__dict__.update(loop)
        self.det_edge = det_edge
        self.loop_edge = loop_edge
        return self.outputs()

    def outputs(self):
        return {
            "nco_valid": self.nco_valid,
            "nco_mu": self.nco_mu,
            "nco_slip": self.nco_slip,
            "nco_load": self.nco_load,
            "nco_offset": self.nco_offset,
            "state_data": self.state_q,
            "state_valid": self.state_valid,
            "div_phase": self.count,
            "status_active": self.status_active,
            "status_dropped": self.status_dropped,
            "lane_rst_n": self.lane_rst_n,
        }
