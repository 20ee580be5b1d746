Lane placed at 1.0 GHz
======================

The first flow run took the lane through floorplan, scan replacement,
global placement, chain stitching and detailed placement, at SS with scan
flops, 5% derates and the locked uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS ps
     - hold WNS ps
   * - clk_smp
     - -1.0
     - +19.1
   * - clk_det
     - +36.1
     - +44.1
   * - clk_loop
     - +211.3
     - +60.6

The ten worst paths all lie inside the Farrow interpolators, 21 to 28
stages of full-adder and majority cells. The worst runs from stage 1 to
stage 2 of one interpolator (``a_1`` to ``q_2``, A times mu plus 256 B), and
the next ones from stage 2 to 3 and from the mu registers, which each drive
189 loads. A trial global route on M2 to M6 used 20.5% of the tracks with
no overflow. Utilization was 52.3% in the 73.4 x 117.7 um core, SLVT 10.9%
of cells.

The miss of 1 ps is within the 50 ps that the trial netlist allows, so the
RTL was left as it is. The clock tree later gave the Farrow paths 20 ps of
margin (run r04). Early sign-off on the placed DEF was partial with no
failure, and the placed netlist was proved equal to the RTL in 20 s.
