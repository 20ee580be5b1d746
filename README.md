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

The routed top of run r37 (layouts of commit 20c4d62): the
eight lanes along the south edge, the context SRAMs in the west column, the
bin SRAMs in the middle of the north strip, the top's units each in their
own colour and the spare groups as small marks in one more colour along
the strip. The routed lane, with its spare groups in dark blue, is in
`doc/images/tr_lane.png`.

## Status

Four releases, each listed with its commit and runs in `doc/releases.rst`,
which also says how to build any of them again from its commit with `make
signoff` (a clone does not always carry the tags).

- Release 1.0: commit `f228898` (tag `v1.0`), runs r17 (`make signoff`)
  and r18 (`--release`).
- Release 1.1: commit `fe69dcf` (tag `v1.1`), runs r23 (`make signoff` on
  the layouts of commit `9e44a5e`) and r24 (`--release`).
- Release 1.2: commit `5f32b98` (tag `v1.2`), runs r26 and r28 (`make
  signoff`) and r27 (`--release`).
- Release 1.3: commit `2edd97d` (tag `v1.3`), which builds the layouts of
  commit 680cdb9 unchanged. Runs r31 and r33 (`make signoff` from fresh
  clones of 680cdb9 and 2edd97d), r32 (the metal-only ECO rehearsal) and
  r34 (`--release`).
- Since release 1.3 (no release yet): commit `20c4d62` builds the current
  layouts, as do the later commits, which change documents and run records
  only. Run r37 is `make signoff` from a fresh clone of it: SIGNOFF PASS at
  both levels and every own check passing. Runs r35 (layout trials) and r36
  (`make signoff` on commit ff8f8da, which the clock report and the stale
  read-back row failed) led to it. No `--release` run was made.

Since release 1.3 the lane takes the sample word and the `burst_end` of the
first cycle with `rst_n` high, which it dropped before (interface note,
Resets), and `bmap_ready` counts only an entry that was offered, so it no
longer falls every other cycle while a lane holds three entries (interface
note, Where requests meet). Both are RTL changes, so both levels were laid
out again rather than patched by metal. With them:

- The hand-off read-back's pending row excuses a difference only at the
  corner, mode and check that it names, in its direction and up to its
  figure (`make readback-rule-faults` shows the rule failing on reports
  that the row does not cover). The current layouts pass the read-back at
  every corner, so the row is gone.
- The lane's repair at global route aims for 30 ps of setup, above the
  lane's goal: at 10 ps the mended lane signed off at +20.0 ps (run r35).
- At the top the divider flop's input cone is placed beside the clock
  root, where the flop is clocked about 450 ps ahead of the main tree: left
  where placement put it, it took the top to +65.0 ps (run r35).
- An SRAM clock leaf climbing the top's tree for hold no longer steps onto
  the root's delay chain: it did in run r36 and made clk_det span 111.1 ps
  across the hierarchy.

Release 1.3 lays spare cells and a metal-programmable revision into both
levels' base layers, so that a fault found after the masks are made can be
mended by the metal masks alone, and adds the ECO stage that binds such a
change to the spare cells and the check that a change touched metal only.
The function is that of release 1.2; the one RTL change puts the ID
register's revision byte (0x01) on tie pairs.

| figure | 1.0, run r17 | 1.1, run r23 | 1.2, run r26 | 1.3, run r31 | now, run r37 | goal | state now |
|---|---|---|---|---|---|---|---|
| lane die area | 9,698 um2 | 9,698 um2 | 9,284 um2 | 9,284 um2 | 9,284 um2 | <= 9,350 um2 | met |
| top die area | 160,647 um2 | 160,647 um2 | 156,355 um2 | 156,355 um2 | 156,355 um2 | <= 157,000 um2 | met |
| lane utilization | 53.9% | 51.7% | 53.7% | 54.0% | 54.1% | 54% +- 0.5 | met |
| lane spare cells | none | none | none | 26 groups, 424 cells, 53.8 um2 (1.1%) | 26 groups, 424 cells, 53.8 um2 (1.1%) | >= 1%, every point within 20 um | met, furthest 17.5 um |
| top spare cells | none | none | none | 50 groups, 816 cells, 103.8 um2 (1.8%) | 50 groups, 816 cells, 103.8 um2 (1.8%) | >= 1%, every point of the strip within 40 um, 8 flops by the register slave | met, furthest 38.0 um, 8 flops |
| revision on tie pairs | none | none | none | 8 pairs, reads 0x01 | 8 pairs, reads 0x01 | metal alone sets it | met (rehearsed on 1.3, run r32) |
| lane hold buffers, routed | 842 (r19) | 805 | 770 | 523 | 528 | <= 842 | met |
| top hold buffers, routed | 15,377 (r19) | 7,654 | 2,793 | 2,423 | 2,210 | <= 4,000 | met |
| lane cell area | 5,106 um2 | 4,904.1 um2 | 4,868.4 um2 | 4,900.7 um2 | 4,903.3 um2 | <= 4,922.2 um2 | met |
| top cell area | 6,897 um2 | 6,079.3 um2 | 5,867.1 um2 | 5,817.6 um2 | 5,709.2 um2 | <= 5,971.6 um2 | met |
| lane power at TT | 17.55 mW | 15.42 mW | 15.30 mW | 15.24 mW | 15.34 mW | <= 15.35 mW | met |
| top power at TT | 205.6 mW | 187.55 mW | 184.76 mW | 184.27 mW | 184.96 mW | <= 185.3 mW | met |
| lane setup at SS | +11.6 ps | +30.1 ps | +34.9 ps | +40.2 ps | +45.7 ps | >= +24.1 ps | met |
| top setup at SS | +77.7 ps | +39.2 ps | +133.2 ps | +134.1 ps | +132.7 ps | >= +77.7 ps | met |

