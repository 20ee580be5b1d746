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

The routed top of trial t15 of run r21 (commit 2e0f314), the newest top
layout: the eight lanes along the south edge, the context SRAMs in the west
column, the bin SRAMs in the middle of the north strip, and the top's units
each in their own colour. The routed lane of `main` is in
`doc/images/tr_lane.png`. Release 1.0's pictures are those of its commit.

## Status

Release 1.0 is commit `f228898` (also tag `v1.0`, which a clone does not
always carry); `doc/releases.rst` lists the releases and how to build one
again from its commit with `make signoff`. Its sign-off runs are r17 (one
`make signoff` from a fresh clone, layouts of commit 3d46ca1: `SIGNOFF PASS
tr_lane: 27 passed`, `SIGNOFF PASS tr_top: 29 passed`, every own check
passing) and r18 (`--release`: 28 and 30 passed). The table below gives its
figures.

Release 1.1 is under way on `main` and is not signed off: `main` no longer
builds release 1.0's layouts. It takes the top's hold buffers, area and
power back at their causes, as the hold census of 1.0 (run r19) and the
correlation of its global routes with extraction (run r20) found them:

| figure | 1.0, run r17, commit 3d46ca1 | `main`, run r21 | release 1.1 bound | state |
|---|---|---|---|---|
| top hold buffers, routed | 15,377 | 4,416 (trial t14) | <= 4,000 | open |
| top cell area | 6,897 um2 | 5,932 um2 (t13) | <= 5,963 um2 | met |
| top setup at SS | +77.7 ps | +79.1 ps (t13, t14) | >= +77.7 ps | met |
| top hold at SS and FF | +14.7 ps | +7.2 ps (t13, t14) | >= 0 | met |
| top power at TT | 205.6 mW | 204.39 mW (t15) | <= 202.7 mW | open |
| lane setup at SS | +11.6 ps | +30.6 ps | >= +24.1 ps | met |
| lane hold at SS and FF | +11.6 ps | +11.6 ps | >= 0 | met |
| lane hold buffers | 842 | 833 | <= 842 | met |
| lane cell area | 5,106 um2 | 5,105.3 um2 | <= 5,106 um2 | met |
| lane power at TT | 17.55 mW | 17.555 mW | <= 17.55 mW | open |

Where `main`'s figures come from: the lane's from a whole sign-off run of the
lane that commit acb7e88 and every later commit build (`SIGNOFF PASS
tr_lane: 28 passed`, judged then against goals of 5,106.2 um2 and 17.56 mW;
the lane rebuilt on commit 0d7ca37 came out the same, +26.7 ps in the
flow's report and 833 hold buffers). The top's from trials t13 and t14,
whose flow `main` has again since commit fcf6244 (t13 ran commit aad1200, t14
aad1200 with the divided net renamed), under sign-off's placement, timing,
parasitics, clocks and power checks only; their power figure left the lanes
out, so the power row is trial t15's (commit 2e0f314, stages balanced by
hold alone, which gave 4,729 hold buffers, +11.9 ps and 5,973 um2 and was
taken back). The three open rows are in `signoff/pending`.

The changes so far: each lane's returned state is copied into a top
register before the state SRAM, whose clock is no longer delayed; the
repairs read each scene's port delays from the register that sign-off
takes at that corner; the lane's repair at global route aims for 10 ps of
setup; the top's input and capture registers hang on clock trees of their
own, balanced by their hold up to a stop on setup; the SRAMs' clocks come early enough for their
50 ps of hold; clock nets route on M6 and M7 from the floorplan on, and the
global route's hold margin is derived from the correlation (-10 ps); the
router's hold repair pads only the ends that miss their margin.

Open on `main`: the top's hold buffers (run r21 gives the cause, a loop of
four hops through the lanes' registers and the port delays' reference that
needs more hold than its wires give), the top's power and the lane's power
(0.002 mW over). The top trials ran sign-off only in part: not DRC, LVS, IR
drop, the benches on the netlists, flat timing or the hand-off views. No
`make signoff` from a fresh clone and no release run has been made on
`main`.

Release 1.0's figures:

