Dykhtau-TR integration notes
============================

Dykhtau-TR is handed to the chip as one hard macro, ``tr_top``, which the
chip places four times, once per PON port. Each copy holds eight hardened
lanes (``tr_lane``, ``u_lane0`` to ``u_lane7`` from west to east) in a row
along its south edge, and the shared logic with its 11 SRAMs in a strip
along the north edge. It runs on clk_smp (1 GHz) and hclk (200 MHz, AHB-Lite),
and on scan_clk (100 MHz) in scan shift. The lane is delivered as well, for
flat timing, ECOs and checks that look inside the top.

The figures that depend on the layout are kept in one table at the end
(`Figures as built`_), each with the run that made it. They come from run
r37, which built the levels of commit 20c4d62 from a clean checkout and
signed them off; the middle group of north pins and the bump centres were
read on run r31's layouts, which have the same outline and were made by the
same pin and bump scripts.
The rules and budgets in the other sections are part of the design.

Hand-off views
--------------

``make views`` writes both levels' views from the routed databases that
sign-off judged, into ``build/tr_lane/handoff/`` and
``build/tr_top/handoff/``. It reads what the flow and sign-off have left and
fails on a missing file instead of rebuilding a level.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - GDS
     - ``tr_lane.gds``, ``tr_top.gds``
     - The lane's is the flow's stream, checked and copied. The top's is
       merged again from the flow's stream, the lane's GDS and the kit's
       cells, because the flow's stream holds the kit cells and vias that
       the lane also uses twice over.
   * - abstract
     - ``tr_lane.lef``, ``tr_top.lef``
     - The router's abstract of the routed database, with pins, both supply
       pins and all layers in use blocked over the whole outline.
   * - timing views
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - One router session per corner, in functional mode only, from the
       constraints without their driving cells and with the hand-off
       parasitics. The lane's are the views that the top was laid out and
       signed off with.
   * - netlist
     - ``tr_lane.v``, ``tr_top.v``
     - The routed database without fillers, taps and decaps. The top's
       netlist instantiates ``tr_lane`` and the SRAMs as cells.
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Sign-off's own extraction of the routed level, as it was timed. The
       kit has one set of extraction rules, so one file serves SS, TT and
       FF, and the three files are copies of it.
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The constraints of both modes as signed off.
   * - read-back
     - ``readback.rpt``
     - See below.

``make views`` checks each GDS with KLayout. It must have one top cell of
the level's name, kit cells equal to the kit's GDS shape for shape, a
``tr_lane`` in the top equal to the lane's GDS, and no empty cell but the
three SRAM masters. Those are ``fakeram_32x46``, ``fakeram_256x128`` and
``fakeram_256x64``, which the kit gives as abstract and typical Liberty
only. They stay empty cells of those names in ``tr_top.gds``, and the
chip's merge must supply the memories' layout under them.

The read-back links each level's netlist in a fresh router session per
corner, against the kit's views, the SRAMs' and the lane's abstract and
timing views, and the level's abstract. It then fails on any of the
following:

- an instance without a timing view, or an abstract or timing view pin that
  is no port of the netlist, or the reverse
- an abstract without two supply pins or without obstructions
- a net with loads that the parasitics leave out
- a worst setup or hold slack, in either mode at any corner, more than
  10 ps from the level's sign-off run. The read-back times the hand-off
  parasitics with the router's timer, sign-off with its own.

A missing file, a link error or a figure missing from the sign-off report
stops it. We saw it fail on a netlist with an unknown cell, on a missing
parasitics file and on an abstract with one pin renamed, and the GDS check
fail on the flow's stream of the top, for its doubled cells. In run r17 it
also failed on the top at SS, where the hand-off still carried the
router's extraction and setup read 12.6 ps apart from sign-off. With
sign-off's extraction both levels' hand-off pass the GDS check and the
read-back at all three corners, on the databases of run r17 and again on
those of run r23 (release 1.1). On those of run r26 (release 1.2) the
lane's passed at every corner and the top's at SS; at TT and FF the top's
shift-mode setup read 10.4 and 7.3 ps below sign-off's, the difference in
clock reconvergence on the lockup latches' paths, which was listed as open
with release 1.2. On those of run r31 (release 1.3) the lane's pass at
every corner and the top's at TT and FF. At SS the top's shift-mode hold
reads 15.8 ps below sign-off's: in shift mode at SS the router's timer takes
``u_scheduler.state_copy[348]/CLK`` (428.6 ps) as the reference register of
the port delays and sign-off ``scan_lockup2/CLK`` (449.3 ps), both by the
constraints' rule of the register nearest the mean clock arrival, so the
read-back times the input ports' hold against a reference 20.7 ps earlier.
That was listed as open with release 1.3. On those of run r37 both levels
pass at every corner, and no figure differs from sign-off by more than 1.3
ps. The reference register is still chosen by each timer for itself, so
another layout can show such a difference again.

