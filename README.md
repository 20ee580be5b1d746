# Dykhtau-TR

Dykhtau-TR is the upstream timing-recovery block of a 100G coherent PON OLT
DSP, in ASAP7 at 1.0 GHz. Eight hardened lanes (`tr_lane`), one per 2-GBd
subcarrier, interpolate 4 complex samples per polarization per cycle to the
ONU's sampling phase. The phase comes from a frequency-domain Godard
estimate on 12 band-edge bins per polarization and block, rotated by each
ONU's residual-dispersion coefficients, through a second-order loop and NCO
into piecewise-parabolic Farrow interpolators. The top (`tr_top`) reorders
the bins for the lanes through eight 32x46 SRAMs, loads each ONU's context
from three context SRAMs at every burst, and has AHB-Lite registers.

![Routed top with its eight lanes and eleven SRAMs](doc/images/tr_top.png)

The routed top of run r11: the eight lanes along the south edge, the
context SRAMs in the west column, the bin SRAMs in the middle of the north
strip, and the top's units each in their own colour. The routed lane of
run r10 is in `doc/images/tr_lane.png`.

## Status

Both levels are routed, streamed to GDS and signed off, each by a whole
run of the sign-off command:

- `signoff run signoff/tr_lane.toml` ends `SIGNOFF PASS tr_lane: 28
  passed` (run r10, on a fresh build of commit 748342b, with every figure
  equal to run r07's).
- `signoff run signoff/tr_top.toml --record` ends `SIGNOFF PASS tr_top:
  29 passed` (run r11, commit 0bf0b48), on the lane of run r10; the
  top's figures are recorded in `runs/signoff.csv`.

`signoff/pending` is empty. RTL freeze is declared at commit ea1e9f7, the
last change to `rtl/`: no run of this pass called for another RTL change.
From the freeze on, coverage is part of `make ci`, and any later RTL change
names the report, review row or failing test that needs it.

The project's own checks pass on the layouts of runs r10 and r11:

- `make four-state`: no unknown control output at either level after a
  power-on reset and after a restart written over AHB, and every lane's
  divider phase equal to the top's.
- `make scan-shift-tr_lane scan-shift-tr_top`: every chain of both levels
  shifts a random pattern without a wrong bit (8 chains of 715 to 716
  stages in the lane, 6,462 to 6,471 at the top through all eight lanes).
- `make flat-timing`: both levels' netlists and parasitics at SS and FF in
  both modes (run r12): bins crossing +127.8 ps setup at SS and +48.2 ps
  hold at FF, loop-to-sample crossing +528.8 ps and +45.9 ps, worst hold
  of the hierarchy +11.4 ps at FF inside the lanes.
- `make tr_lane-clocks tr_top-clocks`: the insertion, skew, utilization,
  channel and threshold figures in the table below.

Known weaknesses: the hold exception at the SRAM inputs in shift mode
rests on a written argument in the plan, not on a proof or an assertion;
three mutants survive at the top (the first stage of the `hresetn`
synchronizer, a write-back ONU load in `burst_lane`, the core reset in
`core_regs`' abort), argued unreachable by any input that the
specification allows; lane hold at FF is +7.1 ps alone and +11.4 ps in
flat timing; the top's hierarchy skew for clk_det is 87.5 ps of its 100 ps.
The top's repairs after the clock tree and at the route gate still run with
both corners in one session, where the fast corner takes the slow clock
latencies; the ECO stage over-padded a path that way until it moved to one
scene a mode and corner (runs r09e, r11), so those repairs likely add more
hold buffers than sign-off needs. They are to move to scenes at the next
layout change, as is the bin-SRAM search that `top_bumps.tcl` repeats from
`top_pins.tcl`.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, lane | >= 0 | +33.9 ps | r10, 748342b |
| hold at SS and FF, lane | >= 0 | +7.1 ps | r10, 748342b |
| setup at SS, top | >= 0 | +52.7 ps | r11, 0bf0b48 |
| hold at SS and FF, top | >= 0 | +15.6 ps | r11, 0bf0b48 |
| setup and hold, flat hierarchy | >= 0 | +34.0 ps SS, +11.4 ps FF | r12, 0bf0b48 |
| lane cells | 27,000 planned, 54,000 locked | 27,823 | r10, 748342b |
| top cells (own logic) | 18,000 planned, 36,000 locked | 18,740 | r11, 0bf0b48 |
| lane utilization | 54% | 54.0% | r10, 748342b |
| channels between lanes | <= 12 um | 10.0 um | r11, 0bf0b48 |
| SLVT share of cells | <= 32% | lane 8.8%, top 10.9% | r10, 748342b; r11, 0bf0b48 |
| insertion at lane flops, clk_smp | <= 600 ps | 529.6 ps | r11, 0bf0b48 |
| insertion at lane flops, divided clocks | <= 710 ps | 548.5 ps | r11, 0bf0b48 |
| skew within a domain across the hierarchy | <= 100 ps | 70.5 ps clk_smp, 87.5 ps clk_det | r11, 0bf0b48 |
| skew clk_smp to a divided clock in a lane | <= 80 ps | 22.2 ps | r10, 748342b |
| static IR drop | top 2.0%, lane 1.0% | top 1.27% VDD, 1.59% VSS; lane 0.26% VDD, 0.25% VSS | r11, 0bf0b48; r10, 748342b |
| power | none | top 205.7 mW with eight lanes at 17.52 mW | r11, 0bf0b48 |
| loop latency | <= 52 ns | 35 ns | lane bench in r10, 748342b |
| samples per cycle | >= 63.9 | 63.933 | top bench in r11, 0bf0b48 |
| coverage, lines and branches | >= 90% | lane 99.7/99.3%, top 99.0/97.5% | r10, 748342b; r11, 0bf0b48 |
| mutants caught, all and control | 85%, 70% | lane 30/30, 20/20; top 29/30, 18/20 | r10, 748342b; r11, 0bf0b48 |

The insertion figures at lane flops add the lane's own tree, measured on
its routed layout, to the latency at each lane's clock pin on the routed
top (`make tr_top-clocks`). The top's static drop is read with the feed
points of 16 um bumps on the M9 straps, a VDD column over the bin SRAMs.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), interface, design review |
| `rtl/` | lane, top and common wrappers, one module per file |
| `model/` | cycle- and bit-exact reference models of the lane and the top |
| `tb/`, `tests/` | testbenches, case generators and generated cases |
| `sim/` | simulation models of the SRAMs and the project's own simulations |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

Required: the sign-off command `signoff`, OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Python 3 with NumPy, and the team's synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions.

The test command, which CI runs on a clean clone:

    make ci

It runs the benches of both levels through the sign-off command with their
coverage and mutants, the lane's flow through placement with its floorplan and
constraint checks, the early sign-off runs of both levels (the top's on its
synthesized netlist) and the equivalence of the placed lane with its RTL.
`make pictures` draws the two layout pictures from the routed levels.

`make tr_lane-signoff` builds the lane to GDS and signs it off. The make
file redoes a stage only when the content of its inputs changes. `build/`
may be a link to a cache folder; nothing under it is committed.
