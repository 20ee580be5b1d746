Make signoff on the port mends: clock skew and a stale row
=========================================================

One ``make signoff`` from a fresh clone of commit ff8f8da beside the locked
files, with an empty ``build/``, from 16:39 to 17:32 (53 minutes on 15
cores; CI ran beside it for 10 of them). Both levels signed off, and every
own check passed but two:

.. code-block:: text

   SIGNOFF PASS tr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASSED                          (routed lane; routed top's hand-off layout)
   SPARE FAULT CAUGHT: the floorplan check fails the lane without SPARE_G00
   Verdict: EQUIVALENT (exit 0)                    (placed lane and placed top against their RTL)
   CLOCK REPORT PASS                               (lane)
   FAIL clk_det_hierarchy_skew_ps is 111.1, over 100
   CLOCK REPORT FAIL: 1 figures miss their limits  (top)
   FOUR-STATE PASS: tr_lane, 1484 clk_smp cycles
   FOUR-STATE PASS: tr_top, 2545 clk_smp cycles
   SCAN PASS: 8 chains of 715 to 716 stages, 2059 bits checked
   SCAN PASS: 8 chains of 6507 to 6516 stages, 2086 bits checked
   FLAT TIMING PASS at SS
   FLAT TIMING PASS at FF
   OUTLINE AND DROP PASS
   PASS tr_lane: 528 hold buffers in the final database, within the bound of 842
   PASS tr_top: 2,210 hold buffers in the final database, within the bound of 4,000
   READ-BACK PASS tr_lane
   READ-BACK PASS tr_top SS, TT, FF
   READ-BACK FAIL tr_top: every corner passes, but the pending row readback-tr_top still lists a miss
   MAKE EXIT 2

The read-back failed as its rule says it must: commit ff8f8da still had
release 1.3's pending row, and the layouts no longer show that miss (run
r35). The row was removed in commit 408f65d.

Clock skew across the hierarchy
-------------------------------

The top's clk_det registers came at 582.4 to 586.2 ps at SS, the lanes'
clk_det registers at 479.4 to 488.3 ps, so clk_det spanned 111.1 ps across
the hierarchy against the specification's 100 ps (release 1.3: 66.4 ps).
The tree step had balanced the top's clk_det tree with 12 delay cells to
529.1 ps for 519.9 ps. Then the eight bin SRAMs' clock leaves climbed two
stages up the tree for hold, and the second stage put them on the output of
the last delay cell, ``clk_det_delay12027``, a BUFx4f that then drove nine
loads and 29.8 fF (59 ps at SS against 20 ps for the cells before it)
instead of one. Every clk_det register behind it came that much later.

The climbing step's comment forbids exactly that ("it never climbs onto the
delay cells at a root"), but its test looked at the driver of the net that
the leaf stood on, not of the net that it climbed onto, so a leaf could
still step from the tree's first buffer onto the delay chain. The test now
looks at the net climbed onto.

In the main build with the mended test (commit 20c4d62), the bin SRAMs'
leaves climb one stage, onto the first buffer of the tree, and the clock
report reads clk_det across the hierarchy at 79.2 ps (clk_smp 75.2 ps,
clk_loop 8.4 ps); sign-off's slack items read the top at +132.7 ps of setup
and +12.0 ps of hold. Run r37 built and signed off that commit from a fresh
clone.

The other figures of this run (the layouts of ff8f8da) are not carried into
the documents, since the top's layout changed after it.