Not done: a chip-level DRC or LVS with these views, and timing views of the
shift mode
(shift is timed from the netlist, the parasitics and the shift
constraints).

Reconvergence credit in shift mode
----------------------------------

The worst shift setup path of tr_top runs from the AHB read-data flop ``u_ahb.u_slave.ahb_hrdata[20]`` into the
lockup latch ``scan_lockup1`` (DLLx2, transparent while scan_clk is low). It is launched on the rise of scan_clk
and checked at the fall, half a period later. Both clock paths come down the hclk tree, which scan_mode feeds
from scan_clk, and they part after ``clkbuf_2_0_0__08652_``. The output of that buffer is the common pin. The
launch passes it as a rise and the capture as a fall.

The hand-off read-back times this path 10.4 ps (TT) and 7.3 ps (FF) worse than sign-off. We timed it again in
the router's timer, on the hand-off netlist, parasitics and shift constraints of release 1.2 (run r26's build, analysis in run r29), and read
sign-off's own reports of the same release. Both timers agree on the arrivals at the common pin within 0.5 ps.
They differ only in the reconvergence credit.

Arrivals and credits
~~~~~~~~~~~~~~~~~~~~

The table gives the early and late arrival at the common pin, each relative to its own clock edge, the spread
between them, and the credit that each timer takes on the path. All figures are in ps.

======  ========  ==========  =========  ===========  ==========  =========  ===========  ======  ======
Corner  Timer     Rise early  Rise late  Rise spread  Fall early  Fall late  Fall spread  Credit  Slack
======  ========  ==========  =========  ===========  ==========  =========  ===========  ======  ======
TT      router         279.6      319.7         40.1       300.3      345.4         45.1    29.7  4349.3
TT      sign-off       279.6      319.9         40.3       300.2      345.5         45.3    40.3  4359.7
FF      router         217.9      248.7         30.8       228.3      262.7         34.4    23.4  4434.8
FF      sign-off       217.9      248.8         30.9       228.2      262.9         34.7    30.9  4442.1
SS      router         385.7      442.6         57.0       432.1      496.5         64.4    40.7  4203.5
SS      sign-off       385.5      443.1         57.6       432.0      496.6         64.6    57.6  4219.7
======  ========  ==========  =========  ===========  ==========  =========  ===========  ======  ======

Sign-off credits the whole spread of the rise, which is the smaller of the two. We checked the rule on a path
with the edges the other way round. At SS the worst shift path runs from ``scan_lockup4``, launched on the fall,
to ``u_bins.pair_data[40]``, captured on the rise, with ``input181/Y`` as common pin. There sign-off credits
3.9 ps, the spread of the rise, against 4.1 ps for the fall. Sign-off therefore takes the smaller spread,
whichever edge it belongs to.

The router credits neither spread. Its credit lies below both and follows the derate alone. We set the early
and late derates of cells and nets to the values below and read the credit again at TT.

=============  ===========  ===========  ======
Derates        Rise spread  Fall spread  Credit
=============  ===========  ===========  ======
1.00 and 1.00         10.2         12.8     0.2
0.95 and 1.05         40.1         45.1    29.7
0.90 and 1.10         70.0         77.3    59.2
0.80 and 1.20        129.9        141.8   118.2
=============  ===========  ===========  ======

