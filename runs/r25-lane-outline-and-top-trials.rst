The lane at 54% and the top's trials toward release 1.2
======================================================

Release 1.1's lane put 4,904 um2 of cells in a 9,481 um2 core, 51.7%
against the specification's 54%. This run sizes the lane's core for those
cells, lays the top out again on the smaller lanes, and tries the causes
that release 1.1 left open for the top's hold buffers and setup. The goals
of release 1.2 went into ``signoff/tr_lane.toml`` and ``signoff/tr_top.toml``
(commit a5bed44) before the first layout. Every trial ran on this machine
from commits of ``main``; the release 1.1 baseline is commit eec1bde built
again here (its census gave run r22's 7,654 hold buffers to the buffer).

Lane outline
------------

The core is 75.33 x 120.42 um (1,395 sites by 446 rows, 9,071 um2), 1.60
tall to 1 wide, and the die 76.41 x 121.5 um (9,284 um2). The 467 north pins
still take every third M5 track (67.2 of the 76.41 um edge). The power grid
keeps its 5.4 um strap pitch on M5 and M6, 14 pairs across the narrower
lane. The floorplan check now holds the routed lane to 54% within half a
point, taps and fill left out, and fails on release 1.1's lane::

    core 77.00 x 123.12 um, aspect 1.60, cells 4904 um2, utilization 51.7%
    FAIL utilization 51.7% is not within half a point of 54%

At placement it holds the lane between 50% and 54.5% (release 1.1's placed
lane: 49.8%, FAIL). The check now finds clock gates by Liberty's
``is_clock_gate``, as the hold census does (12 of 12).

.. list-table:: Lane, sign-off's slack, power and drop checks (``--only``), census and own clock report
   :header-rows: 1

   * - lane
     - cells um2
     - utilization
     - setup ps
     - hold ps
     - hold buffers
     - clk_smp insertion ps
     - power mW
   * - release 1.1
     - 4,904
     - 51.7%
     - +30.1
     - +10.0
     - 805
     - 346
     - 15.42
   * - 54% outline, RVT trees (commit ade24c8)
     - 4,880
     - 53.8%
     - +30.8
     - +11.1
     - 880
     - 346
     - —
   * - 54% outline, SLVT trees (commit 64aacf9)
     - 4,868
     - 53.7%
     - +34.9
     - +9.3
     - 770
     - 287
     - 15.30

On the smaller core the lane's own hold buffers rose to 880, over the
bound of 842. The SLVT trees (below) took them to 770.

Top: clock latency where it is paid
-----------------------------------

Each port hop of the top is timed from the register nearest the mean
arrival, with no common clock path, so the 5% derates count on the whole
latency on both sides. Release 1.1 put the lanes' registers 564 ps after
the top's clk_smp pin, 335 ps of it the lane's own tree, and the top's
registers about 580 ps after it. The lane's tree took its buffers in RVT,
and its clk_det tree alone needed 340 ps. With SLVT buffers
(``CTS_BUF_LIST``) and its leaves at 230 ps or the divided trees' latency,
the lane's registers come 287 ps after its pin (commit 64aacf9).

On the top alone that made matters worse: its main tree, still in RVT,
could not come as early as the lanes, ended 47 to 50 ps after them, and
the window of the main tree and the lanes widened, so the input stage led
by less (trial t22a, against t21). With the top's own trees on SLVT
buffers as well (commit c2dd98a), the main tree follows the lanes and the
hops need far less hold. The hold that each hop lacks at FF against the
repairs' 15 ps margin, on the trees before any repair
(``flow/scripts/port_hops.tcl``, func, FF):

.. list-table::
   :header-rows: 1

   * - trial
     - lane trees / top trees
     - port to register: short, lacking ps, worst ps
     - register to SRAM: short, lacking ps
   * - release 1.1
     - RVT / RVT
     - 1,151, 62,892, -68.6
     - 390, 11,640
   * - t21
     - RVT / RVT
     - 1,161, 55,058, -58.3
     - 362, 8,494
   * - t22a
     - SLVT / RVT
     - 1,143, 64,261, -53.7
     - 361, 8,240
   * - t24b
     - SLVT / RVT (listed)
     - 1,143, 57,248, -48.6
     - 336, 5,956
   * - t24
     - SLVT / SLVT
     - 1,142, 37,041, -54.7
     - 293, 3,008

Top: the cells that carry the hold
----------------------------------

The repairs padded with BUFx2 and BUFx4 because the don't-use list bars
every weak cell, the kit's hold buffers with them. The note Hold buffer
cells compares them from the Liberty files: HB4xp67 in RVT gives 48 ps a
cell at FF against 13 to 17 ps, and the most delay per um2 and per uW of
leakage at FF and SS. The top's hold repair alone now takes HB1xp67 to
HB4xp67 in RVT (``TOP_HOLD_CELLS``, commit eca7a7e). Trial t21 against
t20b, nothing else changed: 6,678 to 3,209 hold buffers.

Top: the port stages' estimate
------------------------------

Commit df25898 read the window and the stages on global routes, as the
issue of release 1.1 suggested. Measured against the routed tops, with
one scene (func, SS) on the trees before repair and on the routed top:

.. list-table:: Mean arrival at SS, estimate minus routed, ps
   :header-rows: 1

   * - trial
     - reading
     - lane pins
     - main tree
     - input stage
     - capture stage
   * - t21
     - placement
     - +8.7
     - +11.0
     - +13.2
     - +15.0
   * - t21
     - global routes
     - +43.9
     - +25.9
     - +12.3
     - +15.2
   * - t22
     - placement
     - +13.6
     - +11.3
     - +20.1
     - +16.1
   * - t22
     - global routes
     - +47.7
     - +33.5
     - +16.6
     - +13.1

The global routes read the trunk to the lanes 44 to 48 ps slow, and the
main tree 26 to 34 ps slow, while the placement estimates are 9 to 20 ps
slow in every group. On the global routes trial t22 read a span of 83.5 ps
that routed to 105.3 ps (the own clock report failed it). Commit c2dd98a
reads on placement estimates again. Over trials t20b, t21 and t22 the
routed span exceeded the span that the placement estimates gave by 11.3,
6.3 and 8.6 ps, and over t24b and t24 by 7.9 and 13.5 ps. The budget keeps
15 ps of the 100: ``TOP_SKEW_BUDGET`` = 85 (release 1.1 kept 30 for it,
with 60). A last step of a faster cell (BUFx4f in SLVT, about 15 ps at SS)
keeps a stage from stopping a whole delay cell inside its budget.

Top: setup
----------

Each scan chain now starts on the main clk_smp register furthest west and
ends on the one it reaches last (commit df25898), so scan_in meets no hclk
register. The floorplan check fails release 1.1's placed top (``chain 0
has its first flop u_ahb.u_slave.stage_words[12] off the clk_smp select``,
and so on for all eight) and passes the new one. Trial t21 (lane RVT) read
+64.7 ps in sign-off's slack check, its worst path from u_lane5's
``state_valid`` across the die to ``u_scheduler.lane[5].u_control.armed``.
With the SLVT lane the same check read +106.7 ps (t22). The flat timing
report now gives each clock's worst path beside its worst functional
path.

