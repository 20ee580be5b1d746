Top clocks against the hold census, trials toward release 1.1
=============================================================

The census of release 1.0 (run r19) put the top's 15,377 hold buffers on a
handful of interfaces: the sample inputs' registers against the port
delays' reference register, the lanes' inputs, the state SRAM's inputs,
the outputs, and the SRAMs' 50 ps of hold. These trials changed the top's
clocks and repairs step by step on the lane of commit acb7e88 (sign-off
setup +30.6 ps at SS, hold +11.6 ps, 833 hold buffers). Each trial built
the top from its floorplan through the ECO; the stage counts are the
census's.

Where the hold cannot be had
----------------------------

Four interfaces form a loop through the same two references, the lanes'
registers and the port delays' reference register in the main tree:
inputs to the input stage, input stage to the lanes, lanes to the capture
stage, capture stage to the outputs. Each wants its launching clock late
or its capturing clock early against its neighbour. With the 5% derates on
about 300 ps of clock at FF on either side and no pessimism removed for a
reference pin, the hold that the four hops need exceeds what their wires
give by some 30 ps at FF once the repairs keep their 15 ps margin on each.
Balanced by hold on the placement's estimates, the input stage ended
between -9 and -19 ps on its two sides and the capture stage between
-6 and +22 ps, so one side of each is padded whatever the clocks do.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - after the tree
     - global route
     - ECO
     - total
   * - 1.0 (r17)
     - release 1.0
     - 8,197
     - 465
     - 6,715
     - 15,377
   * - t2
     - state SRAM copy; main tree 30 ps after the lanes; input stage 40 ps ahead (fixed)
     - 9,146
     - 45
     - 7,747
     - 16,938
   * - t9
     - input and capture stages balanced by hold, reference register followed; SRAMs' leaves climb; clock nets on M6 and M7
     - 2,398
     - 69
     - 6,696
     - 9,163
   * - t12
     - ECO pads only misses; scan chains end westward; stages kept 80 ps of setup
     - 2,670
     - 1,487
     - 261
     - 4,418
   * - t14
     - divided net renamed; ECO keeps 80 ps of setup
     - 2,670
     - 1,487
     - 259
     - 4,416
   * - t15
     - stages balanced by hold alone (commit 2e0f314)
     - 4,482
     - 74
     - 173
     - 4,729
   * - t16
     - stages set where the hold buffers both sides need, counted on the estimates, are fewest (not committed)
     - 7,349
     - —
     - —
     - stopped after the tree

What each trial showed:

- t2: the clk_det select took the divider through a repair inverter that
  also served logic across the die, and clk_det came out 185 ps late; the
  select now has a driver of its own beside the flop. A fixed lead for the
  input stage did not carry: the port delays' reference register is the one
  nearest the mean of all registers, and the port stages hold a third of
  them, so the reference moves with them. The balancing now reads the
  constraints again at every step.
- t9: with the stages balanced the tree's repair fell to 2,398 buffers, but
  the ECO added 6,696 for 461 ends under its 15 ps margin: by default the
  router's hold repair also pads ends that already meet the margin. With
  the option that stops that (``tools/``), the same repair took 455.
- t10 and t11: a setup guard of 80 ps on the stages stopped the input stage
  at 4 delay cells (hold -70 ps into the lanes, 6,719 buffers after the
  tree). The guard read 70 ps of setup out of the input stage where
  sign-off later found over 400 ps on the same kind of layout, so the
  stages are now balanced by hold alone and their setup is left to
  sign-off. One limit had a real cause: each chain's last pass ran east and
  its hop back to ``u_lane0`` crossed the die; the last pass now runs west.
- t15: balanced by hold alone, the input stage took 11 delay cells and
  ended at -12.4 ps into its registers and +2.1 ps out of them; its 1,025
  port paths then took 2,352 buffers after the tree, more than t14 spent on
  both sides of the stage. Short port paths take more buffers for the same
  hold than the longer ones into the lanes, so an even balance is not the
  cheapest one.
- t16: counting the hold buffers that each side would need, on the
  placement's estimates, put the input stage at 7 delay cells and foretold
  614 buffers; the tree's repair then inserted 7,349, so the count on the
  estimates does not foretell the repair, and the trial was stopped and not
  committed.