Without derates the credit almost vanishes, while the rise and the fall still spread by 10.2 and 12.8 ps. That
remainder comes from the early and late readings of input pin capacitance, which the kit's Liberty gives as a
range for each edge (0.74 to 1.00 fF at a BUFx4f input), and from the slews that follow from them. Each 0.1 of
spread between the late and early derate adds 29.5 ps, close to 0.1 times the underated delay of the rise to the
common pin (294.3 ps early). FF and SS behave alike. Their credits of 23.4 and 40.7 ps compare with 22.9 and
40.6 ps for 0.1 times the underated early rise. When the router is told to credit only equal edges at the
common pin (``sta_crpr_mode same_transition``), it credits nothing on this path. Its help does not state the
rule, so we read it from these runs.

Which credit is right
~~~~~~~~~~~~~~~~~~~~~

The credit removes the part of the spread that cannot hold for launch and capture at once, because it is one
physical fact of the shared stages. For two events on the same edge the whole spread is such a fact. The same
arc switches the same load under the same conditions, so a stage cannot be fast for one and slow for the other.

Here the launch passes the common stages as a rise and the capture as a fall. The two edges switch different
transistors and are timed by different Liberty arcs, each with its own capacitance range. What they share is
the place, that is the wires, supply, temperature and local process of every shared stage. The constraints model
these by one derate that applies to both edges alike. That share can be removed, and it amounts to about 0.1
times the delay to the common pin. The share of the capacitance ranges cannot, because nothing ties the rise at
one end of its range to the fall at the same end of its own.

The router's credit is therefore the right one, to within about 1 ps. Sign-off also removes the 10.2 ps of the
rise spread that comes from the capacitance ranges, which the falling capture does not share. On this path it
credits 10.6 ps (TT), 7.5 ps (FF) and 16.9 ps (SS) too much. Note that even the derate share assumes that the
rise and the fall of a stage vary together. Without any credit the path has 4319.7 ps of slack at TT (4411.5 ps
at FF and 4162.8 ps at SS), which is the strict bound.

For the integrator
~~~~~~~~~~~~~~~~~~

For this path the integrator should use the router's slack from the first table, which the read-back also
reports at TT and FF. The sign-off verdict does not depend on the difference. Scan shift runs at 100 MHz, and
the path meets by more than 4.1 ns at every corner, with or without the credit.

The same difference can appear on any path launched and captured on opposite edges of scan_clk with a long
common path, which in shift mode means the paths into and out of the lockup latches. At SS the lockup path is
not the worst shift path (4203.5 against 4180.4 ps in the router), so the SS read-back still agrees with
sign-off (0.8 ps). In functional mode both timers agree within 0.6 ps. The views belong to their layout, and
the difference lies in the two timers' rules for mixed edges. On release 1.3's layouts the lockup latches' paths
are no longer the worst shift paths, and the read-back agrees with sign-off in shift setup at every corner.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``tr_top``
     - ``tr_lane``
   * - orientation
     - R0, with the neighbouring equalizers to the north
     - R0 in the top
   * - pins
     - north edge on M5, west edge and ``scan_out`` on the east edge on M4
     - north edge on M5
   * - signal routing inside
     - M2 to M7
     - M2 to M6
   * - power grid
     - M7 to M9 mesh over the die, supply pins on M9
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - blocked in the abstract
     - M1 to M9 over the whole outline
     - M1 to M6 over the whole outline

Nothing of the chip may route over ``tr_top``. The chip's wires reach the
pins from outside the outline, on M5 at the north edge and on M4 at the west
and east edges, and its supplies reach the block only at the M9 pins under
the bumps. Inside, the top routes over its lanes on M7 and runs its mesh
over them.

Place each copy with its origin on a multiple of 0.432 um in x and 2.16 um
in y. That keeps its M5 and M4 pins on the kit's tracks and its rows on the
site grid, as the top does for its lanes. The abstract and the read-back
were made at R0 only.

Pin order
---------

The abstract is the reference for the pins' positions. The order follows
the neighbouring equalizers' bit order and is part of the design.

``tr_top``, north edge, M5, west to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins, in order
     - position
   * - lane k, k = 0 to 7
     - ``smp_in_data[128k]`` to ``[128k+127]``, then ``smp_out_valid[k]``
       and ``smp_out_data[128k]`` to ``[128k+127]``
     - above lane k, each bit at the x of the lane pin that it feeds or
       comes from
   * - middle
     - ``smp_in_valid``, ``bin_in_valid``, ``bin_in_data[0]`` to ``[87]``,
       ``clk_smp``, ``scan_clk``, ``rst_n``, ``scan_mode``, ``scan_en``
     - 0.192 um apart, in the gap between lane 3's input and output words,
       over the bin SRAMs