| target | limit | release 1.0, run r17, commit 3d46ca1 |
|---|---|---|
| setup at SS, lane / top | >= 0 | +11.6 ps / +77.7 ps |
| hold at SS and FF, lane / top | >= 0 | +11.6 ps / +14.7 ps |
| setup and hold across the hierarchy, flat | >= 0 | +11.4 ps SS, +11.6 ps FF |
| lane cells | 27,000 planned, 54,000 locked | 27,823 |
| top cells (own logic) | 18,000 planned, 36,000 locked | 18,748 |
| lane die area | <= 9,700 um2 | 9,698 um2 |
| top die area | <= 170,000 um2 | 160,647 um2 |
| top aspect ratio | about 3.5:1 (own check: 3.15 to 3.85) | 3.69:1, 769.7 x 208.7 um |
| lane utilization | 54% | 53.9% |
| channels between lanes | <= 12 um | 10.0 um |
| SLVT share of cells | <= 32% | lane 10.1%, top 10.9% |
| insertion at lane flops, clk_smp | <= 600 ps | 545.4 ps |
| insertion at lane flops, divided clocks | <= 710 ps | 560.5 ps |
| skew within a domain across the hierarchy | <= 100 ps | clk_smp 81.2, clk_det 75.9, clk_loop 16.8 ps |
| skew clk_smp to a divided clock in a lane | <= 80 ps | 7.6 ps |
| static IR drop, each level | top 2.0%, lane 1.0% | top 1.27% VDD, 1.53% VSS; lane 0.32% VDD, 0.25% VSS |
| static IR drop, levels added per rail | <= 3% | 1.58% VDD, 1.79% VSS |
| power | none | top 205.6 mW with eight lanes at 17.55 mW (estimate: typical SRAM models) |
| loop latency | <= 52 ns | 35 ns |
| samples per cycle | >= 63.9 | 63.933 |
| coverage, lines and branches | >= 90% | lane 99.7/99.3%, top 99.4/98.5% |
| mutants caught, all and control | 85%, 70% | lane 30/30, 20/20; top 30/30, 18/20 |
| elastic buffer write pointer, one clk_smp cycle | every word | assertions in every lane bench run |

The insertion figures at lane flops add the lane's own tree, measured on
its routed layout, to the latency at each lane's clock pin on the routed
top (`make tr_top-clocks`). The static drop is read with the feed points
of 16 um bumps on the M9 straps. SRAM power and timing rest on the kit's
typical-only SRAM models, so figures that include them are estimates.

Known weaknesses of release 1.0, none of them a missed target:

- Lane setup at SS is +11.6 ps, and the worst setup across the hierarchy
  (+11.4 ps) lies inside the lanes.
- The top holds 15,377 hold buffers. About 5,500 delay the sample inputs,
  whose hold counts from a reference register with 5% OCV on a 500 ps
  clock path; about 6,700 pad the inputs of the state SRAM, clocked 12
  cells late for the write-back path from the far lanes (runs r14 to r16).
- Two top mutants survive as equivalent mutants (M1, M2 in the design
  review); M2 rests on the simulation's clock phases. A mutant that removes
  only the ce or only the we gate of an SRAM wrapper would survive, since
  neither changes an SRAM word; none was drawn.
- The repairs read the fast corners' port delays from the register that
  sign-off takes, but the slow corners' from one chosen for both corners,
  up to about 10 ps off at SS (run r14's record).
- The scan chains' outputs are on the east edge of the top, not the north
  or west; the SRAMs are abstracts in the kit and stay empty cells in the
  top's GDS.

## Hand-off

`make views` writes each level's GDS (the top's with the lanes and kit
cells merged; the SRAMs stay abstracts), LEF abstract, Liberty at SS, TT
and FF, netlist without physical cells, SPEF and the SDC of both modes
under `build/LEVEL/handoff/`, and reads each set back in a fresh session a
corner against the level's sign-off run. `doc/integration.rst` is the
integrator's note: outline, pin orders, clocks, budgets, start-up and
resets, scan, supplies and bumps, power, and which figures are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), interface, integration notes, design review |
| `rtl/` | lane, top and common wrappers, one module per file |
| `model/` | cycle- and bit-exact reference models of the lane and the top |
| `tb/`, `tests/` | testbenches, case generators and generated cases |
| `sim/` | simulation models of the SRAMs and the project's own simulations and checks |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and hand-off scripts |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

Required: the sign-off command `signoff`, OpenROAD-flow-scripts with the
ASAP7 platform, KLayout, Verilator, Python 3 with NumPy, and the team's
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions. `build/` may be a link to a cache folder;
nothing under it is committed.

The test command, which CI runs on a clean clone:

    make ci

It runs the benches of both levels through the sign-off command with their
coverage and mutants, the lane's flow through placement with its floorplan
and constraint checks, the early sign-off runs of both levels (the top's on
its synthesized netlist) and the equivalence of the placed lane with its
RTL, in about 19 minutes.

    make signoff

builds both levels from the committed files, runs the sign-off command on
each with `--record`, then every own check and `make views`; it fails if
any of them fails. It takes about 110 minutes on 15 cores. Its parts
run alone too: `make tr_lane-finish`, `make tr_top-eco`, `make
tr_lane-clocks tr_top-clocks`, `make four-state`, `make scan-shift-tr_lane
scan-shift-tr_top`, `make flat-timing`, `make outline-drop`, `make
hold-census` (hold buffers by stage and endpoint, power by group, failing
above 4,000 at the top and 842 at the lane) and `make views`. `make
grt-correlation` compares the top's global routes with the extraction of
its routed layout. `make pictures` draws the two layout pictures from the routed
levels. The make file redoes a stage only when the content of its inputs
changes.
