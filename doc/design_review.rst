Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below is a concrete case that broke
the plan, with the fix that the plan now carries and the test or run that
covers it. A second reading of the plan added the cases S1 to S6. The
"covered by" column names bench runs by their plusargs; a result column is
filled in once the run has passed on the RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lane 2 queues start(ONU 5, block 100), end(110), start(ONU 9, 112).
       Loading a context whenever a start is queued puts ONU 9's beats over
       ONU 5's shadow, so ONU 5 runs on ONU 9's coefficients and its state
       is written to ONU 9's address.
     - high
     - One context in flight per lane. A start is read only at the queue
       head, after the previous swap, in the block before its start block.
     - top bench queued run: passes
   * - R2
     - An ONU bursting once a frame on one lane gets its next context read
       before the last state is written back, so every burst starts stale.
     - high
     - Write-back at burst end, forwarding of a pending write-back to a read
       of the same ONU, read no earlier than the block before the start,
       and a state commit cancels the write-back of that ONU.
     - top bench moves and queued runs: pass
   * - R3
     - ONU A ends at block 199 and B starts at 200. Bins of blocks 198 and
       199 arrive after the swap and move B's NCO by A's error.
     - medium
     - The top sends a lane only bins of blocks at or after its active
       burst's start block, and the lane flushes its detector at the start
       (S3).
     - top bench back_to_back run: passes
   * - R4
     - At -50 ppm over 125 us the buffer holds the burst's last 25 samples
       at burst end, and skipping back to the start level discards them.
       With output invalid in every guard, throughput drops to 62.95
       samples a cycle.
     - high
     - Tag the burst-end word, run the window until it is read, then drain
       while the output stays valid.
     - lane bench ppm_minus run (500,025 samples out for 500,000 in) and
       top workload (63.933 samples a cycle): pass
   * - R5
     - fakeram_32x46 ORs each write into the old word and reads X when not
       enabled, so from the third block the lanes receive ORed bins.
     - medium
     - The project's own SRAM models with a plain write in every simulation;
       bin registers load only on read cycles.
     - every bench run spans at least three blocks of bins and passes on
       the RTL; gate-level runs of both levels' benches pass on their
       synthesized and routed netlists (sign-off gatesim, runs r10 and
       r11)
   * - R6
     - rst_n alone while the FFT streams: the first valid beat after release
       is mid-block in 47 of 48 cases, and the block numbering moves against
       the MAC's map.
     - high
     - Beat 0 is the first valid beat after a low cycle, and after reset the
       top waits for a low cycle. The block counter restarts with the first
       aligned block and can be read. The MAC re-sends its map.
     - top bench reset_phases run (release at beats 0, 1, 23, 47, 48 and
       63): passes
   * - R7
     - With the dividers started after reset, divided-clock flops see no
       edge in reset and leave it at X. An AHB restart that loads the ÷4
       count can make one clk_loop period 3 ns.
     - high
     - The start pulses inside the core reset, which is held 16 more
       clk_smp cycles. A restart is a core reset with a start inside it.
     - lane bench restart run: passes; the project's four-state
       simulation (``make four-state``) after power-on reset and after a
       restart written over AHB: passes at both levels, with every lane's
       divider phase equal to the top's
   * - R8
     - The 450 ps output budget taken from the port's clock edge leaves
       250 ps missing at 600 ps insertion.
     - none
     - Budgets count from the mean clock arrival at the port registers,
       which the clock plan holds within 50 ps of their mean.
     - sign-off clocks check at both levels: passes (runs r10 and r11)
   * - R9
     - A lane's divided branch is about 300 ps longer than its clk_smp
       latency in the timing view, so a top divider balanced like any sink
       is 300 ps late on the bins crossing.
     - medium
     - Dividers and muxes at the clk_smp entry of each level, every tree
       built to a stated leaf latency, checked by flat timing.
     - flat timing of the routed hierarchy (``make flat-timing``, run
       r12): bins crossing +127.8 ps setup at SS and +48.2 ps hold at FF;
       the project's insertion and skew reports (``make tr_lane-clocks
       tr_top-clocks``, runs r10 and r11): lane flops at 529.6 ps
       (clk_smp) and 548.5 ps (divided) from the top's pin, skew across
       the hierarchy 70.5 ps (clk_smp) and 87.5 ps (clk_det), clk_smp to
       divided in a lane 22.2 ps; all pass
   * - R10
     - 27,000 x 0.13 um2 x 1.15 is 4,036 um2, which needs 7,475 um2 at 54%,
       not the 6,996 um2 of 66 x 106 um. 467 pins at three M5 tracks need
       67.2 um.
     - medium
     - Lane core near 68 x 110 um, set again from the first synthesis.
     - floorplan check in CI: passes; the lane came out 78.1 x 124.2 um
       at 54.0% utilization (runs r07 and r10)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Burst A ends with phase 0.2 at window offset 0 and ONU B's stored
       phase is 1.3. If only slips move the offset, B is sampled at 0.3,
       half a symbol early, and the loop never corrects it because the
       feedforward error is zero.
     - high
     - At burst start the window offset is loaded from the integer part of
       the restored phase, so the offset always equals the NCO's integer
       part modulo 4.
     - lane bench swap run: passes
   * - S2
     - After a -50 ppm burst the level is 7 and draining back to one
       consumes twelve words past the tagged word, so an eight-word guard
       lets the drain eat the next burst's first words.
     - high
     - The guard is at least one whole block between an end and the next
       start on a lane (``B >= E + 1``); burst edges are whole blocks.
     - lane bench ppm_minus run (the next burst one block after a -50 ppm
       burst that ends at level 8): passes
   * - S3
     - Bins already inside the detector at burst start, or an estimate
       still in the pipeline, update the new ONU's freshly loaded loop.
     - high
     - Burst start clears the correlation sum and bin count and invalidates
       every bin and estimate in flight up to the NCO.
     - lane bench start_sweep run (100 start offsets): passes
   * - S4
     - The top's IR-drop run had no load for the eight lanes, which hold
       most of the cells, so both levels could pass while the drop at lane
       cells exceeds 3%.
     - high
     - The sign-off tool adds each hardened lane's own measured power at
       its supply pins at the top. The mesh is sized from an estimate until
       the lane's power is measured.
     - top sign-off ir check, whose power includes each lane's own run:
       eight lanes at 17.52 mW each in 205.7 mW, drop 1.27% on VDD and
       1.59% on VSS; passes (run r11)
   * - S5
     - A start read at block 100 for block 1000 is held in the shadow while
       the ONU bursts on another lane and is written back, so the start
       swaps in stale state.
     - high
     - A start's context is read no earlier than cycle 16 of the block
       before its start block. Commits and write-backs before that read
       are seen and later ones are not.
     - top bench moves run (a start entry twelve blocks ahead while its
       ONU bursts elsewhere and gets a state commit): passes
   * - S6
     - Twelve coefficients span two SRAM words written by two commits, so a
       context read between them mixes old and new coefficients.
     - medium
     - The coefficient staging register holds all 240 bits and one commit
       writes both SRAMs in one cycle.
     - top bench commit_race run (5 bursts took the old coefficients and 5
       the new): passes

