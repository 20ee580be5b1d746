M6 and M7 straps over the bin SRAMs: whole run, one slack miss
==============================================================

Commit 57e8d5c: the bin SRAMs' grid with M6 and M7 straps of its own, the
late clocks in rounds (one round, 6 cells, then +59.3 ps at the gate with 14
tracks of overflow), and the shift-hold ECO of old, in one session with two
corners. The flow's final report read -20.95 ps on ``scan_in[7]``. The
whole sign-off run was stopped during DRC:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 239 s
           fail setup/func/SS: -0.009358 ns (at least 0), scan_in[7] to u_ahb.u_slave.stage_words[227]$_DFFE_PP_/SI; 1 of 20645 endpoints miss, by 0.009358 ns in all
   PASS  ir           2 of 2 items passed, 1234 s

IR passed (1.27% on VDD, 1.57% on VSS). Five hold buffers of the ECO lay on
the path, which in a session with one scene per mode and corner had 79.8 ps
of shift hold to spare at FF and missed func setup by 14.1 ps at SS. The
ECO now runs on four scenes (commit 0bf0b48, run r11).
