Lane routed and signed off with 8 buffer entries
================================================

The lane was taken through clock tree, routing and GDS with the divider
flops and muxes fixed at the clk_smp pin ahead of the clk_smp tree, and
the tree roots padded so that every domain's leaves meet near 330 ps.

The first sign-off run of the timing group failed the clocks check with
``clk_smp: drives 2 registers with no tree between``: the divider flops
hung straight on the pin. A buffer at the pin now drives them. The first
whole run failed the structure check on 19 constant outputs
(``state_data[63:45]``, zero by the state format) and one unread input
(``bin_data[44]``, the edge tag, which the lane takes from the bin's place
in the block); both are listed with their reasons. It also failed the
record check, having no row yet, which ``--record`` wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - planned tree
   * - clk_smp leaves, ps
     - 175 to 215
     - 324 to 333
   * - clk_det leaves, ps
     - 458 to 553
     - 305 to 317
   * - skew across the dividers, ps
     - over 240
     - 23.9
   * - hold buffers
     - 1,953
     - 710
   * - setup WNS after routing, ps
     - -1.8
     - +21.8

The final whole run (commit 897e98d) ended ``SIGNOFF PASS tr_lane: 28
passed; not applicable: frozen, macros, antenna, rebuilt, levels,
faults``, with setup +21.8 ps, hold +7.6 ps at FF, power 16.26 mW and a
static IR drop of 0.31% against the lane's 1.0%. Lines from its report:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 119 s
   PASS  drc          3 of 3 items passed, 379 s
           note: the deck ran on 36 of the die's 96 windows; --seed draws others
           note: 12946 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 425 s
           note: static, with ideal supplies: VDD over its 22 pin shapes on M6; VSS over its 22 pin shapes on M6
   PASS  rtl          6 of 6 items passed, 479 s
           note: not a full proof: 1217 of 15767 compare points rest on 20000 random cycles

Not covered by that run: the DRC deck's other 60 windows, and the divider
flops' skew against the leaves (about 300 ps by design, since they stand
ahead of the tree), which no locked limit binds. The lane's own clock
report excludes them from the domain skew.
