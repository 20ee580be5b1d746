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

The routed top of release 1.2 (run r26, layouts of commit e581bc9): the
eight lanes along the south edge, the context SRAMs in the west column, the
bin SRAMs in the middle of the north strip, and the top's units each in
their own colour. The routed lane is in `doc/images/tr_lane.png`.

## Status

Three releases, each listed with its commit and runs in `doc/releases.rst`,
which also says how to build any of them again from its commit with `make
signoff` (a clone does not always carry the tags).

- Release 1.0: commit `f228898` (tag `v1.0`), runs r17 (`make signoff`)
  and r18 (`--release`).
- Release 1.1: commit `fe69dcf` (tag `v1.1`), runs r23 (`make signoff` on
  the layouts of commit `9e44a5e`) and r24 (`--release`).
- Release 1.2: commit `5f32b98` (tag `v1.2`), which builds the layouts of
  commit `e581bc9` unchanged, as do the later commits. Run r26 is one
  `make signoff` from a fresh clone of e581bc9 with an empty `build/`
  (`SIGNOFF PASS tr_lane: 27 passed`, `SIGNOFF PASS tr_top: 29
  passed`, every own check passing but the top's hand-off read-back at TT
  and FF, which `signoff/pending` lists); run r27 holds the `--release`
  runs of both levels in a clone of 5f32b98 on that build (`SIGNOFF PASS
  tr_lane: 28 passed`, `SIGNOFF PASS tr_top: 30 passed`). Run r28 is `make
  signoff` once more from a fresh clone of commit e98cad7, after the
  read-back's miss was listed: both levels signed off, every own check
  passed, the read-back reporting the listed miss OPEN, and the layouts and
  recorded figures came out byte for byte run r26's.

Release 1.2 is a derivative outline: the lane's core is sized for the cells
that release 1.1 left it, at the specification's 54%, and the top is laid
out again on the smaller lanes. The top's two misses of 1.1 are closed at
their causes (runs r25 and r26):

| figure | 1.0, run r17 | 1.1, run r23 | 1.2, run r26 | 1.2 target | state |
|---|---|---|---|---|---|
| lane die area | 9,698 um2 | 9,698 um2 | 9,284 um2 | <= 9,350 um2 | met |
| top die area | 160,647 um2 | 160,647 um2 | 156,355 um2 | <= 157,000 um2 | met |
| lane utilization | 53.9% | 51.7% | 53.7% | 54% +- 0.5 | met |
| top hold buffers, routed | 15,377 (r19) | 7,654 | 2,793 | <= 4,000 | met |
| lane hold buffers, routed | 842 (r19) | 805 | 770 | <= 842 | met |
| top cell area | 6,897 um2 | 6,079.3 um2 | 5,867.1 um2 | <= 6,079.3 um2 | met |
| top power at TT | 205.6 mW | 187.55 mW | 184.76 mW | <= 187.55 mW | met |
| lane cell area | 5,106 um2 | 4,904.1 um2 | 4,868.4 um2 | <= 4,904.1 um2 | met |
| lane power at TT | 17.55 mW | 15.42 mW | 15.30 mW | <= 15.42 mW | met |
| lane setup at SS | +11.6 ps | +30.1 ps | +34.9 ps | >= +24.1 ps | met |
| top setup at SS | +77.7 ps | +39.2 ps | +133.2 ps | >= +77.7 ps | met |

The goals stand in `signoff/tr_lane.toml` and `signoff/tr_top.toml`, written
before the first layout of this release (commit a5bed44) and not moved
since; the hold bounds are in `make hold-census`.

Open in release 1.2: the hand-off read-back of the top reads its
shift-mode setup at TT and FF 10.4 and 7.3 ps below sign-off's, against the
read-back's tolerance of 5 ps. The worst shift path runs from an hclk
register into a lockup latch, launched on scan_clk's rising edge and
captured on its falling edge, and the router's timer credits 29.7 ps of
clock reconvergence on it where sign-off credits 40.3 ps, on the same
netlist, parasitics and constraints (run r26). `signoff/pending` lists it,
and the read-back reports it OPEN; every other read-back figure agrees
within 0.6 ps.

What changed in 1.2:

