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

The IR miss is local to the bin SRAMs. Cells beside them read 1.25% and the
die's mean drop is 0.15%, so the bin SRAMs, 6 x 11 um and 1.5 mW each, add
about 0.8% between their M4 rails and the mesh. Moving the bump columns so
that a VDD column runs over the middle of the bin SRAMs took the drop only
to 2.021% (``--only ir``). Above the SRAMs' own M5 straps the current ran
along two of the core's M6 straps, 0.288 um wide and 1.3 ohm/um, to the
nearest M7 strap up to 10 um away. Two layouts followed that were not signed
off: M6 straps of the SRAM grid over every SRAM took the context SRAMs'
column too, and the context words to the far lanes missed setup by 107.2 ps
at global route; M6 straps over the bin SRAMs alone cut the core's M6 there
with no M7 strap to take over, and a whole run read 6.04% (stopped before
its DRC). The final run (r11) gives the bin SRAMs M6 and M7 straps of their
own.
