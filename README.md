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

![Routed lane, units coloured](doc/images/tr_lane.png)

The picture is the routed lane of run r05, with the Farrow bank, buffer,
window, detector, rotator, loop and context each in their own colour.

## Status

Neither level is signed off yet. The lane passes every sign-off check on
its own but the record of its figures, which moved when the buffer went to
12 entries (run r05); the top is placed and being routed. RTL freeze has
not been declared.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, lane | >= 0 | +33.1 ps | r05, 07056ef |
| hold at SS and FF, lane | >= 0 | +10.1 ps | r05, 07056ef |
| lane cells | 27,000 planned, 54,000 locked | 26,723 | r05, 07056ef |
| top cells (own logic) | 18,000 planned, 36,000 locked | 18,736 | r03, c13de39 |
| lane utilization | 54% | 57.0% | r05, 07056ef |
| SLVT share of lane cells | <= 32% | 11.2% | r05, 07056ef |
| insertion at lane flops, clk_smp | <= 600 ps | 327.7 ps (lane pin to leaf) | r05, 07056ef |
| insertion at lane flops, divided | <= 710 ps | 325.4 ps (lane pin to leaf) | r05, 07056ef |
| skew within a domain | <= 100 ps | 7.6 ps in the lane | r05, 07056ef |
| skew clk_smp to divided clock in a lane | <= 80 ps | 12.5 ps | r05, 07056ef |
| static IR drop, lane | <= 1.0% | 0.31% | r04, 897e98d |
| loop latency | <= 52 ns | 35 ns | lane bench, 07056ef |
| samples per cycle | >= 63.9 | 63.933 | top bench, 07056ef |
| channels between lanes | <= 12 um | 10.2 um | r03, c13de39 |

Insertion figures at the top (lane pin latency added), flat timing, the
top's sign-off and the four-state and scan shift simulations are still
open. `signoff/pending` lists each miss with its figure.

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

It runs the benches of both levels through the sign-off command (with the
lane's mutants), the lane's flow through placement with its floorplan
check, the early sign-off runs of both levels and the equivalence of the
placed lane with its RTL.

`make tr_lane-signoff` builds the lane to GDS and signs it off. The make
file redoes a stage only when the content of its inputs changes. `build/`
may be a link to a cache folder; nothing under it is committed.
