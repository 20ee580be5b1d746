Dykhtau-TR interfaces
=====================

This note gives every port and register of both levels, with the outcome
wherever two requests meet on one address or resource. Timing budgets are
counted from the mean clock arrival at the port registers.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - budget
     - function
   * - ``smp_in_data[1023:0]``
     - in
     - clk_smp
     - 500 ps
     - samples, lane k in bits ``[128k +: 128]``
   * - ``smp_in_valid``
     - in
     - clk_smp
     - 500 ps
     - one word for every lane
   * - ``bin_in_data[87:0]``
     - in
     - clk_smp
     - 450 ps
     - two 44-bit bins per beat
   * - ``bin_in_valid``
     - in
     - clk_smp
     - 450 ps
     - 48 beats a block, then exactly 16 low cycles
   * - ``smp_out_data[1023:0]``
     - out
     - clk_smp
     - 450 ps
     - interpolated samples, same layout
   * - ``smp_out_valid[7:0]``
     - out
     - clk_smp
     - 450 ps
     - one valid per lane
   * - ``bmap_data[23:0]``
     - in
     - clk_smp
     - 400 ps
     - ``{kind, lane[2:0], onu[7:0], block[11:0]}``
   * - ``bmap_valid``
     - in
     - clk_smp
     - 400 ps
     - entry offered
   * - ``bmap_ready``
     - out
     - clk_smp
     - 400 ps
     - entry taken in a cycle with valid and ready high
   * - ``ahb_*``
     - 
     - hclk
     - 2.2 ns in, 2.0 ns out
     - AHB-Lite slave, 32-bit
   * - ``clk_smp``, ``hclk``, ``scan_clk``
     - in
     -
     -
     - clocks
   * - ``rst_n``, ``hresetn``
     - in
     -
     -
     - resets, active low; ``rst_n`` is asynchronous, ``hresetn`` is
       asserted at any time and released on an hclk edge, low for at least
       two hclk edges
   * - ``scan_mode``, ``scan_en``
     - in
     -
     -
     - test mode and shift enable, both held low in functional mode and
       high through shift, so neither has a budget. While ``scan_mode`` is
       high no SRAM is selected, and every SRAM keeps its contents.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     -
     - eight chains

The AHB-Lite ports are ``ahb_hsel``, ``ahb_haddr[31:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]`` and
``ahb_hready`` in, ``ahb_hrdata[31:0]``, ``ahb_hreadyout`` and ``ahb_hresp``
out.

Lane ports
----------

All lane ports are on the north edge in this order, west to east. All but
the bins are on clk_smp. The bins are on the lane's clk_det, whose phase the
lane returns on ``div_phase``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``smp_in_data[127:0]``
     - in
     - sample word
   * - ``smp_in_valid``
     - in
     - word valid
   * - ``bin_data[45:0]``
     - in
     - one bin with its tags (clk_det)
   * - ``bin_valid``
     - in
     - bin valid (clk_det)
   * - ``ctx_data[63:0]``
     - in
     - context beat
   * - ``ctx_valid``
     - in
     - beat valid
   * - ``ctx_index[2:0]``
     - in
     - beat 0 to 3 coefficients, 4 loop state
   * - ``burst_start``
     - in
     - one-cycle pulse with the first word of the start block
   * - ``burst_end``
     - in
     - one-cycle pulse with the first word of the end block
   * - ``div_start``
     - in
     - divider restart, one cycle
   * - ``rst_n``
     - in
     - synchronous core reset, active low, low for at least eight clk_smp
       cycles
   * - ``clk_smp``
     - in
     - lane clock
   * - ``scan_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight chains
   * - ``state_data[63:0]``
     - out
     - loop state returned at a burst end, held until the next burst end or
       lane reset
   * - ``state_valid``
     - out
     - one-cycle pulse
   * - ``div_phase[1:0]``
     - out
     - the lane's ÷4 count
   * - ``status[3:0]``
     - out
     - 0 burst active, 1 buffer overflow (sticky), 2 draining, 3 block
       dropped by the detector (sticky); bit 1 is set within two cycles of
       the dropped write and bit 3 within 24 cycles of the last bin of the
       dropped block; bit 2 is high in every drain cycle that skips a word,
       give or take one cycle at the drain's start and end
   * - ``smp_out_valid``
     - out
     - output word valid
   * - ``smp_out_data[127:0]``
     - out
     - output word

Registers
---------

