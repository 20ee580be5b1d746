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
