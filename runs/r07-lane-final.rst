Lane signed off after the review fixes
======================================

The lane RTL after the review fixes (a wrapping drop taking two words, the
burst-end tag carried to the next word, the estimate hand-over), in a core
derived again for 54% (77.0 x 123.1 um), was built from commit c90c172 and
signed off: ``SIGNOFF PASS tr_lane: 27 passed``, recorded with
``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - run r05
     - this run
   * - synthesized cells
     - 26,723
     - 27,823
   * - cell area um2
     - 4,926
     - 5,117
   * - utilization
     - 57.0%
     - 54.0%
   * - setup slack ps
     - +33.1
     - +33.9
   * - hold slack ps (FF)
     - +10.1
     - +7.1
   * - power mW
     - 17.16
     - 17.52
   * - clk_smp insertion ps
     - 327.7
     - 332.0
   * - skew clk_smp to divided clocks ps
     - 12.5
     - 22.2
   * - SLVT share
     - 11.2%
     - 8.8%

The buffer's second read mux added about 1,100 cells, so the lane is 3%
over its 27,000 estimate; the estimate stands. Hold at FF of +7.1 ps
leaves little for flat timing, which reads hold inside a block 4 to 6 ps
worse than the block alone.