Registers are 32-bit words at byte offsets from the slave's base. Only
32-bit transfers (``ahb_hsize`` = 2) are accepted, others get ERROR.
Addresses outside the table read as zero and ignore writes. Bits that the
table does not list read as zero. Staging
registers and ``ID`` live on hclk and always answer. The others live on
clk_smp and are reached through a request and acknowledge handshake, which
adds wait states. While the core is in reset they answer ERROR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x44545201; bits 7:0 are the revision (0x01), set by metal
       (integration notes, Spare cells and revision)
   * - 0x04
     - ``CONTROL``
     - WO
     - bit 0 ``RESTART``: core reset with a divider start inside
   * - 0x08
     - ``TIMEBASE``
     - RW
     - 5:0 ``BLOCK_OFFSET`` (cycles), 11:8 ``FFT_DELAY`` (blocks)
   * - 0x0C
     - ``STATUS``
     - RO
     - 7:0 lane divider phase differs from the top's, 8 aligned (a beat 0
       has been taken since the core reset), 11:10 top divider phase
   * - 0x10
     - ``BLOCK_COUNT``
     - RO
     - 11:0 block counter
   * - 0x14
     - ``LANE_STATUS``
     - RO
     - bits ``[4k +: 4]`` lane k's ``status``
   * - 0x18
     - ``ERRORS``
     - RW1C
     - 7:0 lane divider phase differed (sticky)
   * - 0x20 to 0x3C
     - ``COEF_STAGE0`` to ``7``
     - RW
     - 256-bit coefficient word, word 0 in bits 31:0
   * - 0x40, 0x44
     - ``STATE_STAGE0``, ``1``
     - RW
     - 64-bit loop state
   * - 0x48
     - ``COMMIT``
     - WO
     - 7:0 ONU, 8 kind (0 coefficients, 1 loop state), 9 read (1 loads the
       staging registers from the SRAM instead of writing it)

``TIMEBASE`` keeps its value through ``rst_n`` or ``hresetn`` alone. It
returns to zero only when both resets are asserted together, as at power-on.

Register access details
-----------------------

The slave decodes ``ahb_haddr[11:2]``, so the map repeats every 4 KiB.
IDLE and BUSY transfers get a zero-wait OKAY. Reads of write-only
registers and of holes return zero, and writes to read-only registers, to
``ID`` and to holes are ignored with OKAY. Holes answer at once with OKAY,
in core reset too. Reads of ``CONTROL`` and ``COMMIT`` and writes to
``STATUS``, ``BLOCK_COUNT`` and ``LANE_STATUS`` are core accesses: they
take the handshake's wait states and answer ERROR in core reset. A staging read right after a
write to the same word returns the new value. A core-register read takes
three wait states and a write four (up to five and six when a synchronizer
resolves late).

