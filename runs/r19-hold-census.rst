Hold buffers and power of release 1.0
=====================================

``make hold-census`` on release 1.0's build (the layouts of run r17,
commit 3d46ca1) and the power tables of its sign-off runs, before any
change for release 1.1. The census counts the cells named ``hold`` that
the router's repairs insert, in the database after the tree, after global
route and in the final one (the top's ECO), and follows each chain through
buffers, inverters and logic to the endpoint that it delays.

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - after the tree
     - global route
     - ECO
     - final
     - area
     - leakage at TT
   * - tr_lane
     - 642
     - 200
     - —
     - 842
     - 78.9 um2
     - 0.18 uW
   * - tr_top
     - 8,197
     - 465
     - 6,715
     - 15,377
     - 1,262 um2
     - 2.64 uW

The top's hold buffers take 18% of its 6,897 um2 of cells. 10,525 are
BUFx2 and 4,847 BUFx4, all but five in RVT. No buffer is added or removed
by detailed routing. Run r16's record gave 81 buffers at global route; the
census finds 465 that first appear in the database of that stage, so the
record counted only one of its repairs.

Top by endpoint
---------------

.. list-table::
   :header-rows: 1

   * - endpoint
     - driven from
     - buffers
     - after the tree
     - ECO
   * - ``u_samples.lane_smp_in_data``
     - ``smp_in_data``
     - 6,374
     - 5,043
     - 1,324
   * - lane input ``ctx_data``
     - scheduler
     - 1,498
     - 784
     - 701
   * - state SRAM ``wd_in``
     - lanes' ``state_data``, ``op_wb_lane``
     - 1,386
     - 0
     - 1,332
   * - output ``smp_out_data``
     - ``u_samples.smp_out_data``
     - 726
     - 392
     - 329
   * - lane input ``smp_in_data``
     - ``u_samples.lane_smp_in_data``
     - 665
     - 23
     - 293
   * - ``u_bins.in_data``
     - ``bin_in_data``
     - 544
     - 374
     - 170
   * - ``u_ahb.u_slave.stage_words``
     - AHB-Lite inputs
     - 407
     - 322
     - 85
   * - scan inputs (SI), every register
     - the chains
     - 1,200 or so
     - —
     - —
   * - bin SRAMs, several at once
     - ``u_bins.pair_data``
     - 1,370 or so
     - —
     - —

The sample inputs alone take 6,374 buffers (7,190 with their way on into
the lanes), more than the "about 5,500" in the 1.0 notes, and the state
SRAM's data inputs 1,386, fewer than the "about 6,700" there, which was the
ECO's whole count. A chain that reaches more than one group counts in each.

Power at TT
-----------

From sign-off's table of instances with the sustained workload's activity,
in mW.

.. list-table::
   :header-rows: 1

   * - group
     - tr_lane
     - tr_top
   * - clock network
     - 2.75
     - 3.92
   * - registers
     - 8.69
     - 8.25
   * - hold buffers
     - 0.16
     - 3.92
   * - SRAMs
     - —
     - 20.28 (estimate)
   * - combinational logic
     - 5.96
     - 8.75
   * - of it, repair buffers
     - 0.91
     - 7.99
   * - total of the table
     - 17.55
     - 45.12

The SRAM row and the top's total rest on the kit's SRAM models, which have
a typical view only and give every SRAM the same leakage (0.129 mW); they
are estimates. The table's eight lane rows are zero: sign-off adds the
lanes' power to the top's 205.5 mW figure on its own (160.4 mW, 20.05 mW a
lane against the lane's own 17.55 mW), and how it gets that figure was not
traced. The hold buffers' leakage in the table (1.62 uW) is lower than the
Liberty's state-independent figure used above.

The bound of 4,000 that release 1.1 sets for the top fails on this build
(``FAIL tr_top: 15,377 hold buffers in the final database, above the bound
of 4,000``) and the lane's bound of 842 passes.
