Bump columns over the bin SRAMs
===============================

The top of run r09 with its bump columns set so that a VDD column runs over
the middle of the bin SRAMs (x = 384.9 um; the change is part of commit
57e8d5c), judged by ``signoff run signoff/tr_top.toml --only ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1191 s
           fail drop/VDD: 2.021 % (at most 2), 14.1 mV at u_bins.u_bin_ram5.u_macro (397.952, 159.648)

From 2.077% to 2.021%: the bumps were not the cause. The drop lies between
the SRAM's rails and the mesh (cells beside it read 1.25%).
