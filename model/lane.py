from collections import deque

from lane_loop import LoopPath
from lane_samples import SamplePath

INPUTS = (
    "smp_in_data", "smp_in_valid", "bin_data", "bin_valid", "ctx_data", "ctx_valid", "ctx_index",
    "burst_start", "burst_end", "div_start", "rst_n", "scan_mode", "scan_en", "scan_in",
)


def update_delay(eb_depth):
    """Edges from the window applying an NCO result to the first output word that uses it."""
    probe = SamplePath(eb_depth)
    idle = {"smp_in_data": 0, "smp_in_valid": 1, "burst_end": 0, "rst_n": 1}
    for _ in range(16):
        probe.step(idle)
    probe.step(dict(idle, nco_valid=1, nco_mu=0x5A, nco_slip=0))
    for edges in range(1, 64):
        if probe.step(idle)["out_mu"] == 0x5A:
            return edges
    raise RuntimeError("the sample path never shows a new mu")


class Lane:
    """tr_lane, one clk_smp edge a step: the loop path and the sample path joined as in the RTL."""

    def __init__(self, eb_depth=12):
        self.loop = LoopPath()
        self.samples = SamplePath(eb_depth)
        self.loop_out = self.loop.outputs()

        # NCO results applied by the window, as seen by the output word of each edge
        delay = update_delay(eb_depth)
        self.applied = 0
        self.applied_history = deque([0] * delay, maxlen=delay)

    def step(self, ins):
        ins = {key: int(ins.get(key, 1 if key == "rst_n" else 0)) for key in INPUTS}
        loop_now = self.loop_out

        # SAMPLE PATH
        # It sees the loop's registers and the lane's registered reset as they
        # stand before this edge; its port registers see the rst_n port.
        sample = self.samples.step({
            "smp_in_data": ins["smp_in_data"],
            "smp_in_valid": ins["smp_in_valid"],
            "burst_end": ins["burst_end"],
            "rst_n": ins["rst_n"],
            "lane_rst_n": loop_now["lane_rst_n"],
            "nco_valid": loop_now["nco_valid"],
            "nco_mu": loop_now["nco_mu"],
            "nco_slip": loop_now["nco_slip"],
            "nco_load": loop_now["nco_load"],
            "nco_offset": loop_now["nco_offset"],
        })
        nco_updates = self.applied_history[0]
        if loop_now["lane_rst_n"] and loop_now["nco_valid"] and not loop_now["nco_load"]:
            self.applied += 1
        self.applied_history.append(self.applied)

        # LOOP PATH
        loop = self.loop.step(ins)
        self.loop_out = loop

        status = (loop["status_dropped"] << 3) | (sample["status_draining"] << 2) | (
            sample["status_overflow"] << 1) | loop["status_active"]
        return {
            "scan_out": 0,
            "state_data": loop["state_data"],
            "state_valid": loop["state_valid"],
            "div_phase": loop["div_phase"],
            "status": status,
            "smp_out_valid": sample["smp_out_valid"],
            "smp_out_data": sample["smp_out_data"],
            "out_mu": sample["out_mu"],
            "out_base": sample["out_base"],
            "nco_updates": nco_updates,
        }