Review of the changed plan
--------------------------

The plan changed after the RTL was first built: the bins leave the top from
clk_smp registers, write-back forwarding was dropped, the rule for
crossings into divided clocks was added, and ``hresetn`` became a
synchronous input of the hclk logic. The changed plan was read again in the
same way, by a reader who had only the requirements, the plan and the
interface note. Forwarding, the bin read schedule, the arithmetic widths,
the sizes and the reset sequence were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A repeat that wraps the offset raises the buffer level, but a drop
       that wraps never lowers it. A phase chattering across a multiple of
       four samples at 0 ppm gains a word per pair and overflows the
       buffer, although its net phase does not move.
     - high
     - A wrapping drop takes two words when the level is two or more and
       keeps the output valid; overflow is defined exactly.
     - lane bench drain run (19 wrapping repeats and 18 wrapping drops in
       one 0 ppm burst, overflow low throughout): passes
   * - C2
     - A burst end in a cycle with ``smp_in_valid`` low tags no word, so the
       buffer never drains and the next burst starts with a high level.
     - medium
     - The end tags the next word written.
     - lane bench drain run (a burst end without a word, slips inside a
       drain): passes
   * - C3
     - A COMMIT waiting in the scheduler when ``rst_n`` asserts, and a read
       commit whose answer meets ``hresetn``, had no stated outcome; the
       answer could load staging after the reset.
     - medium
     - A core reset drops the commit and releases the waiting accesses; no
       staging write or load happens at an edge with ``hresetn`` low. Both
       stated in the interface note.
     - top bench hreset and handshake runs: pass
   * - C4
     - The detector's estimate changed on a clk_det edge that is also a
       clk_loop edge, so the loop's take depended on the order in which a
       simulator took the two divided clocks (12,366 of 100,000 cycles
       differed with the clock order reversed).
     - medium
     - The estimate changes only where the count becomes 2. The rule in the
       plan now covers paths between the two divided clocks and names the
       two harmless exceptions.
     - lane model against RTL with each clock order forced late
   * - C5
     - The interface gave no budgets for the lane ports, and the new bins
       crossing has a zero-cycle hold check where the lanes sit under the
       reorder logic.
     - medium
     - Lane port budgets are in the interface note; hold across the
       boundary is left to flat timing.
     - flat timing at FF (to be run on the routed top)
   * - C6
     - The schedule table put the start of a bank read on the edge that
       writes pair 23, which would read a single-port SRAM while it is
       written.
     - medium
     - The text was wrong, not the RTL: the read starts two clk_det edges
       later. The table is corrected.
     - top model against RTL
   * - C7
     - ``hresetn`` as a synchronous input had no input budget and no stated
       behaviour for the first access after it.
     - medium
     - Timed as an hclk input with the AHB budget; ``ahb_hreadyout`` high
       from the first edge with ``hresetn`` low; staging writes then do
       nothing.
     - top bench hreset and handshake runs
   * - C8
     - Plan and interface disagreed on which write-backs a state commit
       cancels, and whether a read commit cancels any.
     - medium
     - One rule, in the interface note: a loop-state commit granted after a
       lane's context read of that ONU leaves the committed state; read and
       coefficient commits cancel nothing.
     - top harness; top bench moves run
   * - C9
     - Plan and interface gave different thresholds for ``bmap_ready``.
     - low
     - One exact rule, in both documents.
     - top model against RTL; top bench queued run
   * - C10
     - Several reset outcomes that verification needs were unstated.
     - low
     - Added to the interface note's reset and meeting tables.
     - top bench reset runs
   * - C11
     - Write-back, beat and state-return cycles and the commit width were
       given inconsistently.
     - low
     - Each figure is now given once, from the RTL.
     - top model against RTL
   * - C12
     - Stacked as written, the west SRAM column would be 210 um tall in a
       195 um die.
     - low
     - The two 256x128 SRAMs stand side by side and the 256x64 under one of
       them, 126 um in all.
     - top floorplan (run r03)

