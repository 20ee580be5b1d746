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

The routed top of run r06: the eight lanes along the south edge, the
context SRAMs in the west column, the bin SRAMs in the middle of the north
strip, and the top's units each in their own colour. The routed lane of
run r07 is in `doc/images/tr_lane.png`.

## Status

The lane is signed off: the whole run of `signoff run signoff/tr_lane.toml`
on commit c90c172 ends `SIGNOFF PASS tr_lane: 27 passed` (run r07). The top
is routed and through a whole sign-off run (run r06), which passes timing,
layout, DRC, LVS, IR drop, crossings, bench, coverage and mutants but fails
four checks, so the top and the block are not signed off. Each open item
stands in `signoff/pending` with its figure:

- gatesim: the bench run `handshake` fails on the top's netlists and passes
  on the RTL; the cause is not found yet.
- levels and record: the top was built on lane views older than the
  signed-off lane. Built again on the lane of run r07, whose wider outline
  gives a 770 x 209 um die, the top stops at the gate after global routing:
  `scan_en` to `u_lane5` misses setup by 104 ps (run r08). `make` from
  this commit therefore stops there for the top.
- equiv and rtl failed on the lane scan inputs that the top's chains drive;
  they are now held for the check and pass alone, not yet in a whole run.

RTL freeze has not been declared. The project's own checks (`make
four-state`, `scan-shift-tr_lane`, `scan-shift-tr_top`, `flat-timing`) pass:
no unknown control output and equal divider phases after reset and after
an AHB restart; every chain of both levels shifts correctly (the lane on
its run r07 netlist, the top on run r06); flat timing of the run r06 top
with its lanes passes at SS and FF, with the bins crossing at +104.7 ps
setup (SS) and +66.4 ps hold (FF). They have not yet been run on a top
built on the final lane. The hold exception at the SRAM
inputs in shift mode rests on a written argument in the plan, not on a
proof.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, lane | >= 0 | +33.9 ps | r07, c90c172 |
| hold at SS and FF, lane | >= 0 | +7.1 ps | r07, c90c172 |
| setup at SS, top | >= 0 | +20.4 ps | r06, 68945b1 |
| hold at SS and FF, top | >= 0 | +14.6 ps | r06, 68945b1 |
| lane cells | 27,000 planned, 54,000 locked | 27,823 | r07, c90c172 |
| top cells (own logic) | 18,000 planned, 36,000 locked | 18,759 | r06, 68945b1 |
| lane utilization | 54% | 54.0% | r07, c90c172 |
| channels between lanes | <= 12 um | 10.2 um | r06, 68945b1 |
| SLVT share of lane cells | <= 32% | 8.8% | r07, c90c172 |
| insertion at lane flops, clk_smp | <= 600 ps | 511 to 517 ps | r06, 68945b1 |
| insertion at lane flops, divided clocks | <= 710 ps | about 520 ps (lane pin at 205 ps plus 315 ps in the lane) | r06, r07 |
| skew within a domain across the hierarchy | <= 100 ps | 50 ps clk_smp, 53 ps clk_det | r06, 68945b1 |
| skew clk_smp to a divided clock in a lane | <= 80 ps | 22.2 ps | r07, c90c172 |
| static IR drop | top 2.0%, lane 1.0% | top 1.86%, lane 0.31% | r06, r04 |
| loop latency | <= 52 ns | 35 ns | lane bench, 103f5e1 |
| samples per cycle | >= 63.9 | 63.933 | top bench, 103f5e1 |
| coverage, lines and branches | >= 90% | lane 99.7/99.3%, top 99.0/97.5% | benches, 103f5e1 |
| mutants caught, all and control | 85%, 70% | lane 30/30, 20/20; top 29/30, 18/20 | benches, 103f5e1 |

The top's insertion figures count the lane's own tree from its slow view;
flat timing of the whole hierarchy, which is the judge of the bins crossing
and of hold across the boundary, is still open.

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
mutants, the lane's flow through placement with its floorplan and
constraint checks, the early sign-off runs of both levels (the top's on its
synthesized netlist) and the equivalence of the placed lane with its RTL.
`make pictures` draws the two layout pictures from the routed levels.

`make tr_lane-signoff` builds the lane to GDS and signs it off. The make
file redoes a stage only when the content of its inputs changes. `build/`
may be a link to a cache folder; nothing under it is committed.