``tr_top``, west edge, M4, south to north, 0.192 um apart from 10 um above
the south edge: ``scan_in[0]`` to ``[7]``, ``hclk``, ``hresetn``,
``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_htrans[0]`` to ``[1]``,
``ahb_hsize[0]`` to ``[2]``, ``ahb_hburst[0]`` to ``[2]``, ``ahb_hprot[0]``
to ``[3]``, ``ahb_haddr[0]`` to ``[31]``, ``ahb_hwdata[0]`` to ``[31]``,
``ahb_hrdata[0]`` to ``[31]``, ``ahb_hreadyout``, ``ahb_hresp``,
``bmap_data[0]`` to ``[23]``, ``bmap_valid``, ``bmap_ready``.

``tr_top``, east edge, M4, south to north, 0.192 um apart from 4 um above
``u_lane7``'s north edge: ``scan_out[0]`` to ``[7]``, where the chains leave
the last lane.

``tr_lane``, north edge, M5, west to east, 0.144 um apart (three tracks):
``smp_in_data[0]`` to ``[127]``, ``smp_in_valid``, ``bin_data[0]`` to
``[45]``, ``bin_valid``, ``ctx_data[0]`` to ``[63]``, ``ctx_valid``,
``ctx_index[0]`` to ``[2]``, ``burst_start``, ``burst_end``, ``div_start``,
``rst_n``, ``clk_smp``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to
``[7]``, ``scan_out[0]`` to ``[7]``, ``state_data[0]`` to ``[63]``,
``state_valid``, ``div_phase[0]`` to ``[1]``, ``status[0]`` to ``[3]``,
``smp_out_valid``, ``smp_out_data[0]`` to ``[127]``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - mode
     - what it clocks
   * - clk_smp
     - ``clk_smp``
     - 1.0 ns
     - func
     - the top's registers and SRAMs, the top's ÷2 (clk_det), and the
       lanes' ``clk_smp`` pins, from which each lane makes its clk_det
       (÷2) and clk_loop (÷4)
   * - hclk
     - ``hclk``
     - 5.0 ns, asynchronous to clk_smp
     - func
     - the AHB-Lite slave
   * - scan_clk
     - ``scan_clk``
     - 10.0 ns
     - shift
     - all registers, through the clock selects at the clk_smp and hclk
       roots, with the dividers held

The clock latencies as built are in `Figures as built`_, as the mean
arrival at each level's port registers from its clock pin, and at the
lanes' registers from the top's ``clk_smp`` pin. The timing views carry the
insertion as clock tree path arcs. Sign-off takes 3% of each period as
setup uncertainty, 8 ps of hold uncertainty and 5% on-chip variation on
cells and wires, 10% on the SRAMs.

Port budgets and loads
----------------------

A budget is the delay that the chip may take outside the block, counted
from the clock edge as it reaches the block's port registers on
average. When the chip's clock is referred to the block's pin, add the
mean arrival from `Figures as built`_. All minimum delays are zero. Inputs are
timed behind a ``BUFx4_ASAP7_75t_R``. Since release 1.1 the top's port
registers are clocked apart on purpose: those behind the sample, bin and
burst-map inputs, and those in front of the outputs, hang on trees of their
own ahead of the main tree, within the 100 ps of skew that the specification
allows across the hierarchy. The budgets still count from the mean arrival
at all port registers; the timing views carry each port's own arcs.

.. list-table::
   :header-rows: 1

   * - ``tr_top`` ports
     - clock
     - budget
     - load
   * - ``smp_in_data``, ``smp_in_valid``
     - clk_smp
     - 500 ps input
     -
   * - ``bin_in_data``, ``bin_in_valid``
     - clk_smp
     - 450 ps input
     -
   * - ``smp_out_data``, ``smp_out_valid``
     - clk_smp
     - 450 ps output
     - 5 fF
   * - ``bmap_data``, ``bmap_valid``
     - clk_smp
     - 400 ps input
     -
   * - ``bmap_ready``
     - clk_smp
     - 400 ps output
     - 5 fF
   * - AHB-Lite inputs and ``hresetn``
     - hclk
     - 2.2 ns input
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - hclk
     - 2.0 ns output
     - 10 fF
   * - ``scan_in``
     - clk_smp in func
     - 200 ps input
     -
   * - ``scan_out``
     - clk_smp in func
     - 200 ps output
     - 5 fF
   * - ``rst_n``
     - none
     - 1 ns from the pin to its synchronizers, no hold check
     -
   * - ``scan_mode``, ``scan_en``
     - none
     - static, held low in func and high in shift
     -
   * - all ports in shift
     - scan_clk
     - 2 ns of the 10 ns period, input and output
     - 5 fF

