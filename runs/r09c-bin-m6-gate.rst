M6 straps over the bin SRAMs: stopped at the route gate
=======================================================

The extra M6 straps over the bin SRAMs only (not committed). The gate after
global routing stopped the run:

.. code-block:: text

   [INFO FLW-0996] u_scheduler.u_state_ram.u_macro misses setup by -37.0 ps: clock 1 cells later, 300.0 ps left on its own paths.
   [INFO FLW-0992] Global route: setup WNS -68.9 ps, TNS -648.1 ps, hold WNS 15.0 ps.
   [INFO FLW-0993] clk_smp: setup WNS -68.9 ps at u_scheduler.u_state_ram.u_macro/wd_in[30].

The state SRAM was clocked one cell later on +37 ps of slack, and the hold
repair and incremental route after it left its write-back path from
``u_lane7`` at -68.9 ps (-72.4 ps in a one-corner session on the gate's
database). The gate now judges late clocks by the global route's parasitics
in up to three rounds (commit 57e8d5c).
