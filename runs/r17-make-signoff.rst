One make signoff from a fresh clone
===================================

``make signoff`` on a fresh clone of commit 3d46ca1 with an empty
``build/``, in 6,521 s (1 h 49 min) of wall time on 15 cores, the lane's
sign-off beside the top's layout. Both levels signed off:

.. code-block:: text

   SIGNOFF PASS tr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CLOCK REPORT PASS                                   (both levels)
   FOUR-STATE PASS: tr_lane, 1484 clk_smp cycles
   FOUR-STATE PASS: tr_top, 2545 clk_smp cycles
   SCAN PASS: 8 chains of 715 to 716 stages, 2059 bits checked
   SCAN: 11 SRAMs deselected in every one of 6727 shift cycles
   SCAN PASS: 8 chains of 6462 to 6471 stages, 2086 bits checked
   FLAT TIMING PASS at SS
   FLAT TIMING PASS at FF
   OUTLINE AND DROP PASS
   READ-BACK FAIL tr_top SS: 1 faults
   FAULT func setup slack differs from sign-off by more than 10 ps

The one failure was the hand-off read-back of the top at SS: timed with the
router's own extraction, setup read +90.3 ps against sign-off's +77.7 ps.
The views were sound; the parasitics were not the ones that sign-off timed.
The hand-off now carries sign-off's extraction (commit 8a92af4), which
changes no stage key, and ``make views`` on the same build then passed at
every corner of both levels. The make file held the build up to date at
commit b07d2cb, on which the release runs went.

A first start of this run, on commit c006705, stopped at the top's
floorplan (``ORD-0007 ... 1_synth.odb does not exist``): under ``make -j2``
the flow's own make ran its synthesis and floorplan steps side by side. The
flow's make now runs with ``-j1`` (commit 3d46ca1).

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS / hold at FF
     - +11.6 / +11.6 ps
     - +77.7 / +14.7 ps
   * - across the hierarchy, setup / hold
     -
     - +11.4 / +11.6 ps (bins crossing +125.8 / +18.0 ps)
   * - synthesized cells / cell area
     - 27,823 / 5,106 um2
     - 18,748 / 6,897 um2
   * - static drop VDD / VSS
     - 0.32% / 0.25%
     - 1.27% / 1.53% (added to the lane's: 1.58% / 1.79%)
   * - power
     - 17.55 mW
     - 205.6 mW
   * - skew across the hierarchy
     -
     - clk_smp 81.2, clk_det 75.9, clk_loop 16.8 ps
   * - lane flops from the top's clk_smp pin
     -
     - 545.4 ps clk_smp, 560.5 ps divided clocks
   * - utilization / SLVT share / channels
     - 53.9% / 10.1%
     - 10.9% / 10.0 um
   * - aspect ratio
     -
     - 3.688 (769.7 x 208.7 um)

The top's mutant check caught 30 of 30 and 18 of 20 in control logic; the
two that survive are the equivalent mutants M1 and M2 of the design review.
The lane caught 30 of 30 and 20 of 20.
