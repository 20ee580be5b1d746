Global routes against extraction on the routed top
==================================================

``flow/scripts/grt_correlation.tcl`` and ``.py`` on release 1.0's routed top
(run r17's build): the estimate from the global routes in ``5_1_grt.odb``
against the router's extraction of the routed top before its ECO
(``6_final.spef``), on the 54,728 nets that have equal pins in both, at FF
in the functional mode. The global router leaves its guides in the
database, so the estimate needs no new route.

Where the hold at the lanes' inputs goes
----------------------------------------

Over all 2,040 lane inputs, global route minus routed (median, 5th to 95th
percentile):

.. list-table::
   :header-rows: 1

   * - part of the hold path
     - global route minus routed
   * - capture clock at ``u_laneN/clk_smp``
     - +64.0 ps (+57.0 to +66.5), +58.0 ps of it in the nets of the ``lane_clock`` trunk
   * - launch clock at the top's registers
     - +33.5 ps (+26.3 to +38.4)
   * - data cells
     - +1.7 ps
   * - data nets
     - +0.6 ps
   * - hold slack
     - -29.1 ps (-40.5 to -10.1)

The data paths agree within 2 ps. The error is in the clocks: the global
router put the clock nets on M2 to M5 (4.3 mm of M4, 1.9 of M5), and the
detailed router took them up to M6 and M7 (4.7 mm of M6, 2.1 of M7), where
they are faster. The flow set routing layers for signals only, so clock
nets had the whole stack at global route.

Per layer
---------

Wire length in mm, global routes, then what the estimate prices, then routed:

.. list-table::
   :header-rows: 1

   * - layer
     - clock nets (350)
     - signal nets (54,378)
   * - M2
     - 1.76, 2.49, 2.15
     - 117.6, 152.7, 116.1
   * - M4
     - 4.34, 3.91, 1.49
     - 141.3, 168.4, 141.3
   * - M5
     - 1.88, 1.56, 0.82
     - 91.4, 80.6, 123.0
   * - M6
     - 1.82, 1.61, 4.74
     - 84.6, 104.1, 87.2
   * - M7
     - 0.61, 0.50, 2.06
     - 50.9, 44.1, 22.4

Over all nets the estimate gives clock nets 16% more capacitance and 19%
more resistance than extraction, and signal nets 6% and 17% more. Values per
layer fitted to the signal nets would bring their totals within 2%, but
they would have to price M4 and M5 at twice the resistance that the clock
nets need there, and with them the lanes' inputs read 5 ps worse, so no
layer value can serve both kinds. ``set_wire_rc -clock`` changes neither
estimate, so its line in ``set_rc.tcl`` does nothing.

Hold margin at global route
---------------------------

A repair at global route lifts each hold miss to its margin. Over 15,494
endpoints, ends that it lifts although the routed top meets them
(needless), and ends still missing after routing:

.. list-table::
   :header-rows: 1

   * - margin
     - needless
     - left for the ECO
   * - 0 ps
     - 671
     - 11
   * - -20 ps
     - 211
     - 28
   * - -40 ps
     - 1
     - 29
   * - -50 ps
     - 0
     - 29
   * - -80 ps
     - 0
     - 29

On 1.0's layers the margin derived from the residual is -50 ps, not -80.
With the clock nets kept to M6 and M7 at global route, a trial on the same
database brought the capture clock's error at the lanes' inputs to about
-5 ps (median), and the flow now sets those layers for clock nets at the
floorplan. The margin is derived again from the correlation of the new
routed top (run record of release 1.1).

Not looked at: the shift mode; SS only in a setup trial (global route read
lane-to-top setup 37 ps worse than routed, and setup into the SRAMs 38 ps
worse, which is what drove the late-clock rounds for the state SRAM). On
the same ECO wires the router's extraction has 8.5% more capacitance than
sign-off's, and reads the lanes' inputs' hold about 12 ps better.
