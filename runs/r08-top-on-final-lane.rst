Top built again on the signed-off lane
======================================

The top flow was run from commit 55add4a on the lane of run r07 (78.1 x
124.2 um). The die came out 769.7 x 208.7 um (3.69:1), with lanes at an
88.1 um pitch and 10.0 um channels. Placement and the clock tree went
through, but the gate after global routing stopped the run:

.. code-block:: text

   [INFO FLW-0992] Global route: setup WNS -103.9 ps, TNS -239.2 ps, hold WNS 15.0 ps.
   [INFO FLW-0993] clk_smp: setup WNS -103.9 ps at u_lane5/scan_en.
   [INFO FLW-0993] clk_det: setup WNS 100.6 ps at u_bins.send[0]$_DFFE_PP_/SE.
   [WARNING FLW-0995] Global routing left 42 tracks of overflow, listed in congestion_gate.rpt.

The failing path is ``scan_en`` from its pin over the middle of the row to
the far lanes, which the wider die lengthened by about 28 um each side. The
flow times it in the functional mode because it leaves ``scan_en`` free for
hold repair, with 20 ps outside the top and the lane's own 400 ps budget.
Run r06 met it by 11 ps on the narrower die. Not yet tried: a buffer tree
for ``scan_en`` placed along the row before the clock tree, or a pin nearer
the middle of the far lanes. The feed points of the sign-off configuration
also need to be written again for this die (the bump list grew by eight
points). Until then r06 is the last routed top.
