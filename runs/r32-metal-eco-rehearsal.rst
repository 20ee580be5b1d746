Metal-only ECO rehearsal on release 1.3
=======================================

We applied three change lists to copies of release 1.3's routed layouts
(the layouts of commit 5614308, byte for byte those of run r31) with the new stage
``flow/scripts/metal_eco.tcl``, run by ``flow/metal_eco.mk`` as the flow's
variant ``metal``. Every run was made from a scratch clone whose ``build``
points at a scratch copy of that build. The release build was not written.
The Makefile did not include ``flow/metal_eco.mk`` yet (it does from commit
7289d86), so it was given to make as a second file.

The changes:

* ``lane_dropped_in_burst``: the lane reports a dropped block (``status[3]``)
  only while a burst is active. One AO22 spare (``MUX2``) is bound as an AND
  gate in front of ``u_context.status_dropped``. Patch
  ``lane_dropped_in_burst.patch``.
* ``top_revision_02``: the revision tie pairs of bits 0 and 1 are switched, so
  ``ID`` reads 0x44545202. Patch ``top_revision_02.patch`` (``VALUE`` 8'h02).
* ``top_status_commit``: ``STATUS`` bit 9 reads 1 while a commit is in flight.
  One AO22 spare ORs ``read && select[STATUS] && commit_valid`` into the next
  value of ``u_ahb.u_core.response_data[9]``. Patch
  ``top_status_commit.patch``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Command (in the scratch clone)
     - Result
   * - lane ECO
     - ``make -f Makefile -f flow/metal_eco.mk tr_lane-metal-eco
       ECO_CHANGES=tests/cases/eco/lane_dropped_in_burst.txt THREADS=4``
     - bound to ``SPARE_G22_MUX2_0``, 13.41 um, 4 nets changed, 66,678
       instances unchanged, base layers PASS
   * - lane equivalence, patched RTL
     - ``make ... tr_lane-metal-equiv
       ECO_PATCHES=tests/cases/eco/lane_dropped_in_burst.patch``
     - EQUIVALENT (exit 0)
   * - lane equivalence, RTL as committed
     - ``make ... tr_lane-metal-equiv``
     - NOT-EQUIVALENT (exit 1), at ``status[3]`` in frame 34
   * - top ECO, revision alone
     - ``make ... tr_top-metal-eco
       ECO_CHANGES=tests/cases/eco/top_revision_02.txt THREADS=4
       OPENROAD_ARGS="-no_init -threads 4"``
     - 2 nets changed, 301,039 instances unchanged, base layers PASS
   * - floorplan check, revision alone
     - ``make ... tr_top-metal-check``
     - ``revision: 0x02``, FLOORPLAN CHECK PASSED (input: 0x01, PASSED)
   * - top ECO, revision and STATUS bit 9
     - ``make ... tr_top-metal-eco ECO_CHANGES="tests/cases/eco/top_revision_02.txt
       tests/cases/eco/top_status_commit.txt"``
     - bound to ``SPARE_G48_MUX2_0``, 10.15 um, 7 nets changed, 301,039
       instances unchanged, base layers PASS
   * - floorplan check, both changes
     - ``make ... tr_top-metal-check``
     - first ``revision: 0x02``, FAILED with 5 findings, all on the pins of
       the bound ``SPARE_G48_MUX2_0``, which the check then held free. With
       the check's rule for bound spares (commit 7289d86) the rule passes:
       ``spare cells bound by metal changes: 1 SPARE_G48_MUX2_0``,
       ``revision: 0x02``, FLOORPLAN CHECK PASSED; the same layout without
       ``ALLOW_BOUND_SPARES`` fails (``spare cell SPARE_G48_MUX2_0 drives a
       load, so it is no longer free``)
   * - top equivalence, both patches, first run
     - ``make ... tr_top-metal-equiv ECO_PATCHES="tests/cases/eco/top_revision_02.patch
       tests/cases/eco/top_status_commit.patch"``
     - NOT-EQUIVALENT (exit 1) at ``u_lane0.scan_in[5]``, 5,417 points; the
       same with the revision patch alone and with none, as on the unchanged
       release 1.2 and 1.3 builds
   * - top equivalence, both patches, the compared netlist's first lane
       taking its scan inputs from the ports as in the RTL (commit 2edd97d)
     - ``make tr_top-metal-equiv BUILD=... ECO_PATCHES="tests/cases/eco/top_revision_02.patch
       tests/cases/eco/top_status_commit.patch"``
     - EQUIVALENT (exit 0)
   * - top equivalence, RTL as committed, same rule
     - ``make tr_top-metal-equiv BUILD=...``
     - NOT-EQUIVALENT (exit 1): the designs differ at ``ahb_hrdata[0]`` in
       frame 4, the revision's bit 0 read from the ID register
   * - sign-off on the rehearsed top
     - ``signoff run signoff/tr_top.toml --only drc,lvs,slack -j 4 --out
       <scratch>/out``
     - slack PASS (45 of 45, 217 s), lvs PASS (7 of 7, 421 s), drc PASS
       (3 of 3, 3,141 s, 320 of 1,596 windows)
   * - sign-off's RTL check, both patches applied to the scratch clone's RTL
     - ``signoff run signoff/tr_top.toml --only rtl -j 4 --out
       <scratch>/out_rtl``
     - PASS (6 of 6, 36 s). That run's netlist was the release's
       synthesized netlist, not the rehearsed one, so it is no evidence for
       the rehearsal and is not counted

Lines from the stage's report on the top (both changes):

.. code-block:: text

   BIND status_commit -> SPARE_G48_MUX2_0 (AO22x2_ASAP7_75t_L) 10.15 um
   CONNECT u_ahb.u_core.response_data[9]$_DFFE_PP_/D -> status_commit_next
   REVISION bit 0 on u_ahb.u_slave.u_revision.g_bit[0].u_low
   REVISION bit 1 on u_ahb.u_slave.u_revision.g_bit[1].u_high
   revision: 0x02
   NETS 7 changed: SPARE_G48_TIE0 _18578_ _18625_ _18875_ _18927_ _19837_ status_commit_next
   INSTANCES 301039 unchanged
   THROUGH status_commit func_slow setup 209.4 ps at u_ahb.u_core.response_data[9]$_DFFE_PP_/D
   THROUGH status_commit func_fast hold 59.7 ps at u_ahb.u_core.response_data[9]$_DFFE_PP_/D

Timing before and after, by the stage's own extraction (the worst path of
each scene did not move):

