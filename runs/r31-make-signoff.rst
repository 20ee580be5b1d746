make signoff on release 1.3's layouts
=====================================

One ``make signoff`` from a fresh clone of commit 680cdb9 beside the locked
files, with an empty ``build/``, from 21:51 to 22:37 (46 minutes on 15
cores). It built both levels, signed them off with ``--record`` and ran
every own check and ``make views``.

.. code-block:: text

   SIGNOFF PASS tr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASSED                          (routed lane; routed top's hand-off layout)
   SPARE FAULT CAUGHT: the floorplan check fails the lane without SPARE_G00
   CLOCK REPORT PASS                               (both levels)
   FOUR-STATE PASS: tr_lane, 1484 clk_smp cycles
   FOUR-STATE PASS: tr_top, 2545 clk_smp cycles
   SCAN PASS: 8 chains of 715 to 716 stages, 2059 bits checked
   SCAN PASS: 8 chains of 6507 to 6516 stages, 2086 bits checked
   FLAT TIMING PASS at SS
   FLAT TIMING PASS at FF
   OUTLINE AND DROP PASS
   PASS tr_lane: 523 hold buffers in the final database, within the bound of 842
   PASS tr_top: 2,423 hold buffers in the final database, within the bound of 4,000
   READ-BACK PASS tr_lane SS, TT, FF
   READ-BACK FAIL tr_top SS: 1 faults          (shift hold -15.8 ps)
   READ-BACK PASS tr_top TT, FF
   MAKE EXIT 2

Every check passed but the top's hand-off read-back at SS, where shift-mode
hold reads 30.7 ps against sign-off's 46.5 ps. The read-back's worst path
runs from ``smp_in_data[108]`` to ``u_samples.lane_smp_in_data[108]`` with
its input delay counted from ``u_scheduler.state_copy[348]/CLK`` at 428.6
ps, the register that the constraints' rule (nearest the mean clock
arrival) finds in the router's timer. Sign-off's effective constraints of
the same mode and corner take ``scan_lockup2/CLK`` at 449.3 ps. Every other
read-back figure agrees within 0.9 ps, and release 1.2's difference in
shift setup on the lockup latches' paths (run r29) is gone: those paths are
no longer the worst shift paths. The miss was then listed in
``signoff/pending`` (commit c384580), and the read-back rule now covers
only a difference of the mode and check that the row names. Re-run on this
build with that row, the rule reports ``READ-BACK OPEN tr_top``; with a row
naming shift setup instead it fails.

The layouts are those of run r30's third trial: the final DEF of both
levels is byte for byte the main build's of commit 5614308, and the
base-layer check passes between the two builds (``make tr_lane-base-layers
tr_top-base-layers BASE_REFERENCE=...``: 66,678 and 302,405 instances
equal, no XOR on any of the 32 layers below M1, 9 and 40 s). ``make
base-layers-faults`` on this build's lane fails the moved and the swapped
copy by instances and GDS layers and passes the copy with metal added.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r26)
     - release 1.3 (r31)
   * - lane setup / hold
     - +34.9 / +9.3 ps
     - +40.2 / +7.8 ps
   * - top setup / hold
     - +133.2 / +12.3 ps
     - +134.1 / +7.9 ps
   * - flat, SS setup / FF hold
     - +34.8 / +11.2 ps
     - +40.2 / +7.1 ps
   * - hold buffers, lane / top
     - 770 / 2,793
     - 523 / 2,423
   * - cell area, lane / top
     - 4,868.4 / 5,867.1 um2
     - 4,900.7 / 5,817.6 um2
   * - spare cells, lane / top
     - none
     - 424 cells, 53.8 um2 / 816 cells, 103.8 um2
   * - power at TT, lane / top
     - 15.30 / 184.76 mW
     - 15.24 / 184.27 mW
   * - static drop added, VDD / VSS
     - 1.77 / 1.65%
     - 1.85 / 1.72%

``runs/signoff.csv`` holds the figures that this run recorded (commit
57814b6). Not run here: the ``--release`` runs (run r34), the metal ECO
rehearsal (run r32, on a scratch copy of the same layouts), and the top's
own equivalence rule, which is no check of ``make signoff``.
