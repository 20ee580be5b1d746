Top routed and through a whole sign-off run
===========================================

The top was taken from placement through clock tree, routing, GDS and a
scripted ECO, on the scripts of commit 68945b1 and the lane views of the
lane with 12 entries before the review fixes (run r05). The whole sign-off
run took 58 minutes on 8 cores and ended ``SIGNOFF FAIL`` with 25 checks
passing.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_smp setup ps
     - hold ps
     - overflow
     - router DRC
     - cell area um2
   * - placement, ideal clocks
     - +89.7
     - +0.5
     - -
     - -
     - 4,569
   * - clock tree
     - +38.8
     - +7.6 (FF)
     - -
     - -
     - -
   * - global route
     - +11.3
     - +15.0
     - 41 tracks of the adjusted capacity
     - -
     - -
   * - final
     - +15.4
     - +14.9 (FF)
     - -
     - 0
     - 6,755

About 15,600 of the 56,702 cells are hold buffers. Every input-port
register needs about 100 ps of hold delay, because the minimum input delay
is zero at the mean clock arrival and the 5% derates act on about 480 ps of
clock latency. The first IR-drop run read 3.04% at a bin SRAM against the
top's 2.0%; giving each SRAM its own M5 straps joined to M6 brought it to
1.86%. Two abutted SRAMs broke M4 spacing (7 router violations) until a
1 um gap was left between them.

Clock figures at SS (FF in brackets): lane clock pins 202 to 209 ps [144 to
150], lane registers 511 to 517 ps [320 to 326], top leaves 467 to 506 ps,
skew across the hierarchy 50 ps for clk_smp and 53 ps for clk_det. The
plan's 150 ps at the lane pins was not reached, because the trunk along the
row runs at about 0.7 ps/um at SS.

Lines from the report:

.. code-block:: text

   PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
   PASS  ir       drop 1.86 % (13.0 mV), at most 2
   PASS  drc      0 violations on 315 of 1,575 windows; 213,420 markers in stock rules
   FAIL  equiv, rtl   8 of 2,857 macro inputs differ: u_lane0/scan_in[0..7]
   FAIL  gatesim  test=handshake: AHB step 218 reads 90afbada, expected 00000000
   FAIL  levels   the lane's own report is not a PASS on these views
   FAIL  record   no tr_top row in runs/signoff.csv

The scan inputs of ``u_lane0``, which the top's chains now drive, are held
at 0 for the equivalence checks under ``[[inserted]]``; ``--only equiv`` and
``--only rtl`` then pass. The ``handshake`` bench run fails on the
synthesized netlist as well as on the routed one, from every start, and
passes on the RTL, so it is not a layout fault; its cause is open. The
levels and record checks wait for a top built on the signed-off lane.
DRC ran on a fifth of the windows, as the command does on a large die.