``hresetn`` is released on an hclk edge and is a synchronous reset of the
hclk logic, so it keeps the AHB-Lite budget. Into clk_smp it reaches only
its reset synchronizer, within 4.2 ns of the hclk edge, the 2.2 ns outside
included, and with no hold check. The timing views leave out exceptions
that name an end or a through point, so they give ``hresetn`` a hold check
against clk_smp that sign-off does not make. Time ``rst_n`` and ``hresetn``
at the chip by this table rather than by the views' arcs.

The lane's budgets are those that the top meets inside itself. They matter
only for flat timing or an ECO that looks inside the top.

.. list-table::
   :header-rows: 1

   * - ``tr_lane`` ports
     - clock at the lane
     - budget
   * - ``smp_in_*``, ``ctx_*``, ``burst_start``, ``burst_end``,
       ``scan_in``
     - clk_smp
     - 250 ps input
   * - ``div_start``, ``rst_n``
     - clk_smp
     - 400 ps input
   * - ``bin_data``, ``bin_valid``
     - launched on clk_smp, taken on the lane's clk_det
     - 500 ps input
   * - all outputs
     - clk_smp
     - 200 ps output, 8 fF
   * - scan ports in shift
     - scan_clk
     - 2 ns of the 10 ns period

The constraint files begin with ``source /opt/signoff/sdc.tcl``, the
sign-off command's helper, for one procedure: ``at_mean_arrival CLOCK``.
With ``::clock_tree_built`` set to 1 it returns ``-clock CLOCK
-reference_pin PIN``, where PIN is the port register's clock pin nearest
the mean arrival, and before the tree it returns ``-clock CLOCK``. Where
the helper is not installed, replace that line with
``proc at_mean_arrival {clock} {list -clock $clock}`` and add the mean
arrivals from `Figures as built`_ to the port delays that use it.
The constraints name the level's ports and leaf pins. In a flat run of
the chip, the generated clocks need the copy's instance path in front of
``u_clocks.u_det_mux.u_mux/Y``, and each lane's clk_det and clk_loop are
generated at its ``u_clocks.u_det_mux.u_mux/Y`` and
``u_clocks.u_loop_mux.u_mux/Y`` with the top's ``clk_smp`` as source.

Start-up and resets
-------------------

