Spare cells, revision ties and the lane's hold buffers: trials
==============================================================

Release 1.3 adds spare cells to both levels (Spare cells and revision in
the plan), places them in a step of its own before the first global
placement, gives the lane's hold repair the kit's hold buffers and puts the
ID register's revision on tie pairs. The trials below ran in the main
build and in scratch copies of it, all with 8 threads for the flow and
from the commits named. Each trial's placement is deterministic: repeated
in a scratch copy, the lane's unit centres came out to the nanometre.

Lane, first trial
-----------------

With the spare step and hold repair on HB1xp67 to HB4xp67 (commit
5a1d68d), the routed lane took 248 hold buffers against 770 in release
1.2. The count hid the cause: the repair had also resized 215 of the 255
input port buffers into hold buffers, 98 of them into HB4xp67, which takes
105 ps at SS where the BUFx2 took 28 ps. The lane's timing view then asked
for the bins 33 ps earlier at the pin (setup at ``bin_data[35]`` -48.4 ps
against -81.0 ps), and the top laid out on it missed its global-route gate
(setup -22.7 ps against the gate's 10 ps). In a scratch copy with the gate
at 30 ps the routed top reached +78.9 ps in the flow, at
``u_lane0/bin_data[35]``, against +129.6 ps in release 1.2. The same top
without spare cells routed to +70.4 ps, so the spares were not the cause.

The repair now keeps the input ports' buffers as they are (commit
1ce1392).

Lane, second trial: spare flop groups on the units' centres
-----------------------------------------------------------

With the port buffers kept, the lane took 462 hold buffers and passed every
sign-off check but the record (setup +46.5 ps, hold +2.9 ps, 4,882.5 um2,
15.293 mW, 53.82%). The top on it passed every sign-off check run
(everything but DRC and the bench) with setup at +78.9 ps, 1.2 ps over its
goal, at ``u_lane6/status[1]`` to ``u_ahb.u_core.response_data[25]``. The
lane's view gave ``status[1]`` a clock-to-output of 412 ps and
``state_data[13]`` 512 ps, against 374 and 384 ps in release 1.2.

The lane's global placement had moved: its context, loop and clock units
sat near y = 36 um instead of 110 um under their north pins, and the
register behind ``state_data[13]`` stood 77 um from its pin. The placement
stage alone (10 s) gives the units' centres:

.. list-table::
   :header-rows: 1

   * - lane placement
     - u_context
     - u_loop
     - u_farrow
   * - release 1.2
     - 32.5, 109.7
     - 52.0, 112.1
     - 57.4, 66.5
   * - no spare cells
     - 32.5, 109.7
     - 52.0, 112.1
     - 57.4, 66.5
   * - grid groups only
     - 26.5, 110.9
     - 48.0, 112.9
     - 56.9, 69.7
   * - flop groups on the units' centres (second trial)
     - 34.8, 35.8
     - 50.5, 34.5
     - 55.1, 80.8
   * - flop groups 10 um south of them
     - 32.5, 110.1
     - 53.1, 112.9
     - 57.1, 66.1

The two flop groups, fixed on the centres of the context and loop units
that release 1.2 gave them, pushed those units away. 10 um south the
placement is release 1.2's, so the groups stand there (commit 5614308).
At the top, the same test (flop groups 10 um north of their units, no
spares at all) moved no unit's centre by more than 5 um, so the top keeps
its groups beside the register slave, the core registers and the
scheduler.

Third trial
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r26)
     - first trial
     - second trial
     - third trial
   * - lane hold buffers (census)
     - 770
     - 248, and 215 resized port buffers
     - 462
     - 523
   * - lane setup, flow, SS
     - +29.2 ps
     - +37.5 ps
     - +39.9 ps
     - +31.3 ps
   * - ``status[1]`` clock-to-output, lane view SS
     - 374 ps
     - 
     - 412 ps
     - 375 ps
   * - top setup at global route
     - +84.9 ps
     - -22.7 ps
     - +13.3 ps
     - +106.5 ps
   * - top setup routed, flow
     - +129.6 ps
     - +78.9 ps (gate at 30 ps)
     - +92.3 ps
     - +124.4 ps

The third trial's lane passed a whole sign-off run (``SIGNOFF PASS tr_lane:
28 passed``; setup +40.2 ps, hold +7.8 ps, 523 hold buffers, 4,900.7 um2,
15.237 mW, 54.02%), and its top passed every check of a partial run that
left out DRC, antennas and the bench (20 passed; setup +134.1 ps, hold
+7.9 ps, 5,817.6 um2; the power figure of that run, 62.4 mW, lacks the
lanes, whose own sign-off run had emptied its report as the top's started).
Of the lane's hold buffers, 25 more stand as input port buffers resized to
HB1xp67 and HB2xp67 behind a hold buffer that the repair put at their port,
where the kept list no longer finds them; the census counts inserted
buffers and does not count these.

Checks not run on the trials: DRC at the top, and the hold census of the
top (it needs a whole sign-off run). The spare cells and the revision
passed the floorplan check on every routed trial (lane: 26 groups, every
point within 17.5 um; top: 50 groups, within 38.0 um, 8 flops by the
register slave, revision 0x01).
