Both levels on one mode a scene, top hold after routing
=======================================================

Commit f70e5a9 for the layouts (lane of commit cd55047 with the write
pointer assertions, whose netlist equals run r13's in cell count), with
the repairs on one mode a scene and the fast corners read first, and the
top's hold at global route left to the ECO below -80 ps. The lane went
through a whole sign-off run and the top through every check but DRC,
LVS, coverage and mutants; each failed only what the table says.

.. list-table::
   :header-rows: 1

   * - figure
     - lane r10
     - lane r16
     - top r11
     - top r16
   * - setup at SS
     - +33.9 ps
     - +11.6 ps
     - +52.7 ps
     - +77.7 ps
   * - hold at FF
     - +7.1 ps
     - +11.6 ps
     - +15.6 ps
     - +14.7 ps
   * - hold buffers
     - 769
     - 842
     - 14,318
     - 15,377
   * - cell area
     - 5,117 um2
     - 5,106 um2
     - 6,717 um2
     - 6,897 um2
   * - power
     - 17.52 mW
     - 17.55 mW
     - 205.7 mW
     - 205.6 mW

A first start (r16a, commit 7172afa) built the lane and its views and was
stopped by hand at the top's floorplan, to add the hold margin at global
route that run r15 called for; r16 took that lane as it stood.

The top's hold buffers by stage: 8,197 after the tree (9,897 in run r14
with both corners in one mode), 81 at global route, 6,715 in the ECO. Most
of the ECO's lie on the inputs of the state SRAM, whose clock the late-clock
rounds put 12 cells later for the write-back path from the far lanes
(140.3 ps short at global route, against 54.8 ps in run r11); before the
ECO its address inputs missed hold by 178.6 ps.

The lane's run failed only ``record``, since the recorded endpoint and
exception counts predate ``scan_en``'s case analysis. The top's gate-level
simulation failed the registers run on the routed netlist
(``AHB 00000028: ERROR without its first cycle``): its scan-mode case
raised ``scan_en`` too, so the chains shifted the bus logic while the case
drove transfers. With ``scan_en`` held low (commit d11e052) the gate-level
runs pass 24 of 24, and the case still fails on RTL without the SRAM gate
(``AHB step 215: 00000040 reads a19beb85, expected 5e8feb85``).

Own checks on these layouts: scan shift passes through every chain of both
levels, with the 11 SRAMs deselected in every one of 6,727 shift cycles;
four-state passes at both levels.
