First synthesis and buffer depth
================================

Both levels were synthesized at full size from the first RTL that
elaborated, at SS with LVT, RVT and SLVT cells, register names kept.

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - cells
     - registers
     - area um2
     - estimate
   * - tr_lane
     - first complete lane
     - 27,808
     - 5,348
     - 4,273
     - 27,000
   * - tr_lane
     - after the loop units settled (commit 757f53c)
     - 25,625
     - 5,189
     - 3,964
     - 27,000
   * - tr_top, own logic
     - first complete top
     - 20,509
     -
     -
     - 18,000
   * - tr_top, own logic
     - commit c13de39
     - 18,736
     - 5,945
     - 6,761 (SRAMs included)
     - 18,000

The lane came out 5% under its estimate with 8 buffer entries. The
specification lets the depth move from 4 to 12 and asks for the depth that
comes nearest 27,000 cells, so the lane was synthesized again with only
``EB_DEPTH`` changed:

.. list-table::
   :header-rows: 1

   * - EB_DEPTH
     - cells
     - registers
     - area um2
     - synthesis slack ps
   * - 8
     - 25,625
     - 5,189
     - 3,964
     - 3
   * - 10
     - 26,579
     - 5,451
     - 4,134
     - 1
   * - 11
     - 26,527
     - 5,582
     - 4,151
     - 4
   * - 12
     - 26,756
     - 5,713
     - 4,202
     - 4

12 entries come nearest 27,000 and are chosen. They also remove a weakness
of 8 entries: at -50 ppm over 125 us the level reaches 8 when the burst
starts at offset 0, so 8 entries had no margin. With 12 entries four words
remain. The cell difference between 10, 11 and 12 entries is within the
scatter of synthesis, so the planned lane size of 27,000 stands.

The top's own logic is 4% over its 18,000 estimate, most of it flops of
the sample registers, the per-lane queues and the context path. The
planned size of 18,000 stands.