Trials
------

All from the floorplan through the ECO; hold buffers by the census
(without sign-off's power table), skew by the own clock report.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers (tree, global route, ECO)
     - hold area um2
     - clk_smp skew across the hierarchy ps
     - top lead ps
   * - release 1.1
     - rebuilt here
     - 7,654 (6,710, 47, 897)
     - 637.6
     - 86.0 (r22)
     - —
   * - t20b
     - 54% lane, window on global routes, budget 85, chains from clk_smp
     - 6,678 (6,520, 85, 73)
     - 545.9
     - 58.4
     - -15.5
   * - t21
     - t20 and the hold buffers
     - 3,209 (3,062, 71, 76)
     - 265.9
     - 54.8
     - -16.4
   * - t22a
     - t20 on the SLVT lane
     - 8,234 (7,734, 402, 98)
     - 660.3
     - 91.5
     - -46.9
   * - t22
     - SLVT lane, hold buffers, budget 95
     - 3,869 (3,385, 354, 130)
     - 335.3
     - 105.3 (FAIL)
     - -50.2
   * - t24b
     - placement estimates, budget 85, top trees RVT
     - 3,127 (2,881, 36, 210)
     - 254.2
     - 83.9
     - -15.3
   * - t24
     - placement estimates, budget 85, top trees SLVT
     - 2,793 (2,663, 49, 81)
     - 224.3
     - 89.9
     - -39.1

Trial t20 (the first run of commit 105fbfd) was rebuilt as t20b, whose
last step took a BUFx2 before its layout was counted. Trial t23 was
stopped: the top's tree builder takes its arguments from the flow's own
list there, so the SLVT list had not reached it.

Trial t24 is commit c2dd98a. Its input stage sits from 532.1 to 540.9 ps
on the estimates, the capture stage from 591.9 to 607.7 ps and the window
from 531.3 to 574.6 ps; the capture stage, balanced by hold, takes the end
of the budget, and the input stage leads the main tree's mean by less than
the budget would allow without it. Where the 2,793 go: 1,814 on the 1,024
sample inputs, 16 at the sample outputs.

Not run in this record: DRC, LVS, the benches on the netlists, the scan
shift and four-state simulations, and the hand-off views of the trials;
they run in the release's ``make signoff``.
