M6 straps over the bin SRAMs: whole run, IR worse
=================================================

The layout of run r09c with late clocks in rounds (not committed as such:
commit 57e8d5c has these rounds with M6 and M7 straps). The gate passed
after three rounds (6, then 1 cell more at the state SRAM) at +35.2 ps with
18 tracks of overflow, and the flow's final report read +7.6 ps. The whole
sign-off run passed slack and every check up to IR, which failed, and was
stopped during DRC:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1342 s
           fail drop/VDD: 6.038 % (at most 2), 42.3 mV at u_bins.u_bin_ram6.u_macro (397.952, 171.888)
           fail drop/VSS: 2.0651 % (at most 2), 14.5 mV at u_bins.u_bin_ram5.u_macro (397.952, 159.648)

The SRAM grid's M6 straps cut the core's M6 over each bin SRAM, and with no
M7 strap of the SRAM grid the current had only the core's M7 straps that
happen to cross it. The next layout adds M7 straps and an M7 to M8 joint to
the bin SRAMs' grid. Flat timing on this layout passed (bins crossing
+133.4 ps setup at SS, +44.2 ps hold at FF).
