Make signoff on the port mends
==============================

One ``make signoff`` from a fresh clone of commit 20c4d62 beside the locked
files, with an empty ``build/``, from 17:56 to 18:44 (48 minutes on 15
cores). The commit holds the two port mends (ac2e601), the read-back rule
(80f5c8a), the lane's setup aim at global route (271c92e), the top's
divider input cone (ff8f8da), the empty pending list (408f65d) and the
climbing test of the SRAM clock leaves (20c4d62).

.. code-block:: text

   SIGNOFF PASS tr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASSED                          (routed lane; routed top's hand-off layout)
   SPARE FAULT CAUGHT: the floorplan check fails the lane without SPARE_G00
   Verdict: EQUIVALENT (exit 0)                    (placed lane and placed top against their RTL)
   CLOCK REPORT PASS                               (both levels; clk_det across the hierarchy 79.2 ps)
   FOUR-STATE PASS: tr_lane, 1484 clk_smp cycles
   FOUR-STATE PASS: tr_top, 2545 clk_smp cycles
   SCAN PASS: 8 chains of 715 to 716 stages, 2059 bits checked
   SCAN PASS: 8 chains of 6507 to 6516 stages, 2086 bits checked
   FLAT TIMING PASS at SS
   FLAT TIMING PASS at FF
   OUTLINE AND DROP PASS
   PASS tr_lane: 528 hold buffers in the final database, within the bound of 842
   PASS tr_top: 2,210 hold buffers in the final database, within the bound of 4,000
   readback-rule-faults: seven written reports caught, the listed fault open
   READ-BACK PASS tr_lane
   READ-BACK PASS tr_top
   MAKE EXIT 0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r31)
     - now (r37)
   * - lane setup / hold
     - +40.2 / +7.8 ps
     - +45.7 / +10.8 ps
   * - top setup / hold
     - +134.1 / +7.9 ps
     - +132.7 / +12.0 ps
   * - flat, SS setup / FF hold
     - +40.2 / +7.1 ps
     - +53.3 / +10.8 ps
   * - hold buffers, lane / top
     - 523 / 2,423
     - 528 / 2,210
   * - cell area, lane / top
     - 4,900.7 / 5,817.6 um2
     - 4,903.3 / 5,709.2 um2
   * - power at TT, lane / top
     - 15.24 / 184.27 mW
     - 15.34 / 184.96 mW
   * - skew across the hierarchy, clk_smp / clk_det / clk_loop
     - 84.8 / 66.4 / 9.6 ps
     - 75.2 / 79.2 / 8.4 ps
   * - static drop added, VDD / VSS
     - 1.85 / 1.72%
     - 1.75 / 1.59%
   * - read-back, largest difference, lane / top
     - 0.2 / 15.8 ps (listed)
     - 0.7 / 1.3 ps

``--record`` wrote ``runs/signoff.csv``; ``make pictures`` drew the two
layout pictures from this build, and ``make spare-table`` left the note of
spare groups unchanged. Not run here: the ``--release`` runs, since no
release was cut, and the metal ECO rehearsal, whose top change lists hold
for release 1.3's layout only.
