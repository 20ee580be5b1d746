Top placed with the lanes and SRAMs
===================================

The top was synthesized with the lanes as black boxes (18,736 cells, 5,945
registers) and placed in a 742 x 203 um die derived from the lane abstract
of that day (74.5 x 118.8 um). Top cells take 3.3% of the core. Timing at
SS with ideal clocks after setup repair:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS ps
     - worst endpoint
   * - clk_smp
     - +86.9
     - ``u_lane6/bin_valid``
   * - clk_det
     - +439.5
     - bin SRAM address
   * - hclk
     - +1,500.8
     - ``ahb_hrdata[22]`` register

Before repair the scheduler's single-cycle paths across the die, from each
lane's control registers to the state SRAM's write data and from the beat
valid to each lane's ``ctx_valid`` (about 650 um), missed by 202 to 250 ps.
Repair met them, but one placement seed failed until the cells barred from
use were barred again inside the placement hook, since the flow's detailed
placement step does not apply the list. These paths are the first to watch
after the clock tree. Hold at FF was +0.3 ps at an SRAM's write data before
any hold repair.

Early sign-off on the placed DEF was partial with no failure, after two
fixes to the constraints: ``scan_en`` had a zero budget and the shift mode
had no port budgets.
