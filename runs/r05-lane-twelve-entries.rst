Lane with 12 buffer entries
===========================

With ``EB_DEPTH`` at 12 (run r01) and the bins timed from clk_smp, the same
flow gave a lane that passes every sign-off check except the record of
figures, which moved with the size: 26,723 synthesized cells against
25,625, cell area 4,926 against 4,609 um2, setup +33.1 ps, hold +10.1 ps
at FF, power 17.16 mW.

The lane's own clock report gave clk_smp insertion 327.7 ps, clk_det 320.8
ps, clk_loop 325.4 ps, skew within a domain at most 7.6 ps, skew across the
dividers 12.5 ps, SLVT 11.2% of cells, and a utilization of 57.0%. The
outline was still the one derived for 8 entries, so the utilization is 3
points over the 54% target. The outline is derived again from this area
(4,926 um2 / 0.54 = 9,120 um2 of core) with the next lane run.