Surviving mutants
-----------------

Two mutants that the sign-off mutant check leaves alive at the top change
no output under any input sequence that the interface note allows. Each is
argued from the cycle counts below, which the top bench runs confirm.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``capture`` inverted as the enable of ``wb_onu <= armed_onu`` in
       ``burst_lane``, so that ``wb_onu`` follows ``armed_onu`` in every
       cycle but the capture. ``wb_onu`` is read only in the cycle after the
       lane's write-back grant, and ``armed_onu`` changes only at the lane's
       own context-read grant. A lane captures its state at block cycle 3
       of its end block and its write-back is granted by cycle 11, while
       context reads are granted from cycle 17 to 52, so the mutant writes
       the same address. Only a jump of the block cycle could bring a read
       forward, and that needs a ``TIMEBASE`` write with bursts scheduled or
       a bin stream off its 48-and-16 pattern, which the interface note
       excludes.
     - none
     - None, an equivalent mutant.
     - every top bench run passes with the mutant applied; over those runs
       captures fall at block cycle 3, write-back grants at 4 to 11 and
       read grants at 17 to 52
   * - M2
     - ``core_rst_n`` stuck at 0 in ``abort`` in ``core_regs``, so that a
       commit is also dropped in the first cycle after the core reset ends.
       This differs only for a ``COMMIT`` request that executes in that
       cycle. The hclk side sends a new core request only after its
       synchronizer shows the core out of reset, at least one hclk cycle
       later. A request sent before it saw the reset is released at the
       latest when a waiting commit is dropped, two cycles into the reset,
       and executes by cycle 20 of the reset, while a core reset lasts at
       least 23 cycles. In silicon a synchronizer that resolves one hclk
       cycle late could move that request into the first cycle after the
       reset, where the design executes it and the mutant would drop it and
       hold later staging, ``COMMIT`` and ``CONTROL`` accesses until
       ``hresetn``.
     - none
     - None, an equivalent mutant in simulation.
     - every top bench run passes with the mutant applied; a one-cycle
       ``rst_n`` pulse swept over 16 cycles across a waiting commit gave
       the latest execution at cycle 20 of a 23-cycle core reset

