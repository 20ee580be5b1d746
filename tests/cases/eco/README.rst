Metal-only change lists
=======================

A change list is applied to a level's routed layout by ``flow/scripts/metal_eco.tcl`` and leaves every instance
where it is. New logic is taken from the spare cells, and the revision from the tie pairs. Each line holds one
command, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``net NAME ...``
     - creates empty nets, for instance the output of a new cell
   * - ``cell NAME KIND PIN=NET ...``
     - binds the nearest free spare of ``KIND`` (``DFF``, ``NAND2``, ``NOR2``, ``INV``, ``BUF``, ``AOI21``,
       ``OAI21``, ``AOI22``, ``OAI22``, ``MUX2``, ``XOR2``, ``XNOR2``) and connects the pins named, by the pin
       names of its kit cell
   * - ``connect INST/PIN NET``
     - moves a pin from its net to another
   * - ``disconnect INST/PIN ...``
     - leaves pins open
   * - ``revision 0xNN``
     - puts each bit of the revision on the tie cell of its value (top only)

A ``NET`` is written in one of four ways:

* ``INST/PIN``, the net on that pin in the layout as read, before any line is applied
* the name of a net of the layout, such as a port's
* a net that a ``net`` line creates
* ``tie0`` or ``tie1``, the tie-low net or the tie-high cell of the group that the cell is bound in

A spare is free while its inputs sit on its group's tie-low net and its outputs drive nothing, and the pins that
a line does not name stay as they are. So an AO22 bound as ``MUX2`` with only ``A1`` and ``A2`` named is an AND
gate, and a spare flop keeps its clock. Names are written as in the netlist (``u_core.state[0]$_DFF_P_``). The
spare is chosen by the Manhattan distance from its centre to the mean of the pins that it will join, where a
named net counts by its driver.

The stage reports each binding with that distance, the pins moved, the revision read back from the pairs, the
worst setup and hold slack of both modes at both corners before and after, and the slack of the paths through
each bound cell. It stops if a reference cannot be found, if no free spare of a kind is left, if a changed net
ends with two drivers or with loads and no driver, if detailed routing leaves a violation, or if any instance
has moved.

The top's cases name cells of its netlist by their generated names, which hold only for the layout that they
were written for: release 1.3, commit 2edd97d, where run r32 applied them. On later layouts the same names may
name other cells, so the top's lists are written again for the layout at hand. The lane's case names a register
and a port, which keep their names.

Cases
-----

Each case has the same change as an RTL patch, which the equivalence rule applies to a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Change list
     - Patch
     - Change
   * - ``lane_dropped_in_burst.txt``
     - ``lane_dropped_in_burst.patch``
     - the lane reports a dropped block (``status[3]``) only while a burst is active
   * - ``top_revision_02.txt``
     - ``top_revision_02.patch``
     - revision 0x02, so ``ID`` reads 0x44545202
   * - ``top_status_commit.txt``
     - ``top_status_commit.patch``
     - ``STATUS`` bit 9 reads 1 while a commit is in flight

Several lists can be applied in one run, for instance
``make tr_top-metal-eco ECO_CHANGES="tests/cases/eco/top_revision_02.txt tests/cases/eco/top_status_commit.txt"``,
and ``make tr_top-metal-equiv ECO_PATCHES="..."`` takes the matching patches.