The goals stand in `signoff/tr_lane.toml` and `signoff/tr_top.toml`, written
before the first layout run of release 1.3 (commit 295292a) and not moved
since; the cell-area goals are release 1.2's figures plus the plan's spare
cells and revision ties. The hold bounds are in `make hold-census`. The
power goals are met narrowly: the lane by 0.01 mW, the top by 0.34 mW.

Open now: nothing. `signoff/pending` is empty. Release 1.3's one open item,
the top's read-back of shift-mode hold at SS 15.8 ps below sign-off's (the
two timers took reference registers for the port delays 20.7 ps apart), does
not show on the current layouts: the read-back agrees with sign-off within
1.3 ps at every corner at both levels (run r37). Release 1.2's read-back
miss, a reconvergence credit on the lockup latches' paths, is worked out in
run r29 and the integration notes.

What changed in 1.3:

- Spare cells (the plan's Spare cells and revision): logic groups of NAND2,
  NOR2, INV, BUF, AOI21, OAI21, AOI22, OAI22, an AO22 as 2:1 mux, XOR2 and
  XNOR2 with their own TIELO and TIEHI on a regular grid, and flop groups of
  four SDFHx2 on a functional clock beside the likeliest fixes. A flow step
  places and fixes them before the first global placement, every step
  leaves them alone by their name prefix, and the floorplan check counts
  them by kind, holds their ties and fixing and the reach of every point
  (`make spare-fault` shows it failing without one group). Their places are
  in `doc/spare_groups.rst` (`make spare-table`).
- The ID register's low byte comes from 8 pairs of tie cells abutted beside
  the register slave, with each bit's net on one of them; the floorplan
  check reads the revision back from the layout.
- `make LEVEL-metal-eco ECO_CHANGES=LIST` binds a change list to the spare
  cells, routes the changed nets on the routing layers alone and runs the
  base-layer check (`flow/base_layers.py`: instances and every GDS layer
  below M1) against its input. Rehearsed on a scratch build: run r32.
- The equivalence of the top's layout netlist with its RTL: the compared
  netlist's first lane takes its scan inputs from the scan_in ports, as in
  the RTL. Wired from the end of the top's segment, as in the layout, the
  rule had ended NOT-EQUIVALENT on releases 1.2 and 1.3; now both levels'
  equivalence is one of the checks of `make signoff`.
- The lane's hold repair takes the kit's hold buffers as the top's does
  (the note Hold buffer cells compares them at the lane's loads), and keeps
  the input ports' buffers out of it: 523 hold buffers against 770, 39.4
  um2 against 66.5 um2 of them.
- The lane's spare flop groups stand 10 um south of the context and loop
  control: on those units' centres they pushed the units away in global
  placement and cost the top 55 ps of setup (run r30).

Every target of the specification, release by release:

| target | limit | release 1.0, run r17 | release 1.1, run r23 | release 1.2, run r26 | release 1.3, run r31 | now, run r37 |
|---|---|---|---|---|---|---|
| setup at SS, lane / top | >= 0 | +11.6 ps / +77.7 ps | +30.1 ps / +39.2 ps | +34.9 ps / +133.2 ps | +40.2 ps / +134.1 ps | +45.7 ps / +132.7 ps |
| hold at SS and FF, lane / top | >= 0 | +11.6 ps / +14.7 ps | +10.0 ps / +9.6 ps | +9.3 ps / +12.3 ps | +7.8 ps / +7.9 ps | +10.8 ps / +12.0 ps |
| setup and hold across the hierarchy, flat | >= 0 | +11.4 ps SS, +11.6 ps FF | +29.7 ps SS, +9.6 ps FF | +34.8 ps SS, +11.2 ps FF | +40.2 ps SS, +7.1 ps FF | +53.3 ps SS, +10.8 ps FF |
| lane cells | 27,000 planned, 54,000 locked | 27,823 | 26,718 | 26,718 | 26,718 | 26,667 |
| top cells (own logic) | 18,000 planned, 36,000 locked | 18,748 | 19,093 | 19,093 | 19,130 | 19,140 |
| lane die area | <= 9,700 um2 | 9,698 um2 | 9,698 um2 | 9,284 um2 | 9,284 um2 | 9,284 um2 |
| top die area | <= 170,000 um2 | 160,647 um2 | 160,647 um2 | 156,355 um2 | 156,355 um2 | 156,355 um2 |
| top aspect ratio | about 3.5:1 (own check: 3.15 to 3.85) | 3.69:1, 769.7 x 208.7 um | 3.69:1, 769.7 x 208.7 um | 3.68:1, 759.0 x 206.0 um | 3.68:1, 759.0 x 206.0 um | 3.68:1, 759.0 x 206.0 um |
| lane utilization | 54% | 53.9% | 51.7% | 53.7% | 54.0% | 54.1% |
| channels between lanes | <= 12 um | 10.0 um | 10.0 um | 10.4 um | 10.4 um | 10.4 um |
| SLVT share of cells | <= 32% | lane 10.1%, top 10.9% | lane 10.4%, top 10.2% | lane 11.9%, top 13.7% | lane 12.6%, top 10.6% | lane 13.0%, top 10.9% |
| insertion at lane flops, clk_smp | <= 600 ps | 545.4 ps | 564.3 ps | 489.2 ps | 481.3 ps | 484.1 ps |
| insertion at lane flops, divided clocks | <= 710 ps | 560.5 ps | 583.8 ps | 505.7 ps | 489.7 ps | 487.1 ps |
| skew within a domain across the hierarchy | <= 100 ps | clk_smp 81.2, clk_det 75.9, clk_loop 16.8 ps | clk_smp 86.0, clk_det 29.1, clk_loop 17.6 ps | clk_smp 89.9, clk_det 28.8, clk_loop 8.1 ps | clk_smp 84.8, clk_det 66.4, clk_loop 9.6 ps | clk_smp 75.2, clk_det 79.2, clk_loop 8.4 ps |
| skew clk_smp to a divided clock in a lane | <= 80 ps | 7.6 ps | 18.9 ps | 17.1 ps | 8.9 ps | 10.7 ps |
| static IR drop, each level | top 2.0%, lane 1.0% | top 1.27% VDD, 1.53% VSS; lane 0.32% VDD, 0.25% VSS | top 1.26% VDD, 1.54% VSS; lane 0.28% VDD, 0.26% VSS | top 1.445% VDD, 1.310% VSS; lane 0.322% VDD, 0.337% VSS | top 1.448% VDD, 1.308% VSS; lane 0.405% VDD, 0.408% VSS | top 1.449% VDD, 1.281% VSS; lane 0.296% VDD, 0.313% VSS |
| static IR drop, levels added per rail | <= 3% | 1.58% VDD, 1.79% VSS | 1.54% VDD, 1.80% VSS | 1.77% VDD, 1.65% VSS | 1.85% VDD, 1.72% VSS | 1.75% VDD, 1.59% VSS |
| power | none in the specification; goals above | top 205.6 mW with eight lanes at 17.55 mW | top 187.6 mW with eight lanes at 15.42 mW | top 184.76 mW with eight lanes at 15.30 mW | top 184.27 mW with eight lanes at 15.24 mW | top 184.96 mW with eight lanes at 15.34 mW |
| loop latency | <= 52 ns | 35 ns | 35 ns | 35 ns | 35 ns | 35 ns |
| samples per cycle | >= 63.9 | 63.933 | 63.933 | 63.933 | 63.933 | 63.933 |
| coverage, lines and branches | >= 90% | lane 99.7/99.3%, top 99.4/98.5% | lane 99.7/99.3%, top 99.4/98.5% | lane 99.7/99.3%, top 99.4/98.5% | lane 99.7/99.3%, top 99.4/98.5% | lane 99.7/99.3%, top 99.4/98.5% |
| mutants caught, all and control | 85%, 70% | lane 30/30, 20/20; top 30/30, 18/20 | lane 30/30, 20/20; top 30/30, 18/20 | lane 30/30, 20/20; top 30/30, 18/20 | lane 30/30, 20/20; top 30/30, 18/20 | lane 30/30, 20/20; top 30/30, 18/20 |
| elastic buffer write pointer, one clk_smp cycle | every word | assertions in every lane bench run | assertions in every lane bench run | assertions in every lane bench run | assertions in every lane bench run | assertions in every lane bench run |

Power figures rest on the kit's typical-only SRAM models, so they, the
static drop and the slack of paths at SRAMs are estimates. The insertion
figures at lane flops add the lane's own tree, measured on its routed
layout, to the latency at each lane's clock pin on the routed top (`make
tr_top-clocks`). The static drop is read with the feed points of 16 um
bumps on the M9 straps. The lane utilization is cells without fill and
taps over the core, spare cells counted as cells, in sign-off's figures and
the own checks alike.

Known weaknesses (run r37):

- Hold is thin: +10.8 ps in the lane and +12.0 ps at the top alone, +10.8
  ps at FF across the hierarchy. The lane's hold buffers add delay in
  coarser steps than plain buffers, and the repair keeps a 10 ps margin in
  the lane.
- The lane's bins paths into clk_det carry more hold padding than sign-off
  needs at FF: on the first layout of the port mends (run r35) the worst
  of them held 47.7 ps of hold at FF with a 10 ps margin, and their hold
  buffers cost setup at SS. The lane meets its setup goal because repair
  at global route aims for 30 ps; the padding itself was not reduced.
- 62 of the lane's input port buffers (cells named `input*`) stand resized
  to HB1xp67 and HB2xp67, behind a hold buffer that the repair put at their
  port, where the list of kept port buffers no longer finds them (25 in
  release 1.3); the census counts inserted hold buffers and does not count
  these.
- Both power goals are met by small margins (0.01 mW in the lane, 0.34 mW
  at the top), and the lane's setup margin at global route costs some
  power (15.34 mW against 15.24 mW in release 1.3).
- The port delays count from the register nearest the mean clock arrival,
  which each timer finds for itself. In release 1.3 sign-off and the
  router's timer took registers 20.7 ps apart in shift mode at SS, and the
  read-back missed by 15.8 ps; the current layouts agree within 1.3 ps, but
  another layout can show such a difference again, which the read-back then
  fails until it is listed.
- The port stages rest on a measured margin: the budget keeps 15 ps for
  the difference between the placement estimates and the routed top; the
  routed skew (75.2 ps for clk_smp, 79.2 ps for clk_det) is checked by the
  own clock report, not in the flow, which is how run r36's 111.1 ps was
  found.
- The capture stage, balanced by hold, takes the late end of the budget,
  so the input stage leads the main tree by less than the budget would
  otherwise allow; the sample inputs still take most of the top's hold
  buffers.
- The lane bench runs at EB_DEPTH 12 only; the first-word case was also
  seen to pass at depth 4 in a scratch copy, which the project does not
  keep. The top's bench is at the twelve runs that the design check
  allows, so its burst-map room case is the last part of the queued case.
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
RTL and the read-back rule on its written reports, in about 10 minutes on
15 cores (9 min 27 s on a fresh clone of commit 3887e8d with an empty
HOME).

    make signoff

builds both levels from the committed files, runs the sign-off command on
each with `--record`, then every own check and `make views`; it fails if
any of them fails. It took 48 minutes on 15 cores (run r37). Its parts
run alone too: `make tr_lane-finish`, `make tr_top-eco`, `make
tr_lane-clocks tr_top-clocks`, `make four-state`, `make scan-shift-tr_lane
scan-shift-tr_top`, `make flat-timing`, `make outline-drop`, `make
hold-census` (hold buffers by stage and endpoint, power by group, failing
above 4,000 at the top and 842 at the lane unless `signoff/pending` lists
the miss, which it then reports as OPEN), `make readback-rule-faults` (the
read-back's pending-row rule on written reports, each of which must fail
but one) and `make views`. `make
grt-correlation` compares the top's global routes with the extraction of
its routed layout. `make pictures` draws the two layout pictures from the routed
levels, and `make spare-table` the note of spare groups. `make spare-fault`
and `make base-layers-faults` show the floorplan check and the base-layer
check failing on faulty copies. A metal-only change runs as `make
tr_lane-metal-eco` or `make tr_top-metal-eco` with `ECO_CHANGES` naming its
change list (see `tests/cases/eco`), followed by `make LEVEL-metal-check`
and `make LEVEL-metal-equiv ECO_PATCHES=...`; `make LEVEL-base-layers
BASE_REFERENCE=BUILD` compares two builds' base layers. The make file redoes a stage only when the content of its inputs
changes.
