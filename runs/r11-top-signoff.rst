Top signed off on the signed-off lane
=====================================

The top of commit 0bf0b48, on the lane of run r10, went through the whole
sign-off run with ``--record``: ``SIGNOFF PASS tr_top: 29 passed``. Its figures are in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_smp setup ps
     - hold ps
     - overflow
     - router DRC
   * - global route (gate)
     - +59.3
     - +15.0
     - 14 tracks of the adjusted capacity
     - -
   * - ECO, four scenes
     - +53.5 (func, SS)
     - +15.8 (FF)
     - -
     - -
   * - final, flow's report
     - +46.7
     - -
     - -
     - 0
   * - sign-off
     - +52.7
     - +15.6
     - -
     - -

What changed against run r09, each for a miss that a run showed:

- ``scan_en`` reaches the lanes on a net of its own (run r08's 103.9 ps
  miss at ``u_lane5/scan_en``).
- A VDD column of bumps runs over the bin SRAMs, whose grid has M6 and M7
  straps of its own (r09's 2.077% drop at ``u_bin_ram5``). The static drop
  is now 1.27% on VDD and 1.59% on VSS against the top's 2.0%.
- Late SRAM clocks are judged by the global route's parasitics in up to
  three rounds (one round had left the state SRAM at -68.9 ps).
- The shift-hold ECO works on four scenes (func and shift at SS and FF).
  The run before this one, on the same layout with the ECO in one session
  of two corners, failed only slack: ``scan_in[7]`` to
  ``u_ahb.u_slave.stage_words[227]/SI`` missed the functional budget by
  9.4 ps behind five hold buffers that shift did not need.

Clock figures of the routed top (``make tr_top-clocks``): lane clock pins
at up to 216.4 ps, lane flops at 529.6 ps (clk_smp) and 548.5 ps (divided),
skew across the hierarchy 70.5 ps (clk_smp) and 87.5 ps (clk_det), channels
10.0 um, SLVT 10.9% of cells.

Lines from the report, shortened:

.. code-block:: text

   PASS  slack        45 of 45 items passed (setup +52.7 ps, hold +15.6 ps)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           drop/VDD: 1.2664 % (at most 2), 8.86 mV at u_bins.u_bin_ram0.u_macro
                      drop/VSS: 1.5869 % (at most 2), 11.1 mV at hold42733
   PASS  drc          3 of 3 items passed; the deck ran on 324 of the die's 1617 windows
   PASS  levels       tr_lane: build/signoff/tr_lane/report.json says PASS
   PASS  mutants      all 29 of 30, control 18 of 20
   figures: synth_cells=18740 cell_area_um2=6717.4 power_mw=205.73 setup_slack_ns=0.052661 hold_slack_ns=0.015616
   SIGNOFF PASS tr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