Closure review
--------------

Both levels had passed sign-off in separate runs when the hand-off
constraints and the repair flow that those passes rested on were read
again. The faults below were fixed at their cause, and both levels were
rebuilt and signed off in one ``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The functional constraints timed ``scan_en`` at 1 GHz with 20 ps
       left to the outside of the top (400 ps at the lane) and a 2 ns
       max-delay exception into hclk, which no chip's test controller
       delivers, to get hold repair on the shift paths.
     - medium
     - ``scan_en`` is held low by case analysis in func at both levels,
       as ``scan_mode`` is, and has no budget in either mode. The scan
       paths get their hold repair in shift, on scan_clk (F2).
     - runs r13 (lane) and r16 (top); sign-off run of r17
   * - F2
     - The repairs after the tree and at the route gate ran both corners
       in one session, and shift was mended only by the top's ECO (run
       r09e over-padded ``scan_in[7]`` that way).
     - medium
     - Both levels repair on one scene per mode and corner, each a mode of
       its own with the fast ones read first, so that the port delays'
       reference register is the one sign-off takes. The top leaves hold
       at global route to its ECO on the extracted wires. The shift-tap
       search of the two tree scripts and the bin-SRAM search of the pin
       and bump scripts are one procedure each.
     - runs r13 to r16: top hold buffers 14,318 (r11), 20,462 (r14, two
       corners a mode), 15,377 (r16)
   * - F3
     - The shift constraints dropped hold at every SRAM input inside
       scan_clk on a written argument, while scan data drives each SRAM's
       select and write enable.
     - medium
     - Every SRAM wrapper gates ce and we with ``scan_mode``, so case
       analysis holds each SRAM deselected in shift, and the remaining
       exception at address and data rests on it. The scan shift
       simulation asserts that no SRAM is selected in any shift cycle.
     - ``make scan-shift-tr_top``: fails on the netlist of run r11
       (every SRAM selected, 31,003 selects in 6,727 cycles), passes on
       run r16's; top bench registers run (SRAM words kept through scan
       mode)
   * - F4
     - Three targets had no measurement: skew within clk_loop across the
       hierarchy, the elastic buffer's one-cycle write pointer, and the
       top's aspect ratio with the two levels' static drop added per rail.
     - low
     - clk_loop joins the top clock report; the sample buffer asserts
       that its write pointer advances in the cycle after every accepted
       word; ``make outline-drop`` holds the top to 3.5:1 within 10% and
       the summed drop to 3% a rail.
     - ``make tr_top-clocks`` and ``make outline-drop`` in r17; every
       lane bench run (a copy that skips the update on a pair take fails
       all ten runs)
   * - F5
     - Three top mutants survived: the first stage of the ``hresetn``
       synchronizer, a write-back ONU load in ``burst_lane`` and the core
       reset in ``core_regs``' abort.
     - low
     - The hreset run now releases ``rst_n`` just after and just before
       the second clk_smp edge after an ``hresetn`` release, which catches
       the first. The other two are argued equivalent (M1, M2 above).
     - top bench hreset run; mutant check in r17
   * - F6
     - No single command rebuilt both levels and judged them together.
     - low
     - ``make signoff`` builds both levels to GDS, signs each off with
       ``--record``, and runs every own check and the hand-off views.
     - run r17, from a fresh clone with an empty ``build/``