One start register in the top restarts all 17 dividers (the top's ÷2 and
each lane's ÷2 and ÷4) on one clk_smp edge. The cycle-level schedule of
each reset is in the interface note (*Dykhtau-TR interfaces*, section
*Resets*). At power-on the chip drives the pins in this order:

#. ``scan_mode`` and ``scan_en`` low, and they stay low in functional mode.
#. ``rst_n`` and ``hresetn`` low together. Only both together clear
   ``TIMEBASE`` and the staging registers.
#. ``clk_smp`` and ``hclk`` running. Both must run before either reset is
   released, since the releases pass two-flop synchronizers and the start
   sequencer runs on clk_smp.
#. ``hresetn`` high on an hclk edge after at least two hclk edges low, and
   ``rst_n`` high at any time, since it is asynchronous. Either may be
   released first.

The start pulses at S, the first clk_smp edge after the synchronized
release of ``rst_n``. All divider counts are 0 at S+4, the core reset ends
at S+20 and the lanes' at S+22. Until the hclk side sees the core out of
reset, core registers answer ERROR. The chip then writes ``TIMEBASE``,
commits the ONU contexts, offers burst-map entries (the first is taken in
the second cycle after the core reset ends) and starts bins and samples.

A restart is a write of 1 to ``CONTROL`` bit 0 (``RESTART``) over AHB-Lite.
``rst_n`` and ``hresetn`` stay high and both clocks keep running. The write
completes with OKAY, and the core is then held in reset for 25 clk_smp
cycles with the start at the fifth, so the schedule above follows from that
S. ``TIMEBASE``, the staging registers and the SRAMs keep their contents. A
restart waits behind a commit in flight and never cuts it.

Each lane returns its ÷4 count on ``div_phase``. From S+4 on it counts 0,
1, 2, 3 in each lane and equals the top's count in each cycle. clk_det
rises where the count becomes 0 or 2 and clk_loop where it becomes 0. The
lane ports are inside the top, so the chip sees the phases through
``STATUS``: bits 7:0 (lane k differs from the top) read 0, bits 11:10 give
the top's count, and the sticky ``ERRORS`` bits 7:0 stay clear. The
project's four-state simulation of both levels shows each lane's phase
equal to the top's after a power-on reset and after a restart.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what the chip sees
   * - ``rst_n``
     - The core, the divided clocks and the lanes reset and restart as above.
       Queues, contexts in flight and ``ERRORS`` are cleared, ``TIMEBASE``,
       staging and SRAM contents are kept. ``bmap_ready`` and
       ``smp_out_valid`` are low and core registers answer ERROR until the
       core is out of reset.
   * - ``hresetn``
     - The AHB-Lite slave returns to ready. The core and its dividers run
       on, a commit in flight finishes, and a request that had already
       crossed into clk_smp may take effect.
   * - ``CONTROL.RESTART``
     - As ``rst_n``, without touching the pins.

Scan
----

Each level has eight chains. At the top, chain c enters at ``scan_in[c]``
on the west edge, runs through the top's segment and then through chain
c of ``u_lane0`` to ``u_lane7``, and leaves at ``scan_out[c]`` on the east
edge. No chain ends on a synchronizer's first stage. The chain lengths and
which chains invert are in `Figures as built`_. The kit's scan flops have
an inverting output only, so a chain inverts its data where it passes an
odd number of inverting stages.

In shift the chip drives ``scan_mode`` and ``scan_en`` high and clocks
``scan_clk`` at up to 100 MHz, with 2 ns of each period for its paths to
``scan_in`` and from ``scan_out``. ``scan_mode`` puts scan_clk on the top's
clk_smp and hclk roots, lets each lane's clock selects pass the lane's clock
pin, and holds the dividers. The reset synchronizers pass ``rst_n`` and
``hresetn`` straight from the pins, and the shift constraints time the
other ports as a plain input or output on scan_clk. ``scan_en`` has no
timing in either mode, so change it only while scan_clk is stopped.

Since release 1.1 each lane's twelve elastic-buffer entries run on
integrated clock gates. ``scan_en`` is their test enable, so in shift every
gated register takes every scan_clk edge; in capture (``scan_mode`` high,
``scan_en`` low) an entry takes an edge only where its write enable is
high, as in functional mode.

Each SRAM wrapper gates its select and write enable with ``scan_mode``,
so all 11 SRAMs are deselected while ``scan_mode`` is high and keep their
contents through a shift. The scan shift simulation asserts this in each
shift cycle. The layouts of runs r23 and r26 include this deselection, and were
made with the functional constraints that hold ``scan_en`` low by case
analysis.

After a scan session the chip must assert both ``rst_n`` and ``hresetn``
before functional use, because the chains leave every register with
shifted data. Note that the timing views of both levels, the lane's
included, describe the functional mode only.

Spare cells and revision
------------------------

From release 1.3 both levels carry spare cells in their base layers, so
that a fault found after the masks are made can be mended by a change of
the metal masks alone. The spare cells are LVT, fixed in place, and named
``SPARE_Gnn_KIND_n`` (``SPARE_Gnn_TIELO`` and ``SPARE_Gnn_TIEHI`` for a
group's ties), and every input of a group sits on its TIELO's net
``SPARE_Gnn_TIE0``. A spare flop is the scan flop SDFHx2 with D, SI and SE
tied and its clock pin on a functional clock. Outputs are open.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area
     - reach
   * - ``tr_lane``
     - 24 logic groups on a 4 by 6 grid, 2 flop groups on clk_smp 10 um
       south of the context and loop control
     - 424, of which 8 flops
     - 53.8 um2
     - every point of the core within 20 um (Manhattan) of a group
   * - ``tr_top``
     - 46 logic groups, on a 20 by 2 grid over the strip north of the lanes
       and a 2 by 3 grid west of ``u_lane0``; 4 flop groups, two on hclk
       beside the register slave, one on clk_smp beside the core registers
       and one beside the burst scheduler
     - 816, of which 16 flops
     - 103.8 um2
     - every point of the strip within 40 um; 8 spare flops within 40 um of
       the register slave's centre

A logic group holds 2 NAND2x2, 2 NOR2x2, 2 INVx4, a BUFx4f, an AOI21x1, an
OAI21x1, an AOI22x1, an OAI22x1, an AO22x2 (a 2:1 mux with a spare inverter
on its select), an XOR2x2 and an XNOR2x2; a flop group has four SDFHx2
besides. Every group's place is listed in the note Spare groups, which
``make spare-table`` writes from the routed levels. The channels between
lanes hold only tap and fill cells and have no group. The floorplan check
counts the spare cells by kind against the plan, holds each to its fixed
place, its ties and its dont_touch, and holds the reach above.

The ID register at word 0 reads 0x44545201. Its low byte is the revision,
and each of its 8 bits comes from a pair of tie cells abutted in a row, a
TIEHIx1 and a TIELOx1 in RVT (``u_ahb.u_slave.u_revision.g_bit[b].u_high``
and ``.u_low``), with the bit's net on one of them and the other's output
open. The eight pairs stand beside the register slave in two rows of four
(bits 0 to 3 in the lower row), at the places the note Spare groups gives.
To set a bit to 1 its net moves to the pin H of ``u_high``, and to 0 to the
pin L of ``u_low``: the change is in M1 and the vias and metal above it,
and the floorplan check reads the revision back from the pairs.

Metal-only changes
------------------

A fix after the masks are made is written as a change list (the note
Metal-only change lists in ``tests/cases/eco``): new cells by function with
their connections, pins moved or left open, and the revision. ``make
tr_lane-metal-eco`` or ``make tr_top-metal-eco`` with ``ECO_CHANGES`` set to
the list binds each new cell to the nearest free spare cell of its kind,
reconnects the pins, routes the changed nets again on the routing layers
alone and writes the level's variant ``metal`` with its GDS, DEF and
netlist. It then runs the base-layer check against the layout it started
from. ``make LEVEL-metal-check`` runs the floorplan check on the variant,
which reads the revision back, and ``make LEVEL-metal-equiv`` proves its
netlist against a copy of the RTL with the patches of ``ECO_PATCHES``.

The base-layer check (``flow/base_layers.py``, ``make LEVEL-base-layers``
with ``BASE_REFERENCE`` naming the build before the change) passes only when
two layouts of a level have every instance with the same master, place and
orientation, fill, taps and spare cells included, and an empty XOR on
every GDS layer below M1: well, fin, gate and gate cut, active, the
n and p selects, SDT, the local-interconnect layers LIG and LISD, the
contact V0 and the threshold-voltage layers, 32 layers by the kit's layer
map. M1 and everything above it may change. ``make base-layers-faults``
shows it failing on a copy with one cell moved and on a copy with one
master swapped.

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. Sign-off
takes SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and
0 C. Supplies enter the top at 16 um bumps on M9, VDD and VSS columns
alternating, each rail's columns 50 um apart and its rows 50 um apart, with
a VDD column over the middle of the bin SRAMs. The abstract's supply pins
are the two M9 straps under each bump, and sign-off feeds each rail at
three points along each of those straps. The chip's bumps must land on
the bump positions in `Figures as built`_.

The static drop limit of 3% per rail is shared out as 2.0% for the top and
1.0% for each lane, because their drops add. Sign-off reads the top's drop
from ideal supplies at the bump points, so the chip's package and its
grid above the bumps are outside this budget.

Power
-----

The power figure is the top's sign-off figure at TT from the sustained
workload of the top's testbench, at full throughput. Activity comes from a
simulation without cell delays, so glitch power is left out. Each lane counts with the power of its sign-off run
on the lane's testbench, not with its share of the workload.

Estimates
---------

The SRAM models are typical-only, so these figures are estimates:

- the SRAMs' share of power, and with it the top's total
- the static drop, which takes the SRAMs at 1.5 mW (32x46), 3 mW (256x128)
  and 2 mW (256x64)
- slack at SS and FF on paths that start or end at an SRAM, and the
  arcs of the top's timing views through those paths, which sign-off
  covers with 10% derate each way on the SRAM cells.

Figures as built
----------------

Run r37 is one ``make signoff`` from a clean checkout of commit 20c4d62.
It built and signed off the lane and then the top on that lane, and ran
flat timing, the scan checks, the hold census and the read-back, and every
check passed. The layouts keep release 1.3's outlines, pins, bumps, spare
groups and placement grids. Slack is at SS for setup and at FF for hold
unless stated.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tr_lane``
     - ``tr_top``
     - run
   * - outline
     - 76.41 x 121.5 um
     - 758.97 x 206.01 um
     - r37
   * - north pins, x
     - 4.668 to 71.772 um
     - 77.244 to 752.172 um
     - r37
   * - middle group of north pins, x
     -
     - 362.220 to 380.268 um
     - r31
   * - west pins, y
     -
     - 9.996 to 38.412 um
     - r37
   * - east pins, y
     -
     - 127.644 to 128.988 um
     - r37
   * - bump centres
     -
     - VDD at x = 29.296 + 50k um (k = 0 to 14), VSS at x = 54.296 + 50k um
       (k = 0 to 13), at y = 25, 75, 125 and 175 um, so 60 VDD and 56 VSS
       bumps, each over two M9 pin shapes
     - r31
   * - clk_smp at the level's port registers, SS / TT / FF
     - 251.9 / 187.1 / 150.8 ps
     - 469.9 / 346.7 / 277.2 ps
     - r37
   * - clk_det at the level's port registers, SS / TT / FF
     - 249.8 / 186.4 / 152.7 ps
     - 509.6 / 363.8 / 281.6 ps
     - r37
   * - clk_loop at the lane's port registers, SS / TT / FF
     - 248.6 / 180.2 / 142.0 ps
     -
     - r37
   * - hclk at the top's port registers, SS / TT / FF
     -
     - 947.2 / 692.7 / 549.5 ps
     - r37
   * - scan_clk at the level's port registers in shift, SS
     - 254.3 ps
     - 496.6 ps
     - r37
   * - lane registers from the top's ``clk_smp`` pin, SS
     -
     - 484.1 ps clk_smp, 487.1 ps divided clocks
     - r37
   * - clk_smp registers across the hierarchy, first to last, SS
     -
     - 75.2 ps (the top's registers, port stages included, 457.7 to 532.8
       ps, mean 504.5 ps; the lanes' registers 477.2 to 484.1 ps)
     - r37
   * - worst slack, setup / hold
     - +45.7 / +10.8 ps
     - +132.7 / +12.0 ps
     - r37
   * - worst slack across the hierarchy, setup / hold
     -
     - +53.3 / +10.8 ps
     - r37
   * - read-back against sign-off, largest difference
     - 0.7 ps
     - 1.3 ps (functional setup and hold at SS)
     - r37 databases, with sign-off's extraction
   * - scan chains 0 to 7, stages
     - 716, 715, 716, 716, 715, 716, 715, 716
     - 6515, 6508, 6515, 6515, 6507, 6516, 6507, 6515, of which 787 or 788
       in the top's segment
     - r37 netlists
   * - inverting chains
     - 1, 4, 6
     - 0, 2, 3, 4, 6, 7
     - r37 netlists
   * - standard cell area
     - 4,903.3 um2
     - 5,709.2 um2, without the lanes and SRAMs
     - r37
   * - hold buffers
     - 528
     - 2,210, without the lanes' own
     - r37
   * - spare cells
     - 26 groups, 424 cells, 53.8 um2
     - 50 groups, 816 cells, 103.8 um2
     - r37
   * - static drop, VDD / VSS
     - 0.30% / 0.31%
     - 1.45% / 1.28%
     - r37
   * - static drop of top and lane added, VDD / VSS
     -
     - 1.75% / 1.59%
     - r37
   * - power at TT
     - 15.34 mW, on the lane testbench's latency run
     - 185.0 mW on the sustained workload, of which the top's logic
       21.9 mW, the SRAMs 40.3 mW (estimate) and the lanes 8 x 15.34 mW
     - r37
   * - samples per clk_smp cycle on the workload
     -
     - 63.933
     - r37