- The lane's core is 75.33 x 120.42 um (1,395 sites by 446 rows), 1.6 tall
  to 1 wide, and its die 76.41 x 121.5 um; the 467 north pins keep their
  order, layer and pitch. The floorplan check holds the routed lane to 54%
  within half a point (it fails release 1.1's lane at 51.7%).
- Both levels' clock trees take SLVT buffers. The lane's registers come 287
  ps after its pin (346 with RVT), and the top's main tree follows them, so
  every port hop of the top pays its 5% derates on less latency: the sample
  inputs lacked 37,041 ps of hold at FF before repair, against 62,892 ps in
  1.1 (run r25).
- The top's hold repair alone takes the kit's hold buffers HB1xp67 to
  HB4xp67 in RVT, which give the most hold delay per cell, per um2 and per
  uW (the note Hold buffer cells); the don't-use list bars them elsewhere.
- The port stages are set on placement estimates with a budget of 85 ps of
  the 100: five trials routed 6 to 14 ps wider than estimated, and global
  routes read the clock trunk 44 to 48 ps slow, so they were tried and
  dropped (run r25).
- Each scan chain starts and ends on a main clk_smp register, so no scan
  input path meets the hclk bound; the flat timing report gives each
  clock's worst functional path beside its worst path overall.

Every target of the specification, release by release:

| target | limit | release 1.0, run r17 | release 1.1, run r23 | release 1.2, run r26 |
|---|---|---|---|---|
| setup at SS, lane / top | >= 0 | +11.6 ps / +77.7 ps | +30.1 ps / +39.2 ps | +34.9 ps / +133.2 ps |
| hold at SS and FF, lane / top | >= 0 | +11.6 ps / +14.7 ps | +10.0 ps / +9.6 ps | +9.3 ps / +12.3 ps |
| setup and hold across the hierarchy, flat | >= 0 | +11.4 ps SS, +11.6 ps FF | +29.7 ps SS, +9.6 ps FF | +34.8 ps SS, +11.2 ps FF |
| lane cells | 27,000 planned, 54,000 locked | 27,823 | 26,718 | 26,718 |
| top cells (own logic) | 18,000 planned, 36,000 locked | 18,748 | 19,093 | 19,093 |
| lane die area | <= 9,700 um2 | 9,698 um2 | 9,698 um2 | 9,284 um2 |
| top die area | <= 170,000 um2 | 160,647 um2 | 160,647 um2 | 156,355 um2 |
| top aspect ratio | about 3.5:1 (own check: 3.15 to 3.85) | 3.69:1, 769.7 x 208.7 um | 3.69:1, 769.7 x 208.7 um | 3.68:1, 759.0 x 206.0 um |
| lane utilization | 54% | 53.9% | 51.7% | 53.7% |
| channels between lanes | <= 12 um | 10.0 um | 10.0 um | 10.4 um |
| SLVT share of cells | <= 32% | lane 10.1%, top 10.9% | lane 10.4%, top 10.2% | lane 11.9%, top 13.7% |
| insertion at lane flops, clk_smp | <= 600 ps | 545.4 ps | 564.3 ps | 489.2 ps |
| insertion at lane flops, divided clocks | <= 710 ps | 560.5 ps | 583.8 ps | 505.7 ps |
| skew within a domain across the hierarchy | <= 100 ps | clk_smp 81.2, clk_det 75.9, clk_loop 16.8 ps | clk_smp 86.0, clk_det 29.1, clk_loop 17.6 ps | clk_smp 89.9, clk_det 28.8, clk_loop 8.1 ps |
| skew clk_smp to a divided clock in a lane | <= 80 ps | 7.6 ps | 18.9 ps | 17.1 ps |
| static IR drop, each level | top 2.0%, lane 1.0% | top 1.27% VDD, 1.53% VSS; lane 0.32% VDD, 0.25% VSS | top 1.26% VDD, 1.54% VSS; lane 0.28% VDD, 0.26% VSS | top 1.445% VDD, 1.310% VSS; lane 0.322% VDD, 0.337% VSS |
| static IR drop, levels added per rail | <= 3% | 1.58% VDD, 1.79% VSS | 1.54% VDD, 1.80% VSS | 1.77% VDD, 1.65% VSS |
| power | none in the specification; goals above | top 205.6 mW with eight lanes at 17.55 mW | top 187.6 mW with eight lanes at 15.42 mW | top 184.76 mW with eight lanes at 15.30 mW |
| loop latency | <= 52 ns | 35 ns | 35 ns | 35 ns |
| samples per cycle | >= 63.9 | 63.933 | 63.933 | 63.933 |
| coverage, lines and branches | >= 90% | lane 99.7/99.3%, top 99.4/98.5% | lane 99.7/99.3%, top 99.4/98.5% | lane 99.7/99.3%, top 99.4/98.5% |
| mutants caught, all and control | 85%, 70% | lane 30/30, 20/20; top 30/30, 18/20 | lane 30/30, 20/20; top 30/30, 18/20 | lane 30/30, 20/20; top 30/30, 18/20 |
| elastic buffer write pointer, one clk_smp cycle | every word | assertions in every lane bench run | assertions in every lane bench run | assertions in every lane bench run |

Power figures rest on the kit's typical-only SRAM models, so they, the
static drop and the slack of paths at SRAMs are estimates. The insertion
figures at lane flops add the lane's own tree, measured on its routed
layout, to the latency at each lane's clock pin on the routed top (`make
tr_top-clocks`). The static drop is read with the feed points of 16 um
bumps on the M9 straps. The lane utilization is cells without fill and
taps over the core, in sign-off's figures and the own checks alike.

Known weaknesses of release 1.2:

- The port stages rest on a measured margin: the budget keeps 15 ps for
  the difference between the placement estimates and the routed top,
  which came to 6 to 14 ps over five trials; the routed skew (89.9 ps) is
  checked by the own clock report, not in the flow.
- The capture stage, balanced by hold, takes the late end of the budget,
  so the input stage leads the main tree by less than the budget would
  otherwise allow; the sample inputs still take 1,814 of the 2,793 hold
  buffers.
- The lane's hold repair still takes plain buffers (770); only the top's
  takes the hold buffers.
- Two top mutants survive as equivalent mutants (M1, M2 in the design review);
  M2 rests on the simulation's clock phases. A mutant that removes only the
  ce or only the we gate of an SRAM wrapper would survive, since neither
  changes an SRAM word; none was drawn.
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
RTL, in about 17 minutes.

    make signoff

builds both levels from the committed files, runs the sign-off command on
each with `--record`, then every own check and `make views`; it fails if
any of them fails. It took 66 minutes on 15 cores (run r26). Its parts
run alone too: `make tr_lane-finish`, `make tr_top-eco`, `make
tr_lane-clocks tr_top-clocks`, `make four-state`, `make scan-shift-tr_lane
scan-shift-tr_top`, `make flat-timing`, `make outline-drop`, `make
hold-census` (hold buffers by stage and endpoint, power by group, failing
above 4,000 at the top and 842 at the lane unless `signoff/pending` lists
the miss, which it then reports as OPEN) and `make views`. `make
grt-correlation` compares the top's global routes with the extraction of
its routed layout. `make pictures` draws the two layout pictures from the routed
levels. The make file redoes a stage only when the content of its inputs
changes.
