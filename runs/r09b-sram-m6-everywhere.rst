M6 straps over every SRAM: stopped at the route gate
====================================================

The SRAM grid of run r09a with M6 straps 2.16 um apart over all eleven SRAMs
(not committed). The top stopped at the gate after global routing:

.. code-block:: text

   [INFO FLW-0996] u_scheduler.u_state_ram.u_macro misses setup by 165.0 ps: clock 11 cells later, 300.0 ps left on its own paths.
   [INFO FLW-0992] Global route: setup WNS -107.2 ps, TNS -15442.1 ps, hold WNS 14.3 ps.
   [INFO FLW-0993] clk_smp: setup WNS -107.2 ps at u_scheduler.lane[7].u_control.ctx_data[33]$_DFFE_PP_/D.

Over the context SRAMs' column the straps took the M6 tracks of the context
words that run east to the far lanes. The next layout gives the extra
straps to the bin SRAMs only.
