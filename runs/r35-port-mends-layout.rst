Layouts of the two port mends: trials
=====================================

The lane's sample buffer now takes the word and the burst end of the first
cycle with ``rst_n`` high, and the top's ``bmap_ready`` counts only an
entry that was offered (commit ac2e601). Both are RTL changes of laid-out
levels, so both levels were laid out again. The trials ran in the main
build with 8 threads for the flow, and were judged by sign-off's slack and
electrical items (``--only slack,electrical``, own output folders); run r36
then built and signed off the final commit from a fresh clone.

Lane
----

With release 1.3's flow the mended lane signed off below its setup goal
(+24.1 ps at SS). The worst path runs from ``bin_valid`` into
``u_rotator.y_part[20]`` on clk_det and carries three hold buffers:

.. code-block:: text

   5    4.7460    0.1111    0.0718    1.8821 ^ hold4105/Y (HB1xp67_ASAP7_75t_R)
   1    0.4957    0.0251    0.0759    2.0739 v hold4092/Y (HB3xp67_ASAP7_75t_R)
   1    0.5731    0.0210    0.0569    2.1308 v hold4093/Y (HB2xp67_ASAP7_75t_R)
                                        0.0200   slack (MET)

At FF the same endpoint has 47.7 ps of hold in sign-off's reading (49.7
ps in the router's timer with the flow's scenes), with 52 ps of it from
the last two hold buffers, so part of that padding is needed and part is
not. Global route had read the path at +14.7 ps, and the repair there aims
for 10 ps of setup, so it left the path alone.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route setup
     - setup at SS
     - hold at FF
     - result
   * - t1
     - release 1.3's flow
     - +14.7 ps
     - +20.0 ps
     - +11.2 ps
     - under the setup goal
   * - t2
     - hold repair without padding at ends that meet the margin
     - +14.2 ps
     - +19.1 ps
     - +5.1 ps
     - the same path and hold buffers (282 after the tree, against 287);
       dropped
   * - t3
     - repair at global route aims for 30 ps (commit 271c92e)
     - +43.8 ps
     - +45.7 ps
     - +10.8 ps
     - kept: 4,903.3 um2 of cells, 15.343 mW, utilization 54.05%

The padding was not the cause: the hold buffers on the path were placed
for ends that missed the margin when the tree was built. The margin of the
repair at global route was, since it stood below the goal that sign-off
judges.

Top
---

On the lane of t3 the mended top signed off at +65.0 ps of setup at SS,
under its goal of +77.7 ps (t4). The path runs from
``u_clocks.div_phase[0]``, clocked by the main tree at 512.6 ps, into the
divider flop ``u_clocks.det_clock_q``, clocked at the root at 57.3 ps,
through 15 buffers of wire (``load_slew``, ``rebuffer`` and
``max_length`` cells). Placement times the design with ideal clocks, so it
did not see the 455 ps that the divider flop's early clock takes from this
path, and left ``div_phase[0]`` where its other loads drew it. The next
path was at +105.7 ps.

The clock root script now moves the divider flop's input cone beside the
root before the tree is built (commit ff8f8da): ``div_phase[0]``,
``start_delay[2]``, their gates and four buffers (t5).

.. list-table::
   :header-rows: 1

   * - trial
     - setup at SS
     - hold at FF
     - worst setup path
   * - t4
     - +65.0 ps
     - +11.7 ps
     - ``u_clocks.div_phase[0]`` to ``u_clocks.det_clock_q``
   * - t5
     - +126.4 ps
     - +13.5 ps
     - ``u_bins.lane_source[3]`` to ``u_bins.bin_data[49]``

On t5 the top's own cells take 5,731.2 um2, and its power without the
lanes is 62.22 mW (``--only power,size,placement``). Not run in these
trials: DRC, LVS, IR drop, the benches and the own checks, which run r36
ran on the final commit.

Read-back
---------

``make views`` on the main build of t3 and t5, with the trials' sign-off
reports in place of whole runs, passes at every corner at both levels: the
top's shift-mode hold at SS reads 24.7 ps against sign-off's 24.3 ps, and
the largest difference is 1.3 ps (the top's functional setup and hold at
SS), 0.7 ps in the lane. Release 1.3's miss there, which came
from the two timers taking different reference registers for the port
delays, does not show on these layouts. With the pending row of that miss
still in place, the rule read ``READ-BACK FAIL tr_top: every corner passes,
but the pending row readback-tr_top still lists a miss``; the row is
removed.
