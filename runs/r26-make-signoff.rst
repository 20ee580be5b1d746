One make signoff from a fresh clone, release 1.2
================================================

``make signoff`` on a fresh clone of commit e581bc9, beside the folder that
holds the specification's locked files, with an empty ``build/`` (a link
to a new cache folder), from 14:54 to 16:00 (66 minutes of wall time on 15
cores; for its first 20 minutes a partial sign-off run of trial t24 shared
the machine). Both levels signed off and every own check passed but one,
the top's hand-off read-back at TT and FF:

.. code-block:: text

   SIGNOFF PASS tr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLOORPLAN CHECK PASSED                              (routed lane, 53.7%)
   CLOCK REPORT PASS                                   (both levels)
   FOUR-STATE PASS: tr_lane, 1484 clk_smp cycles
   FOUR-STATE PASS: tr_top, 2545 clk_smp cycles
   SCAN PASS: 8 chains of 715 to 716 stages, 2059 bits checked
   SCAN: 11 SRAMs deselected in every one of 6772 shift cycles
   SCAN PASS: 8 chains of 6507 to 6516 stages, 2086 bits checked
   FLAT TIMING PASS at SS
   FLAT TIMING PASS at FF
   OUTLINE AND DROP PASS
   PASS tr_lane: 770 hold buffers in the final database, within the bound of 842
   PASS tr_top: 2,793 hold buffers in the final database, within the bound of 4,000
   READ-BACK PASS tr_lane SS, TT, FF
   READ-BACK PASS tr_top SS
   READ-BACK FAIL tr_top TT: 1 faults
   READ-BACK FAIL tr_top FF: 1 faults

``lock`` passed, since the clone lay beside the locked files. ``record``
wrote the runs' figures to ``runs/signoff.csv`` (committed with this
record). The top's final DEF is byte for byte that of trial t24 (run r25),
and the lane's that of the main build.

The read-back miss
------------------

The read-back links the hand-off netlist against the views in a session
of the router's timer, a corner at a time, and compares each mode's worst
slack with sign-off's::

    shift  setup     4349.4     4359.7      -10.4     (TT)
    FAULT shift setup slack differs from sign-off by more than 5 ps
    shift  setup     4434.8     4442.1       -7.3     (FF)

Every other figure agreed within 0.6 ps. The worst shift path runs from
an hclk register (``u_ahb.u_slave.ahb_hrdata[20]``) into ``scan_lockup1``,
launched on scan_clk's rising edge and captured on its falling edge at the
latch. Sign-off's report credits 40.3 ps of clock reconvergence on it, the
router's timer 29.7 ps (28.0 ps less than that with its other mode, which
credits only paths with the same edge at the common pin). The netlist,
parasitics and constraints are the same in both, so the difference lies in
how the two timers price reconvergence between opposite edges. In release
1.1 the worst shift path was a scan input into an hclk register, where the
edges agree; the chains now start on a clk_smp register, and the latch paths
became the worst. The miss is listed in ``signoff/pending`` under
``readback-tr_top``, and the read-back reports it OPEN (commit b8dece4, seen
FAIL without the row and FAIL on a stale row of the lane). ``make views``
on this build then gave ``READ-BACK OPEN tr_top``, and run r28 ran ``make
signoff`` again in full.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tr_lane``
     - ``tr_top``
   * - die
     - 76.41 x 121.5 um, 9,283.8 um2
     - 758.97 x 206.01 um, 156,355 um2 (3.68:1)
   * - cells, cell area
     - 26,718, 4,868.4 um2 (53.7% of the core)
     - 19,093, 5,867.1 um2
   * - setup at SS / hold
     - +34.9 / +9.3 ps
     - +133.2 / +12.3 ps
   * - hold buffers
     - 770
     - 2,793
   * - power at TT
     - 15.30 mW
     - 184.76 mW, the lanes at 15.30 mW each
   * - static drop, VDD / VSS
     - 0.322% / 0.337%
     - 1.445% / 1.310% (levels added: 1.767% / 1.647%)
   * - clk_smp at lane flops from the top's pin / skew across the hierarchy
     -
     - 489.2 ps (divided clocks 505.7 ps) / clk_smp 89.9, clk_det 28.8,
       clk_loop 8.1 ps
   * - flat timing, setup at SS / hold at FF
     -
     - +34.8 / +11.2 ps
   * - SLVT share
     - 11.9%
     - 13.7%

Against release 1.1 (run r23): the top's hold buffers fell from 7,654 to
2,793, its cell area from 6,079.3 to 5,867.1 um2, its power from 187.55 to
184.76 mW and its setup rose from +39.2 to +133.2 ps; the lane's utilization
rose from 51.7 to 53.7%. Each goal of release 1.2 in the sign-off
configurations passed (``goals``).