A ``COMMIT`` write completes with OKAY once the clk_smp side has raised the
request. While a commit is in flight, staging, ``COMMIT`` and ``CONTROL``
accesses wait, so a restart never cuts a commit, and other core registers
are served normally. A read commit loads ``COEF_STAGE0`` to ``7`` or
``STATE_STAGE0`` and ``1`` when the scheduler answers. ``RESTART`` completes
with OKAY and then holds the core in reset for 25 clk_smp cycles. Core
registers answer ERROR until the hclk side sees the core out of reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two burst-map entries for one lane
     - processed in order from the queue head; an entry acts after one full
       cycle at the head
   * - burst-map entry while a lane queue is nearly full
     - it waits: ``bmap_ready`` is high in cycle n+1 only if, for every
       lane, its queued entries, the entry in the port register if it is
       for that lane, and the entry accepted in cycle n whatever its lane,
       number three or fewer, so a queue never overflows
   * - a start whose block B has passed, or that reaches the head after
       cycle 16 of block B - 1
     - it waits until the 12-bit counter wraps; the MAC must send entries
       at least two blocks ahead
   * - context reads of several lanes in one block
     - granted from cycle 17 of block B - 1, one every five cycles, lowest
       lane first; the last beat of eight reads reaches its lane at cycle 61
   * - context read and write-back on one ONU
     - write-backs of the ends at a block boundary are written by cycle 12,
       before the first read at cycle 17, so a read always sees them; a
       start after an end of the same ONU needs ``B >= E + 1``
   * - context read and AHB commit on one ONU
     - the SRAM port serves context reads first, then write-backs, then
       commits; a read sees every commit written before its cycle and
       none after, and a coefficient commit writes all 256 bits in one
       cycle, so a burst uses all old or all new coefficients
   * - AHB state commit and a burst of that ONU
     - a loop-state commit (``COMMIT`` bit 8 set, bit 9 clear) to ONU X
       granted after a lane's context read of X leaves the committed state
       in the SRAM after that burst: it cancels the lane's write-back if
       the state has not reached the scheduler (up to bc 3 of the end
       block), and otherwise waits for the write-back and overwrites it; a
       commit granted before the read is replaced by the burst's
       write-back; coefficient and read commits cancel nothing
   * - AHB commit and pending write-backs
     - the commit waits for them
   * - lane ends and restarts one ONU
     - the end's write-back precedes the start's read, so the lane resumes
       from its own state
   * - bin write and bin read
     - never on one bank in one cycle, by the ping-pong schedule
   * - bins of a block before a lane's start block
     - not sent to that lane; the decision is taken once per block, so a
       lane gets all 12 bins of a block or none
   * - ``TIMEBASE`` write during traffic
     - takes effect at the next beat 0 and can drop or repeat a block;
       it must be written only with no burst scheduled

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` asserted
     - core reset within two clk_smp cycles; the first cycle of the core
       reset is the one after the first clk_smp edge that sees ``rst_n``
       low; queues, contexts in flight,
       data path and ``ERRORS`` cleared; ``TIMEBASE``, staging and SRAM
       contents kept; ``bmap_ready`` and ``smp_out_valid`` low; core
       registers answer ERROR
   * - ``rst_n`` released
     - the start pulses at the first clk_smp edge after the synchronized
       release (S); every divider count is 0 at S+4; the core reset ends at
       S+20 and the lanes' at S+22; the first burst-map transfer is taken
       in the second cycle after the core reset ends; bins are taken from
       the first beat after a low cycle at the pins in cycle S+21 or later
   * - ``hresetn`` alone
     - the slave returns to ready; a request that had crossed may take
       effect; the core runs on its configuration; a commit in flight
       finishes; ``hresetn`` must be low for at least two hclk cycles
   * - both resets together
     - as ``rst_n``, and ``TIMEBASE`` and staging return to zero
   * - ``rst_n`` during an AHB wait state
     - the access answers ERROR, or OKAY if it executed first
   * - ``rst_n`` with a COMMIT in flight
     - the commit is written only if the SRAM port granted it by the first
       cycle of the core reset; a read commit then loads nothing; staging,
       ``COMMIT`` and ``CONTROL`` accesses waiting behind it are released,
       ``COMMIT`` and ``CONTROL`` answering ERROR until the hclk side sees
       the core out of reset
   * - ``rst_n`` with write-backs pending
     - every write-back granted by the first cycle of the core reset is
       written and the others are dropped, so those ONUs keep their
       previous SRAM word
   * - ``hresetn`` with a read COMMIT in flight
     - the answer loads the staging registers only if it reaches the slave
       at an hclk edge before the first one with ``hresetn`` low; later
       accesses to staging, ``COMMIT`` and ``CONTROL`` wait until that
       commit has finished, and its answer is discarded
   * - ``hresetn`` in the data phase of a staging write
     - from the first hclk edge with ``hresetn`` low, ``ahb_hreadyout`` is
       high and ``ahb_hresp`` OKAY, and a staging write whose data phase
       that edge ends, or that is still waiting, writes nothing
   * - ``ERRORS`` write-one-to-clear in the cycle a phase difference is seen
     - the difference wins and its bit stays set
   * - lane ``rst_n`` port
     - clears the data path, both contexts and ``state_data``; context beats, ``burst_start`` and ``burst_end`` are not taken while
       it is low; a transfer in the first cycle with it high is taken

Resets close together
---------------------

Whether both resets are asserted together is decided in each clock domain.
``TIMEBASE`` is cleared at a clk_smp edge at which both resets are seen low
on the clk_smp side. ``rst_n`` is seen there as soon as it falls, but
``hresetn`` passes a two-flop synchronizer, so it still counts as low at the
first two clk_smp edges after its release. An ``rst_n`` that falls before
the second of those edges therefore clears ``TIMEBASE``, and one that falls
after it keeps it. The staging registers are cleared only at an hclk edge
with both resets low, so an ``rst_n`` that falls after ``hresetn`` is
released keeps them in either case.


Lane port budgets
-----------------

The lane's ports face registers of the top in the strip above it. A budget
is the share of the period that the top takes outside the lane pin,
counted from the mean clock arrival. Every minimum is zero, because hold
across the boundary is judged by flat timing of the whole hierarchy.

.. list-table::
   :header-rows: 1

   * - ports
     - clock at the lane
     - budget
   * - ``smp_in_*``, ``ctx_*``, ``burst_start``, ``burst_end``, ``scan_in``
     - clk_smp
     - 250 ps input
   * - ``div_start``, ``rst_n``
     - clk_smp
     - 400 ps input, for their buffer trees along the row
   * - ``bin_data``, ``bin_valid``
     - launched on clk_smp, taken on clk_det
     - 500 ps input, of the 1 ns from a quiet clk_smp edge to the next
       clk_det edge
   * - all outputs
     - clk_smp
     - 200 ps output
   * - scan ports in ``shift``
     - scan_clk
     - 2 ns of the 10 ns period
   * - ``scan_mode``, ``scan_en``
     - static
     - none, held low in functional mode and high in ``shift``
