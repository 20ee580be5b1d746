Lane clock gates and the top's skew window, toward release 1.1
==============================================================

Run r21 left three targets open: the top's hold buffers, the top's power
and the lane's power. It also left two checks unrun on the new top clocks,
and one of them failed when it ran: the project's own clock report on trial
t15's routed top (commit 2e0f314) read 131.1 ps of clk_smp skew across the
hierarchy, against the specification's 100 ps::

    clk_smp   5864 registers, 489.7 to 620.8 ps, mean 563.9 ps
    FAIL clk_smp_hierarchy_skew_ps is 131.1, over 100

By group at SS: the input stage from 489.7 to 500.7 ps, the main tree from
565.1 ps (mean) to 586.4 ps, the capture stage from 603.7 to 620.8 ps. Trial
t14, whose flow ``main`` had, kept its input stage 92 ps ahead of the mean,
so it was further out still. This run mends that and the power targets.

Lane power: clock gates on the elastic buffer
---------------------------------------------

Sign-off's table of instances for the lane of ``main`` (17.555 mW at TT)
gives 8.64 mW to its 5,693 scan flops, about 1.2 uW each whether their
data moves or not. 1,536 of them are the elastic buffer's twelve entries of
128 bits, each written in one cycle of twelve while samples stream
(switching 0.04 uW a flop). Commit 61695c4 puts each entry on a
``clock_gate`` (the kit's integrated gate) whose enable is the entry's
write and whose test enable is ``scan_en``.

- First layout (entries still one vector in the RTL): sign-off's power
  check read 15.64 mW; timing, parasitics and clocks passed (setup
  +32.1 ps, hold +10.7 ps). The equivalence of the placed lane with its RTL
  ended INCONCLUSIVE after its 1,200 s, 1,548 compare points undecided: the
  reference had given the vector that twelve gated clocks write a generated
  name. With each entry a named register of its own, the checker proved
  the synthesized netlist equal in 2 to 4 minutes (against the RTL's latch
  model of the gate and against the kit cell alike). The census counted
  1,156 hold buffers on that layout.
- A trial (not committed) put the registers behind the sample and context
  inputs on a tree of their own 30 ps ahead of the leaves (36.6 ps as
  built). The sample inputs fell from 380 to 294 buffers, but the context
  registers then launched early into the coefficient and state shadows
  (92 and 27 buffers), 1,058 in all, and the lead would have widened the
  skew across the hierarchy that the top must hold to 100 ps. Taken back.
- The lane of commit 61695c4 (run with ``make THREADS=8``): 700 hold
  buffers after the tree, 105 at global route, 805 in all; sign-off's whole
  run in the main build::

      SIGNOFF PASS tr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      figures: synth_cells=26718 cell_area_um2=4904.1 power_mw=15.42 setup_slack_ns=0.030126 hold_slack_ns=0.00996

  The gates removed the entries' 1,536 hold muxes as well, so the lane's
  cells fell from 27,823 to 26,718 and its area from 5,105 to 4,904 um2.
  The own clock report passed (clk_smp 332.6 to 353.0 ps at SS, the
  port registers within 8.2 ps of their mean).

Top: port stages inside the window
----------------------------------

Commit 8ca7c94 measures, on the placement estimates at SS and with the
tree's derates, the window of the main tree's registers and the lanes'
(each lane's clock pin plus the latency of its slow view), and holds each
port stage's first register within TOP_SKEW_BUDGET of the window's last,
and its last within the budget of the window's first. All trials ran on
the lane above.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - stages on the estimates
     - skew, routed top
     - hold buffers (tree, global route, ECO)
   * - t17
     - budget 85 ps; input stage still balanced by hold
     - capture 582.5 to 594.1 ps, input 590.8 to 596.7 ps
     - 68.9 ps
     - 8,282 (8,080, 83, 119)
   * - t18
     - budget 55 ps
     - capture 630.4 to 642.0 ps, input 638.0 to 643.9 ps
     - stopped after the tree
     - —
   * - t19
     - budget 60 ps; input stage stops at the window; steps fall short
     - capture 583.5 to 595.1 ps, input 568.2 to 574.2 ps
     - 86.0 ps
     - 7,654 (6,710, 47, 897)

The window itself read 594.5 to 627.6 ps in every trial. In t17 the routed
top put the input stage 67 ps before the main tree's last register, where
the estimates had 37 ps, hence the budget of 60 ps. In t18 the first step
took the whole shortfall at an assumed 20 ps a delay cell; the cells gave
23 ps each, and both stages overshot the window: the steps now take 25 ps
a cell and round down until the first step has measured them.

Trial t19 on the routed top (own clock report)::

    FIGURE lane_pin_latency_ps 231.4
    FIGURE lane_register_latency_ps 564.3
    clk_smp   5864 registers, 515.6 to 601.5 ps, mean 562.5 ps
    FIGURE clk_smp_hierarchy_skew_ps 86.0
    CLOCK REPORT PASS

By group: input stage 515.6 to 526.8 ps, capture stage 536.6 to 554.0 ps,
main tree mean 581.0 ps and last 601.5 ps.

Where t19's 7,654 buffers end (census, endpoints of the final database):

.. list-table::
   :header-rows: 1

   * - endpoint
     - chains
     - buffers
   * - ``u_samples.lane_smp_in_data`` from ``smp_in_data``
     - 1,024
     - 4,764
   * - output ``smp_out_data``
     - 502
     - 830
   * - ``u_bins.in_data`` from ``bin_in_data``
     - 88
     - 537
   * - ``u_ahb.u_slave.stage_words``
     - 215
     - 257
   * - ``u_scheduler.map_entry`` from ``bmap_data``
     - 21
     - 165

The paths into the lanes no longer appear among the large groups. The
input stage now sits 59 ps ahead of the main tree's mean, against 92 ps in
t14, and the port delays count from the register nearest the mean of all
registers, stages included: the sample inputs' hold takes 4.6 buffers a
bit where t14 took 0.7. That is the price of the 100 ps window with port
delays whose minimum is 0.

Sign-off on t19 in part (``--only placement,parasitics,slack``)::

    figures: die_area_um2=1.6065e+05 core_area_um2=1.5644e+05 cell_area_um2=6079.3 period_ns=1 setup_slack_ns=0.039157 hold_slack_ns=0.009646

The worst setup is a test path timed in the functional mode:
``scan_in[5]`` into the SI pin of ``u_ahb.u_slave.stage_words[231]``, the
first hclk register of chain 5, under the clk_smp to hclk bound of 1 ns,
into which the input delay's reference latency (0.569 ns) counts; four
hold buffers that the shift mode's port hold takes lie on it. t14's
+79.1 ps was the same kind of path (``scan_in[1]``). The worst clk_smp
path is a sample input, ``smp_in_data[978]`` into its input-stage register,
at +101.4 ps, and the worst clk_det path +150.6 ps (``u_bins.pair_bank``
into a bin SRAM). So the top's setup target of +77.7 ps is missed by a scan
input path; a chain that started on a clk_smp register would take it out of
the crossing's bound, which was not tried.

Runs that failed on the way
---------------------------

- The first whole sign-off run of the gated lane (main build) ended
  ``SIGNOFF FAIL tr_lane: 26 passed; failed: goals, record``: goals failed
  only on its pending row (``nothing fails under the pending row
  tr_lane:goals:power_mw: remove the row``), record on the figures that the
  gates moved (cell area 4,904.1 against 5,106.1 recorded, power 15.42
  against 17.553, synthesized cells, wire length). The row went (commit
  9e44a5e) and the run was repeated with ``--record``: the PASS above.
- CI on commit 9e44a5e (fresh clone, empty HOME) failed in the lane's
  floorplan check, ``FAIL scan_en reaches 5737 of 5725 scan enables``: the
  kit's clock gate names its test enable SE, as the scan flop does. The
  check now counts the gates apart (commit ee81d61).
- CI on commit ee81d61 failed in the equivalence of the placed lane,
  ``INCONCLUSIVE (exit 2): budget-exhausted``, after 1,950 s on a loaded
  machine: ``registers without partner (clock gates): candidate
  u_buffer.entry[0].u_gate.u_icg ...`` against twelve unnamed latches of the
  gate's own model in the reference, and 1,548 points resting on them. With
  the kit's gate in the reference, as the benches simulate it, the same
  placed lane proved EQUIVALENT in 22 s (commit 1421e5d), and CI passed on
  that commit in 997 s.

Figures that follow
-------------------

- Top cell area 6,079.3 um2 against 1.0's 6,897 um2. Release 1.0's hold
  buffers took 1,262 um2 and 3.92 mW in run r19; 7,723 of them go, which
  took 634 um2 and 1.97 mW, so the goals are 6,263 um2 and 203.5 mW
  (commit 9e44a5e). Had the bound of 4,000 been met, they would have been
  5,963 um2 and 202.7 mW; the area would then miss by 116 um2.
- The top's power counts each lane with its own run's power, so the lanes
  give 8 x 15.42 mW where 1.0's gave 8 x 17.55 mW.
- The hold census row of ``signoff/pending`` now gives t19's count and its
  cause; the census reads that list and reports the miss as OPEN
  (commit 0e21912).