.. list-table::
   :header-rows: 1

   * - Level, scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - lane, func at SS
     - 31.3 ps
     - 31.3 ps
     - 34.0 ps
     - 34.0 ps
   * - lane, func at FF
     - 263.7 ps
     - 263.7 ps
     - 11.5 ps
     - 11.5 ps
   * - top, func at SS
     - 124.4 ps
     - 124.4 ps
     - 16.0 ps
     - 16.0 ps
   * - top, func at FF
     - 334.0 ps
     - 334.0 ps
     - 15.0 ps
     - 15.0 ps

The flow's final report on the variant gives the same worst setup slack as
on its input (top 124.42 ps, lane 31.28 ps). Sign-off on the rehearsed top
read +134.1 ps of setup at SS and +7.9 ps of hold at FF:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 217 s
   PASS  lvs          7 of 7 items passed, 421 s
   PASS  drc          3 of 3 items passed, 3141 s
           note: the deck ran on 320 of the die's 1596 windows; --seed draws others
   figures: period_ns=1 setup_slack_ns=0.13413 hold_slack_ns=0.007931

The DRC windows that ran include the bound spare and the revision ties
(windows 5, 11 and 21 hold ``SPARE_G48_MUX2_0``, the seven changed nets and
the tie pairs of bits 0 and 1). Besides the changed nets, the detailed router
moved no other wire on the top; on the lane it moved the wire of
``status[3]``, next to the changed ``status[0]``.

Faults met on the way
---------------------

* The first equivalence run of the patched lane, on an earlier copy of the
  lane, ended undecided after 578 s (INCONCLUSIVE, 2,747 points differing). The job reused the stages of the
  frozen RTL's synthesis as hints, and the patch had renumbered the
  reference's registers. The rule now synthesizes the patched copy for its own
  stages, and the proof takes about 20 s.
* Timing read from the written ``6_final.sdc`` with both corners in one mode
  gave -10.1 ps of hold at FF on the sample inputs of an earlier copy of the
  top, because that file fixes the slow corner's port reference register. The
  stage now reads each mode once per corner, as the top's hold ECO does, and
  read +15.1 ps on the same copy.
* The open output of a revision tie cell carries a dangling net that is
  dont_touch (ODB-0364 on its removal). The stage lifts the flag first.
* The top's ECO variant has no ``6_final.sdc``, so the make rules name its
  ``6_1_fill.sdc``.

The stage's own checks were seen to fail on bad change lists: a second driver
on a net (FLW-1124), a pin that does not exist (FLW-1103), nine spare flops in
a lane that has eight (FLW-1114), a revision on the lane (FLW-1119), and an
instance moved on purpose in a scratch copy of the script (FLW-1126). The
rule stops when the base-layer check is not included. The routing checks
(FLW-1127 for violations left, FLW-1128 for a changed net with no wire) were
never seen failing, and DRT-1231 was not met.

Not run or not proven
---------------------

* The project's equivalence rule first could not prove the top: the RTL
  feeds ``u_lane0``'s scan inputs from the scan_in ports and the layout from
  the end of the top's own segment, and the job failed there and at 5,417
  points behind it, with and without the patches and on the unchanged
  builds. The compared netlist now wires those pins as the RTL does
  (``flow/equiv_netlist.tcl``), and the rehearsed top is EQUIVALENT to the
  RTL with both patches and NOT-EQUIVALENT to the committed RTL, at the ID
  register's read data.
* Only DRC, LVS and timing of sign-off were run on the rehearsed top, and nothing of sign-off on the lane's variant. DRC ran on 320
  of 1,596 windows.
* No simulation of the rehearsed netlists was run.
* The top's configuration sets ``NUM_CORES`` to 8 with ``override``, so the
  rehearsal passed ``OPENROAD_ARGS="-no_init -threads 4"`` to keep the
  stage, final report and GDS merge at 4 threads.
