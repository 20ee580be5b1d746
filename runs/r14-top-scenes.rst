Top with repairs on scenes: 43% more hold buffers
=================================================

The top of commit 75b2947 on the lane of run r13, through the flow and its
ECO, with the repairs after the tree and at global route on four scenes.
Every scene met hold before the ECO (+11.2 ps at FF), but the routed top
held 20,462 hold buffers against run r11's 14,318:

.. list-table::
   :header-rows: 1

   * - stage
     - r11 hold buffers (ends)
     - r14 hold buffers (ends)
   * - after the tree
     - 6,977 (2,232)
     - 9,897 (2,851)
   * - global route and late clocks
     - 6,201 (1,954)
     - 9,972 (1,871)
   * - ECO
     - 593
     - 593

Sorted by the pin that each chain of hold buffers ends on, most of the
growth lies on the lanes' inputs (``ctx_data`` +982, ``smp_in_data`` +451,
``bin_data`` +331) and on the top's outputs (+551). On the routed top those
lane inputs have 54.5 ps of hold slack at the worst and 86 ps at the
median, against a 15 ps margin. Timed again on the saved stages in one
session of the FF corner:

.. code-block:: text

   after the tree, placement estimates:   lane ctx_data hold min 18.4 ps, median 23.6 ps
   global route, before its repair:       u_lane5/smp_in_data[86] at -42.8 ps, 1,815 ends missing
   routed, extracted:                     lane ctx_data hold min 54.5 ps, median 85.9 ps

The global route's parasitics read the lanes' inputs about 60 ps worse
than both the placement estimates before and the extracted wires after,
so the repair there padded paths that the routed top did not need. The
same had happened in run r11 (5,911 buffers there). The fix for run r15:
hold is not repaired at global route, and the ECO mends it on the
extracted wires.

A second, smaller cause showed in the same timing: with both corners in
one mode, the sample input registers read hold at FF 21 ps worse than in
a session of the FF corner alone, because the register that the port
delays count from is chosen for both corners at once
(``u_samples.smp_out_data[668]``, 239.8 ps at FF, against
``u_scheduler.lane[6].u_control.entry[0]``, 261.0 ps, which sign-off's own
FF session takes).
