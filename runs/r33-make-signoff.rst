make signoff on the release commit of release 1.3
=================================================

One ``make signoff`` from a fresh clone of commit 2edd97d (release 1.3)
beside the locked files, with an empty ``build/``, from 22:51 to 23:39 (48
minutes on 15 cores; for its first 10 minutes the repository's CI ran
beside it, EXIT 0). Commit 2edd97d builds the layouts of run r31 (commit
680cdb9) unchanged: the final DEF of both levels is byte for byte run
r31's, and ``--record`` left ``runs/signoff.csv`` as run r31 wrote it.
Since r31 the read-back's pending row names the miss of release 1.3, and
both levels' equivalence of the layout netlist with the RTL is one of the
own checks.

.. code-block:: text

   SIGNOFF PASS tr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASSED                          (routed lane; routed top's hand-off layout)
   SPARE FAULT CAUGHT: the floorplan check fails the lane without SPARE_G00
   Verdict: EQUIVALENT (exit 0)                    (placed lane and placed top against their RTL)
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
   READ-BACK PASS tr_top TT, FF
   READ-BACK OPEN tr_top: listed as pending (shift hold at SS, 15.8 ps below sign-off)
   MAKE EXIT 0

A second build of the same commit 2edd97d (``make tr_top-eco`` from another
clone with an empty ``build/``, 8 threads, 10 minutes) gives the same final
DEF at both levels, and the base-layer check passes between the two builds
(``make tr_lane-base-layers tr_top-base-layers BUILD=... BASE_REFERENCE=...``:
``BASE LAYERS PASS tr_lane: instances and base layers equal (9.0 s)``,
``BASE LAYERS PASS tr_top: instances and base layers equal (42.1 s)``).

Every figure equals run r31's (the tables there and in the README hold for
this run too): setup +40.2 / +134.1 ps, hold +7.8 / +7.9 ps, 4,900.7 /
5,817.6 um2, 15.24 / 184.27 mW for lane and top. The hand-off views of both
levels are those written by this run's ``make views``. Not run here: the
``--release`` runs (run r34) and the metal ECO rehearsal (run r32).
