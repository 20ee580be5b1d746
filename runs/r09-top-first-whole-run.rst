Top on the signed-off lane: first whole run
===========================================

The top was built again on the lane of run r07, with ``scan_en`` reaching
the eight lanes through a net of its own (commit da41f69), and its bench
cases regenerated after the handshake fix (commit ebef7b1). The flow went
through without a stop: the gate after global routing read setup +52.8 ps
(the state SRAM clocked 8 cells later) with 48 tracks of overflow of the
adjusted capacity, and the flow's final report +17.4 ps. The whole sign-off
run ended ``SIGNOFF FAIL`` with 27 checks passing:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  slack        setup +19.2 ps, hold +13.1 ps
   FAIL  ir           fail drop/VDD: 2.0774 % (at most 2), 14.5 mV at u_bins.u_bin_ram5.u_macro
   ERROR drc          error run: files.gds: there is no file build/tr_top/orfs/results/asap7/tr_top/eco/6_final.gds

The DRC error is the project's own doing: a report script was then still
among the top's stage keys, and changing it made ``make tr_top-clocks``
rebuild the top while the run was reading its GDS. The report scripts have
since left the stage keys (commit 748342b).

Before the whole run, ``--only slack,electrical,corners`` on the same
layout read setup +19.2 ps and hold +13.1 ps, and flat timing passed (bins
crossing +136.4 ps setup at SS, +46.4 ps hold at FF).

The IR miss is local to the bin SRAMs. Cells beside them read 1.25% and the
die's mean drop is 0.15%, so the bin SRAMs, 6 x 11 um and 1.5 mW each, add
about 0.8% between their M4 rails and the mesh. Above the SRAMs' own M5
straps the current ran along two of the core's M6 straps, 0.288 um wide and
1.3 ohm/um, to the nearest M7 strap up to 10 um away. Runs r09a to r09e
followed, each on one change: bump columns (r09a), M6 straps over every
SRAM (r09b), over the bin SRAMs only (r09c, r09d), M6 and M7 straps over
the bin SRAMs (r09e); run r11 is the last of them with the ECO mended.