- Runs that stopped on the way: t1 (stopped by hand, clk_det 185 ps
  late), t3 (stopped by hand when its scripts changed under it), t4 (a
  null instance from a port in the new scan script, then the repair's
  buffer cap at 17,626 hold buffers after the tree), t6 and t7 (errors in
  the new scripts: an expression in the repair scenes, a variable not made
  global, a delay cell put before a cell marked untouchable), t8 (the global
  route gate at -19.6 ps after the SRAMs' late clocks), t10 (the global
  route gate at -34.2 ps), t11 (the stage guard's trial, stopped after the
  tree).
- t13 and t14: sign-off (timing, parasitics, power, goals only) on t13 gave
  setup +79.1 ps at SS, hold +7.2 ps and 5,932 um2 of cells, and failed
  three items: the clk_det driver and its net had one name, which the power
  check's netlist reader refused (renamed); 1,025 sample input registers
  stood 92 ps ahead of the mean clock arrival at SS where sign-off allows
  50 ps to port registers (they are clocked apart on purpose and are now
  listed under ``timing.offset`` with the reason); and power, which did not
  run for the first reason. A scan path from ``scan_in[1]`` into the first
  hclk register reads 35 ps of setup in the crossing's bound, which counts
  the reference register's latency; sign-off's setup figure does not take
  that group. On t14 the same checks passed but for goals: the power check
  gave the top's own cells 23.5 mW (1.0: 24.8 mW) and the SRAMs 40.3 mW,
  and no power for the lanes, whose sign-off run of this build had only its
  timing checks; so ``power_mw`` (63.8 mW) is not comparable with 1.0's
  205.6 mW, and the power goal stays unjudged.

Sign-off excerpts
-----------------

Trial t14 (the stop on setup, as ``main`` has it again), ``--only
placement,timing,power,goals,parasitics``::

    PASS  clocks       13 of 13 items passed, 1085 s
            note: 1025 listed registers are not held to the mean arrival
    PASS  power        4 of 4 items passed, 340 s
    figures: cell_area_um2=5932 power_mw=63.793 setup_slack_ns=0.079083 hold_slack_ns=0.007231
    SIGNOFF FAIL tr_top (not signed off): 10 passed; failed: goals

Its power figure leaves out the lanes, since that build's lane had only a
timing run; goals failed on that and on the bench figure that ``--only``
does not make.

Trial t15 (commit 2e0f314, stages balanced by hold alone), with the lane's
whole run beside it::

    FAIL  clocks       12 of 13 items passed, 1288 s
            fail port_skew/func/SS/clk_smp: 0.055421 ns (at most 0.05), u_samples.smp_out_data[422]$_DFF_P_/CLK at 0.5767, mean 0.5213; 211 of 1151 port registers over
    PASS  power        4 of 4 items passed, 315 s
            note: each tr_lane counts with the 17.56 mW of its own run
            fail cell_area_um2: 5973 (at most 5963)
            fail power_mw: 204.39 (at most 202.7)
    figures: cell_area_um2=5973 power_mw=204.39 setup_slack_ns=0.011862 hold_slack_ns=0.008309

The lane of ``main``, whole run::

    SIGNOFF PASS tr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: cell_area_um2=5105.3 power_mw=17.555 setup_slack_ns=0.03061

The lane
--------

The lane of these trials (commit acb7e88 and on) went through a whole
sign-off run: ``SIGNOFF PASS tr_lane: 28 passed``, setup +30.6 ps at SS,
hold +11.6 ps, 833 hold buffers, 5,105.3 um2 of cells and 17.555 mW, with
goals of 5,106.2 um2 and 17.56 mW. Release 1.0's lane had 17.554 mW, so the
power is 0.002 mW above it, and the goals now hold it to 1.0's 5,106 um2
and 17.55 mW.

Open after these trials
-----------------------

- 4,416 hold buffers against the bound of 4,000. The rest sit on the
  sample path's loop (1,158 into the lanes, 688 at the inputs, 549 at the
  outputs), at the bin and burst-map inputs (579 and 134, registers that
  feed the main tree and so stay in it), and on scan inputs.
- The global route repair adds 1,487, most of them on the input stage's
  way into the lanes, where the global routes still read hold 10 ps worse
  than the routed top.
- Not run on these trials: DRC, LVS, the benches on the netlists, flat
  timing, the hand-off views. The lane's and the top's release runs wait for
  the top's hold count or for the pending entry that three attempts allow.
