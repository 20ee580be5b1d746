Runs
====

One row per run, in the order the runs started. The lettered runs were
numbered after the fact: r08a and r08b came before r09, and r09a to r09e
between r09 and r11, with r10 beside r09a; r16a and r17a are first starts of r16 and r17 that
stopped. WNS and TNS are setup at SS in ns for the
worst clock, hold is the worst hold slack in ns, overflow is global-route
overflow, DRC the router's violation count, and area the standard-cell area
in um2. A dash is a figure the run did not reach. Runs that decided
something have a record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 757f53c
     - tr_lane
     - synthesis
     - —
     - —
     - —
     - —
     - —
     - 3,964
     - :doc:`r01-first-synthesis`
   * - r02
     - 757f53c
     - tr_lane
     - placement
     - -0.001
     - -0.001
     - +0.019
     - 0
     - —
     - 4,520
     - :doc:`r02-lane-placement`
   * - r03
     - c13de39
     - tr_top
     - placement
     - +0.087
     - 0
     - +0.000
     - —
     - —
     - 4,874
     - :doc:`r03-top-placement`
   * - r04
     - 897e98d
     - tr_lane
     - sign-off, PASS
     - +0.022
     - 0
     - +0.008
     - 0
     - 0
     - 4,609
     - :doc:`r04-lane-signoff`
   * - r05
     - 07056ef
     - tr_lane
     - sign-off, record only failed
     - +0.033
     - 0
     - +0.010
     - 0
     - 0
     - 4,926
     - :doc:`r05-lane-twelve-entries`
   * - r06
     - 68945b1
     - tr_top
     - sign-off, FAIL on 4 checks
     - +0.020
     - 0
     - +0.015
     - 41 (adjusted)
     - 0
     - 6,755
     - :doc:`r06-top-signoff`
   * - r07
     - c90c172
     - tr_lane
     - sign-off, PASS
     - +0.034
     - 0
     - +0.007
     - 0
     - 0
     - 5,117
     - :doc:`r07-lane-final`
   * - r08
     - 55add4a
     - tr_top
     - global route, stopped by the route gate
     - -0.104
     - -0.239
     - +0.015
     - 42 (adjusted)
     - —
     - —
     - :doc:`r08-top-on-final-lane`
   * - r08a
     - 43081df
     - tr_lane
     - sign-off, PASS; GDS rebuilt since
     - +0.034
     - 0
     - +0.007
     - 0
     - 0
     - 5,117
     - :doc:`r08a-lane-first-rebuild`
   * - r08b
     - ebef7b1
     - tr_top
     - gate-level simulation of the synthesized netlist, 12 runs pass
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`r08b-gatesim-handshake`
   * - r09
     - ebef7b1, da41f69
     - tr_top
     - sign-off, FAIL on ir (2.077%); drc found no GDS
     - +0.019
     - 0
     - +0.013
     - 48 (adjusted)
     - 0
     - 6,839
     - :doc:`r09-top-first-whole-run`
   * - r09a
     - 57e8d5c (bumps only)
     - tr_top
     - --only ir, FAIL (2.021%)
     - +0.019
     - 0
     - +0.013
     - 48 (adjusted)
     - —
     - —
     - :doc:`r09a-bump-columns`
   * - r10
     - 748342b
     - tr_lane
     - sign-off, PASS
     - +0.034
     - 0
     - +0.007
     - 0
     - 0
     - 5,117
     - :doc:`r10-lane-repeat`
   * - r09b
     - not committed
     - tr_top
     - global route, stopped by the route gate
     - -0.107
     - -15.442
     - +0.014
     - 1 (adjusted)
     - —
     - —
     - :doc:`r09b-sram-m6-everywhere`
   * - r09c
     - not committed
     - tr_top
     - global route, stopped by the route gate
     - -0.069
     - -0.648
     - +0.015
     - 25 (adjusted)
     - —
     - —
     - :doc:`r09c-bin-m6-gate`
   * - r09d
     - not committed
     - tr_top
     - sign-off, FAIL on ir (6.04%); stopped in drc
     - +0.008 (flow)
     - 0
     - —
     - 18 (adjusted)
     - —
     - —
     - :doc:`r09d-bin-m6-whole-run`
   * - r09e
     - 57e8d5c
     - tr_top
     - sign-off, FAIL on slack (-0.009); stopped in drc
     - -0.009
     - -0.009
     - —
     - 14 (adjusted)
     - —
     - —
     - :doc:`r09e-eco-one-session`
   * - r11
     - 0bf0b48
     - tr_top
     - sign-off, PASS
     - +0.053
     - 0
     - +0.016
     - 14 (adjusted)
     - 0
     - 6,717
     - :doc:`r11-top-signoff`
   * - r12
     - 0bf0b48
     - both, flat
     - flat timing, PASS
     - +0.034
     - 0
     - +0.011
     - —
     - —
     - —
     - :doc:`r12-flat-timing`
   * - r13
     - 75b2947
     - tr_lane
     - sign-off, FAIL (record only)
     - +0.024
     - 0
     - +0.011
     - 0
     - 0
     - 5,099
     - :doc:`r13-lane-scenes`
   * - r14
     - 75b2947
     - tr_top
     - ECO, flow's report
     - +0.030
     - 0
     - +0.015
     - 27 (adjusted)
     - —
     - —
     - :doc:`r14-top-scenes`
   * - r15
     - 75b2947, gate and ECO of 7172afa
     - tr_top
     - ECO, flow's report
     - +0.095
     - 0
     - +0.015
     - 45 (adjusted)
     - —
     - —
     - :doc:`r15-top-hold-after-routing`
   * - r16a
     - 7172afa
     - both
     - lane to its views, top stopped by hand at floorplan, to add the global route's hold margin
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`r16-both-levels-scenes`
   * - r16
     - f70e5a9
     - tr_lane
     - sign-off, FAIL (record only)
     - +0.012
     - 0
     - +0.012
     - 0
     - 0
     - 5,106
     - :doc:`r16-both-levels-scenes`
   * - r16
     - f70e5a9
     - tr_top
     - sign-off without DRC and LVS, FAIL (gatesim, bench's)
     - +0.078
     - 0
     - +0.015
     - 32 (adjusted)
     - 0
     - 6,897
     - :doc:`r16-both-levels-scenes`
   * - r17a
     - c006705
     - both
     - make signoff, stopped: top floorplan read 1_synth.odb before it was written (ORD-0007)
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`r17-make-signoff`
   * - r17
     - 3d46ca1
     - both
     - make signoff, SIGNOFF PASS at both levels, views read-back FAIL (fixed in 8a92af4)
     - +0.012 lane, +0.078 top
     - 0
     - +0.012 lane, +0.015 top
     - 0 lane, 32 (adjusted) top
     - 0
     - 5,106 lane, 6,897 top
     - :doc:`r17-make-signoff`
   * - r18
     - b07d2cb
     - both
     - release runs, SIGNOFF PASS at both levels
     - +0.012 lane, +0.078 top
     - 0
     - +0.012 lane, +0.015 top
     - 0 lane, 32 (adjusted) top
     - 0
     - 5,106 lane, 6,897 top
     - :doc:`r18-release`
   * - r19
     - 2bc4ba7 (r17's build)
     - both
     - hold census and power by group of release 1.0
     - —
     - —
     - —
     - —
     - —
     - 5,106 lane, 6,897 top
     - :doc:`r19-hold-census`
   * - r20
     - 2bc4ba7 (r17's build)
     - tr_top
     - correlation of the global routes with extraction
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`r20-global-route-correlation`
   * - r21
     - acb7e88 (lane), fa387ee to 2e0f314 (top)
     - both
     - top trials t2 to t15 through the ECO; lane and top sign-off in part (timing, placement, parasitics, power, goals)
     - +0.031 lane, +0.079 top (t13)
     - 0
     - +0.012 lane, +0.007 top (t13)
     - 64 (adjusted) top (t12)
     - —
     - 5,105 lane, 5,932 top (t13)
     - :doc:`r21-top-clock-trials`
   * - r22
     - 61695c4 (lane), 8ca7c94 (top; t19 before its messages were renumbered)
     - both
     - lane with gated buffer entries through a whole sign-off run; top trials t17 to t19 through the ECO, sign-off in part (placement, parasitics, slack)
     - +0.030 lane, +0.039 top (t19)
     - 0
     - +0.010 lane, +0.010 top (t19)
     - —
     - —
     - 4,904 lane, 6,079 top (t19)
     - :doc:`r22-gates-and-skew-window`
   * - r23
     - 9e44a5e
     - both
     - one ``make signoff`` from a fresh clone, release 1.1: SIGNOFF PASS at both levels, every own check passing (the top's hold census OPEN as listed)
     - +0.030 lane, +0.039 top
     - 0
     - +0.010 lane, +0.010 top
     - —
     - 0
     - 4,904 lane, 6,079 top
     - :doc:`r23-make-signoff`
   * - r24
     - fe69dcf (r23's build)
     - both
     - ``--release`` runs of release 1.1: SIGNOFF PASS tr_lane (28 passed), SIGNOFF PASS tr_top (30 passed)
     - +0.030 lane, +0.039 top
     - 0
     - +0.010 lane, +0.010 top
     - —
     - 0
     - 4,904 lane, 6,079 top
     - :doc:`r24-release`
   * - r25
     - a5bed44 to c2dd98a
     - both
     - lane at the 54% outline with RVT and SLVT trees (sign-off's slack, power and drop checks); top trials t20b to t24 through the ECO, sign-off's slack check on t21 and t22
     - +0.035 lane, +0.107 top (t22)
     - 0
     - +0.009 lane, +0.012 top (t22)
     - —
     - —
     - 4,868 lane
     - :doc:`r25-lane-outline-and-top-trials`
   * - r26
     - e581bc9
     - both
     - one ``make signoff`` from a fresh clone, release 1.2: SIGNOFF PASS at both levels, every own check passing but the top's hand-off read-back at TT and FF (listed)
     - +0.035 lane, +0.133 top
     - 0
     - +0.009 lane, +0.012 top
     - —
     - 0
     - 4,868 lane, 5,867 top
     - :doc:`r26-make-signoff`
   * - r27
     - 5f32b98 (r26's build)
     - both
     - ``--release`` runs of release 1.2: SIGNOFF PASS tr_lane (28 passed), SIGNOFF PASS tr_top (30 passed)
     - +0.035 lane, +0.133 top
     - 0
     - +0.009 lane, +0.012 top
     - —
     - 0
     - 4,868 lane, 5,867 top
     - :doc:`r27-release`
   * - r28
     - e98cad7
     - both
     - ``make signoff`` again from a fresh clone on release 1.2's layouts: SIGNOFF PASS at both levels, every own check passing, the top's read-back reported OPEN as listed
     - +0.035 lane, +0.133 top
     - 0
     - +0.009 lane, +0.012 top
     - —
     - 0
     - 4,868 lane, 5,867 top
     - :doc:`r28-make-signoff`
   * - r29
     - 5f32b98
     - tr_top
     - analysis of release 1.2's hand-off: the read-back's shift setup difference is the reconvergence credit on a rise-launch, fall-capture path (router 29.7 ps, sign-off 40.3 ps at TT); the router's credit is the right one
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`r29-crpr-shift`
   * - r30
     - 5a1d68d to 5614308
     - both
     - trials of release 1.3: spare cells and revision ties, the lane's hold repair on the kit's hold buffers with its input port buffers kept, the lane's spare flop groups moved off its units' centres
     - +0.040 lane, +0.134 top
     - 0
     - +0.008 lane, +0.008 top
     - 0
     - —
     - 4,901 lane, 5,818 top
     - :doc:`r30-spares-trials`
   * - r31
     - 680cdb9
     - both
     - ``make signoff`` from a fresh clone on release 1.3's layouts: SIGNOFF PASS at both levels, every own check passing but the top's read-back at SS (shift hold 15.8 ps below sign-off), then listed
     - +0.040 lane, +0.134 top
     - 0
     - +0.008 lane, +0.008 top
     - —
     - 0
     - 4,901 lane, 5,818 top
     - :doc:`r31-make-signoff`
   * - r32
     - 5614308 layouts, stage of 7289d86
     - both
     - metal-only ECO rehearsal on scratch copies of release 1.3 (started before r31): revision 0x02 by its tie pairs, a spare AO22 bound in the lane and in the top; base layers PASS, both levels equivalent to the RTL with the same change and not to the committed RTL, sign-off DRC, LVS and slack PASS on the rehearsed top
     - +0.134 top
     - 0
     - +0.008 top
     - —
     - 0
     - —
     - :doc:`r32-metal-eco-rehearsal`
   * - r33
     - 2edd97d
     - both
     - ``make signoff`` from a fresh clone of release 1.3's commit: SIGNOFF PASS at both levels, every own check passing, both levels' netlists equivalent to their RTL, the top's read-back OPEN as listed; layouts byte for byte run r31's
     - +0.040 lane, +0.134 top
     - 0
     - +0.008 lane, +0.008 top
     - —
     - 0
     - 4,901 lane, 5,818 top
     - :doc:`r33-make-signoff`
   * - r34
     - 2edd97d
     - both
     - ``--release`` runs of release 1.3: SIGNOFF PASS tr_lane (28 passed), SIGNOFF PASS tr_top (30 passed)
     - +0.040 lane, +0.134 top
     - 0
     - +0.008 lane, +0.008 top
     - —
     - 0
     - 4,901 lane, 5,818 top
     - :doc:`r34-release`
   * - r35
     - ac2e601 to ff8f8da
     - both
     - layout trials of the port mends: the lane under its setup goal with release 1.3's flow (+20.0 ps), kept with repair at global route aiming for 30 ps (+45.7 ps); the top under its goal (+65.0 ps, the divider flop's input cone far from the root), kept with that cone moved beside the root (+126.4 ps); read-back of both levels passing at every corner on the main build
     - +0.046 lane, +0.126 top
     - 0
     - +0.011 lane, +0.014 top
     - 0
     - —
     - 4,903 lane, 5,731 top
     - :doc:`r35-port-mends-layout`
   * - r36
     - ff8f8da
     - both
     - ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels, every own check passing but the top's clock report (clk_det across the hierarchy 111.1 ps, over 100: bin SRAM leaves climbed onto the root's last delay cell) and the read-back (stale pending row, as designed)
     - +0.046 lane, +0.126 top
     - 0
     - +0.011 lane, +0.014 top
     - —
     - 0
     - 4,903 lane, 5,731 top
     - :doc:`r36-make-signoff`
   * - r37
     - 20c4d62
     - both
     - ``make signoff`` from a fresh clone: SIGNOFF PASS at both levels, every own check passing, read-back passing at every corner with no pending row
     - +0.046 lane, +0.133 top
     - 0
     - +0.011 lane, +0.012 top
     - —
     - 0
     - 4,903 lane, 5,709 top
     - :doc:`r37-make-signoff`
