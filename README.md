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

The routed top of release 1.1 (run r23, layouts of commit 9e44a5e): the
eight lanes along the south edge, the context SRAMs in the west column, the
bin SRAMs in the middle of the north strip, and the top's units each in
their own colour. The routed lane is in `doc/images/tr_lane.png`.

## Status

Two releases, both listed with their commits and runs in
`doc/releases.rst`, which also says how to build either again from its
commit with `make signoff` (a clone does not always carry the tags).

- Release 1.0: commit `f228898` (tag `v1.0`), runs r17 (`make signoff`)
  and r18 (`--release`).
- Release 1.1: commit `fe69dcf` (tag `v1.1`), which builds the layouts of
  commit `9e44a5e` unchanged, as do the later commits. Run r23 is one `make
  signoff` from a fresh clone of 9e44a5e with an empty `build/` (`SIGNOFF
  PASS tr_lane: 26 passed`, `SIGNOFF PASS tr_top: 28 passed`, every own
  check passing, the hold census's miss reported OPEN as listed); run r24
  holds the `--release` runs of both levels in a clone of fe69dcf on that
  build (`SIGNOFF PASS tr_lane: 28 passed`, `SIGNOFF PASS tr_top: 30
  passed`).

Release 1.1 takes the top's hold buffers, area and power back at their
causes (runs r19 to r22):

| figure | 1.0, run r17 (hold buffers counted in run r19) | 1.1, run r23 | 1.1 target | state |
|---|---|---|---|---|
| top hold buffers, routed | 15,377 | 7,654 | <= 4,000 | missed, listed |
| lane hold buffers, routed | 842 | 805 | <= 842 | met |
| top cell area | 6,897 um2 | 6,079.3 um2 | <= 6,263 um2 (5,963 had the bound of 4,000 held) | met (missed against 5,963) |
| top power at TT | 205.6 mW | 187.55 mW | <= 203.5 mW (202.7) | met |
| lane cell area | 5,106 um2 | 4,904 um2 | <= 5,106 um2 | met |
| lane power at TT | 17.55 mW | 15.42 mW | <= 17.55 mW | met |
| lane setup at SS | +11.6 ps | +30.1 ps | >= +24.1 ps | met |
| top setup at SS | +77.7 ps | +39.2 ps | >= +77.7 ps | missed |
| hold at SS and FF, lane / top | +11.6 / +14.7 ps | +10.0 / +9.6 ps | >= 0 | met |
| setup and hold across the hierarchy, flat | +11.4 / +11.6 ps | +29.7 / +9.6 ps | >= 0 | met |

The goals of area and power stand in `signoff/tr_top.toml` and
`signoff/tr_lane.toml`; the top's follow the hold buffers that 1.1 removes
(7,723 of 15,377, which took 634 um2 and 1.97 mW in run r19), and the
figures in brackets are those that the bound of 4,000 would have given.
The census bound is in `make hold-census`, which reports the top's miss as
OPEN because `signoff/pending` lists it.

What changed: the lane's twelve elastic-buffer entries run on clock gates
(1,536 registers that took a clock edge every cycle for a write in one of
twelve: 17.56 to 15.42 mW a lane, and 8 x 2.1 mW at the top); each lane's
returned state is copied into a top register before the state SRAM, whose
clock is no longer delayed; the top's main tree comes after the lanes'
registers, its input and capture registers hang on trees of their own set
ahead of it within the specification's 100 ps of skew across the
hierarchy, and each SRAM's clock comes early enough for 30 ps of hold; the
repairs read each scene's port delays from the register that sign-off
takes at that corner; clock nets route on M6 and M7 from the floorplan on,
and the global route's hold margin is derived from its correlation with
extraction (-10 ps); the router's hold repair pads only the ends that miss
their margin; the lane's repair at global route aims for 10 ps of setup.

Open in release 1.1:

- Top hold buffers: 7,654 against 4,000 (`signoff/pending`). Port delays
  count from the register nearest the mean clock arrival with a minimum
  of 0, so the 1,025 sample inputs need their registers well ahead of that
  mean; the 100 ps window holds the input stage within 59 ps of the main
  tree, and the sample inputs' hold takes 4,764 buffers. Trials that kept
  the window (t17, t19) and those that did not (t13 to t16, whose best,
  4,416, had 131 to 150 ps of skew) are in runs r21 and r22.
- Top setup at SS: +39.2 ps against 1.0's +77.7 ps. The worst path is a
  test path timed in the functional mode, `scan_in[5]` into the SI pin of
  the first hclk register of its chain, under the 1 ns clk_smp-to-hclk
  bound into which the input delay's reference latency counts; every
  functional clk_smp path has +101.4 ps or more. A chain that starts on a
  clk_smp register would take it out of that bound; not tried.

Release 1.0's figures and release 1.1's, for every target:

| target | limit | release 1.0, run r17 | release 1.1, run r23 |
|---|---|---|---|
| setup at SS, lane / top | >= 0 | +11.6 ps / +77.7 ps | +30.1 ps / +39.2 ps |
| hold at SS and FF, lane / top | >= 0 | +11.6 ps / +14.7 ps | +10.0 ps / +9.6 ps |
| setup and hold across the hierarchy, flat | >= 0 | +11.4 ps SS, +11.6 ps FF | +29.7 ps SS, +9.6 ps FF |
| lane cells | 27,000 planned, 54,000 locked | 27,823 | 26,718 |
| top cells (own logic) | 18,000 planned, 36,000 locked | 18,748 | 19,093 |
| lane die area | <= 9,700 um2 | 9,698 um2 | 9,698 um2 |
| top die area | <= 170,000 um2 | 160,647 um2 | 160,647 um2 |
| top aspect ratio | about 3.5:1 (own check: 3.15 to 3.85) | 3.69:1, 769.7 x 208.7 um | 3.69:1, 769.7 x 208.7 um |
| lane utilization | 54% | 53.9% | 51.7% |
| channels between lanes | <= 12 um | 10.0 um | 10.0 um |
| SLVT share of cells | <= 32% | lane 10.1%, top 10.9% | lane 10.4%, top 10.2% |
| insertion at lane flops, clk_smp | <= 600 ps | 545.4 ps | 564.3 ps |
| insertion at lane flops, divided clocks | <= 710 ps | 560.5 ps | 583.8 ps |
| skew within a domain across the hierarchy | <= 100 ps | clk_smp 81.2, clk_det 75.9, clk_loop 16.8 ps | clk_smp 86.0, clk_det 29.1, clk_loop 17.6 ps |
| skew clk_smp to a divided clock in a lane | <= 80 ps | 7.6 ps | 18.9 ps |
| static IR drop, each level | top 2.0%, lane 1.0% | top 1.27% VDD, 1.53% VSS; lane 0.32% VDD, 0.25% VSS | top 1.26% VDD, 1.54% VSS; lane 0.28% VDD, 0.26% VSS |
| static IR drop, levels added per rail | <= 3% | 1.58% VDD, 1.79% VSS | 1.54% VDD, 1.80% VSS |
| power | none in the specification; 1.1's goals above | top 205.6 mW with eight lanes at 17.55 mW | top 187.6 mW with eight lanes at 15.42 mW |
| loop latency | <= 52 ns | 35 ns | 35 ns |
| samples per cycle | >= 63.9 | 63.933 | 63.933 |
| coverage, lines and branches | >= 90% | lane 99.7/99.3%, top 99.4/98.5% | lane 99.7/99.3%, top 99.4/98.5% |
| mutants caught, all and control | 85%, 70% | lane 30/30, 20/20; top 30/30, 18/20 | lane 30/30, 20/20; top 30/30, 18/20 |
| elastic buffer write pointer, one clk_smp cycle | every word | assertions in every lane bench run | assertions in every lane bench run |

Power figures rest on the kit's typical-only SRAM models, so they, the
static drop and the slack of paths at SRAMs are estimates. The insertion
figures at lane flops add the lane's own tree, measured on its routed
layout, to the latency at each lane's clock pin on the routed top (`make
tr_top-clocks`). The static drop is read with the feed points of 16 um
bumps on the M9 straps. The lane utilization is the own clock report's
(cells without fill over the core); sign-off's placement check gives 52.2%.

Known weaknesses of release 1.1, besides the two misses above:

- The top's hold buffers (7,654) still take 638 um2 and 2.80 mW (hold census
  of run r23; 1.0: 1,262 um2, 3.92 mW).
- Two top mutants survive as equivalent mutants (M1, M2 in the design review);
  M2 rests on the simulation's clock phases. A mutant that removes only the
  ce or only the we gate of an SRAM wrapper would survive, since neither
  changes an SRAM word; none was drawn.
- The port stages are set on the placement's estimates, which put the
  input stage 30 ps closer to the main tree than the routed top does
  (run r22); the budget keeps that margin, and the routed skew (86.0 ps) is
  checked by the own clock report, not in the flow.
- The lane's core is still sized for release 1.0's cells: with the gated
  entries' hold muxes gone its utilization is 51.7% against the planned
  54% (the own check holds 50 to 58%).
- The scan chains' outputs are on the east edge of the top, not the north
  or west; the SRAMs are abstracts in the kit and stay empty cells in the
  top's GDS.
- Release 1.0's weaknesses that 1.1 mends: the lane's setup (+11.6 ps, now
  +30.1 ps), the padding of the state SRAM's inputs (its clock is no longer
  delayed) and the slow scenes' reference registers (now sign-off's).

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
any of them fails. It took 113 minutes on 15 cores (run r23). Its parts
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
