Top with hold left to the ECO: setup repair still mends hold
============================================================

The top of run r14 with its global-route repair limited to setup and the
electrical rules, and its ECO mending hold on the extracted wires with a
15 ps margin. The routed top held 17,858 hold buffers:

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers (ends)
   * - after the tree
     - 9,897 (2,851)
   * - global route and late clocks
     - 3,954 (1,129 and 507 in the two largest rounds)
   * - ECO
     - 4,087 (279)

Before the ECO the routed top read func setup +95.2 ps at SS and hold
-35.2 ps at SS on ``u_scheduler.u_state_ram.u_macro/wd_in[8]``; after it,
+15.4 ps hold at FF in both modes with setup unchanged. Two findings:

- The router's setup repair mends hold misses as well, even when asked for
  setup alone, so the global route still added 3,954 hold buffers.
  A setup repair on the placed top of run r11 showed the same (28 ends,
  9 buffers, with and without a hold margin given). Run r16 gives it a
  hold margin of -80 ps, so that only misses beyond what the global routes
  overstate are mended there.
- The ECO's 4,087 buffers lie mostly on the inputs of the three context
  SRAMs, which the late-clock rounds had clocked up to 12 cells (about
  250 ps) later for the write-back paths from the lanes.
