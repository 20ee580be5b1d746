make signoff again on the release's layouts, release 1.2
========================================================

Run r26's ``make signoff`` failed only in the top's hand-off read-back,
whose miss was then listed (commit b8dece4) after that run. This run is
``make signoff`` once more, from a fresh clone of commit e98cad7 beside the
locked files with an empty ``build/``, from 17:19 to 18:26 (67 minutes on 15
cores; for its first 13 minutes the repository's CI ran beside it, EXIT 0).
Commit e98cad7 builds release 1.2's layouts (commit 5f32b98) unchanged: the
final DEF of both levels is byte for byte run r26's, and ``--record`` left
``runs/signoff.csv`` as run r26 wrote it.

.. code-block:: text

   SIGNOFF PASS tr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASSED                              (routed lane)
   CLOCK REPORT PASS                                   (both levels)
   FOUR-STATE PASS: tr_lane, 1484 clk_smp cycles
   FOUR-STATE PASS: tr_top, 2545 clk_smp cycles
   SCAN PASS: 8 chains of 715 to 716 stages, 2059 bits checked
   SCAN PASS: 8 chains of 6507 to 6516 stages, 2086 bits checked
   FLAT TIMING PASS at SS
   FLAT TIMING PASS at FF
   OUTLINE AND DROP PASS
   PASS tr_lane: 770 hold buffers in the final database, within the bound of 842
   PASS tr_top: 2,793 hold buffers in the final database, within the bound of 4,000
   READ-BACK PASS tr_lane SS, TT, FF
   READ-BACK PASS tr_top SS
   READ-BACK FAIL tr_top TT: 1 faults         (shift setup -10.4 ps)
   READ-BACK FAIL tr_top FF: 1 faults         (shift setup -7.3 ps)
   READ-BACK OPEN tr_top: listed as pending: ...
   MAKE EXIT 0

The figures are run r26's. The read-back's miss stays open as listed.

After this run the pending row was narrowed to the fault that it lists:
the read-back reports OPEN only where every fault is the shift-mode setup
difference, and fails on any other. On this run's build ``make
tr_top-handoff`` gave ``READ-BACK OPEN tr_top`` again, and the same rule on
a copy of its report with one more fault (func setup) gave ``READ-BACK FAIL
tr_top: 1 faults beyond the listed shift setup``.
