Lane signed off again on a new build
====================================

The lane was built again from the files of commit 748342b on a machine with an
empty build folder, with no change to its RTL, constraints or flow since run
r07, and the whole sign-off run was repeated so that the top's levels check
has a lane run on the same GDS: ``SIGNOFF PASS tr_lane: 28 passed``. Every
recorded figure equals run r07's (setup +33.9 ps, hold +7.1 ps at FF,
27,823 cells, 17.52 mW), and the record check passes against
runs/signoff.csv without a new record. The lane's own clock report on this
build reads the same: clk_smp insertion 332.0 ps, clk_det 315.0 ps,
clk_loop 332.1 ps, divided skew 22.2 ps, utilization 54.0%, SLVT 8.8%.

A GDS carries the time it was written, so every rebuild of the lane gives a
new GDS and needs this run again before the top's.

Lines from the report, shortened:

.. code-block:: text

   PASS  slack        setup/func/SS: 0.033914 ns (at least 0), u_farrow.mu_2[2]$_DFF_P_/QN to u_farrow.component[3].lane_sample[0].u_interpolator.r_low_3[16]$_DFF_P_/D
   PASS  ir           drop/VDD: 0.25729 % (at most 1), 1.8 mV at clkbuf_4_1__f_clk_smp (20.196, 48.87)
   PASS  drc          gds/wires 0 missing, gds/cells 0 differ, deck ran 258 rules
   PASS  power        17.52 mW on the run test=latency, mode func, corner TT
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
