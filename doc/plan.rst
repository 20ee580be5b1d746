Dykhtau-TR design plan
======================

Dykhtau-TR recovers symbol timing for the upstream of one PON port of a 100G
coherent OLT. Bursts from up to 256 ONUs arrive on eight 2-GBd subcarriers,
dual polarization, two samples per symbol, after bulk dispersion
compensation. Each of eight identical lanes serves one subcarrier. It takes
4 complex 8-bit samples per polarization per clk_smp cycle (128 bits),
interpolates them to the ONU's sampling phase and returns 128 bits with a
valid, without stalls. The phase comes from 12 band-edge bins per
polarization of every 256-sample block, which the upstream FFT delivers and
the top reorders for the lanes.

The design is hierarchical. One hardened lane (``tr_lane``) is placed eight
times (``u_lane0`` to ``u_lane7``, west to east) under a top (``tr_top``)
that holds the shared logic and all 11 SRAMs. The kit is ASAP7 at 1.0 GHz,
timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold.

The estimator is the frequency-domain Godard detector of "Timing Recovery for
Point-to-Multi-Point Coherent Passive Optical Networks" (section 2), with the
residual dispersion of each ONU removed from the band-edge bins only. The
interpolator is the piecewise-parabolic filter of "Non-Data-Aided
Feedforward Timing Recovery for Flexible Transceivers Employing PDM-MQAM
Modulations" (section 2, equation 4), in Farrow form with alpha 0.5.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - block
     - 256 samples per polarization: 64 clk_smp, 32 clk_det, 16 clk_loop cycles
   * - lane estimate
     - 27,000 cells
   * - top estimate (own logic)
     - 18,000 cells
   * - elastic buffer
     - ``EB_DEPTH`` entries of 128 bits, 8 planned, 4 to 12 accepted
   * - SRAMs
     - 8 x ``fakeram_32x46``, 2 x ``fakeram_256x128``, 1 x ``fakeram_256x64``

The buffer depth sets the frequency offset times burst length that a lane
covers. At -50 ppm over 125 us a burst of 500,000 samples gains 25 samples,
which is 6.25 words. With a start level of one word, 8 entries hold it.


Lane
====

Data flow
---------

Samples enter at the west half of the lane's north edge, pass the elastic
buffer (``sample_buffer``) and the window (``sample_window``) and reach the
16 interpolators of ``farrow_bank``. Results leave at the east half of the
edge. Bins enter in the middle of the edge and go through ``bin_rotator``,
``godard_detector`` and ``loop_filter``, which gives the window its
fractional delay mu and its slips. ``lane_context`` holds the ONU's
coefficients and loop state, and ``lane_clocks`` divides clk_smp.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``lane_clocks``
     - clk_smp
     - ÷2 and ÷4 dividers restarted by ``div_start``, scan muxes
   * - ``sample_buffer``
     - clk_smp
     - ``EB_DEPTH`` x 128-bit flop FIFO with a burst-end tag per entry
   * - ``sample_window``
     - clk_smp
     - four-word history, offset and slip handling, tap select
   * - ``farrow_bank``
     - clk_smp
     - 16 piecewise-parabolic interpolators, 4 stages, rounding to 8 bits
   * - ``bin_rotator``
     - clk_det
     - bin times the ONU's coefficient, both polarizations
   * - ``godard_detector``
     - clk_det
     - pairs lower and upper bins, accumulates, CORDIC angle
   * - ``loop_filter``
     - clk_loop
     - phase error, second-order filter, NCO, mu and slip
   * - ``lane_context``
     - clk_smp
     - shadow and active coefficients and loop state

Sample formats
--------------

Every sample word, at both levels and on both sides, has bits
``[32c + 8s +: 8]`` holding component c (0 X-I, 1 X-Q, 2 Y-I, 3 Y-Q) of
sample s (0 earliest), as 8-bit two's complement. Lane k owns bits
``[128k +: 128]`` of the top's buses.

Elastic buffer
--------------

Every cycle with ``smp_in_valid`` high writes one entry and advances the
write pointer, in one clk_smp cycle. The entry carries a tag bit that is set
when ``burst_end`` is high in the same cycle at the port. A burst end in a
cycle without a written word tags the next word written.

The read side gives the window one word per cycle. It starts when the first
word has been written, so in steady state the level (words written and not
yet read, counted at the start of a cycle) is one. A repeat that wraps the
window offset takes no word in that cycle, so the level rises by one every
four repeats. At -50 ppm over 125 us there are 25 repeats, of which six or
seven wrap the offset, depending on its value at the start. The level then
reaches 7 or 8, so 8 entries are the least that hold such a burst, and
the lane has 12. A drop that wraps the offset takes two words in one cycle
when the buffer holds them, which lowers the level by one, so a phase that
chatters across a multiple of four samples leaves the level where it was. When no word is available the window holds and the
output is not valid in that cycle.

When the window has taken the tagged word, the read side drains: in each
following cycle in which the level is two or more it advances by two words
and gives the window the second. Draining stops when the level is back at
one. A drain cycle in which the window needs two words, for a wrapping
drop, gives it both and skips nothing; a wrapping repeat in a drain takes
nothing and lengthens the drain by a cycle. The output stays valid while
draining, so guard time does not cost throughput. An overflow is a write in
a cycle that starts with the level at ``EB_DEPTH`` and in which the window
takes no word. The word is dropped, the sticky status bit is set, and a
burst-end tag on that word passes to the next word written.

Window and slips
----------------

The window holds the last four words taken, ``H0`` (oldest) to ``H3``, as a
sample row of 16 per component (``H0`` samples are indices 0 to 3). The
offset ``o`` (0 to 3) and mu (8 bits, mu = M/256) come from the loop. Output
sample s of the word uses base index ``m = 4 + o + s`` and the taps
``x[m-1] .. x[m+2]``.

A slip arrives with a new mu:

.. list-table::
   :header-rows: 1

   * - slip
     - offset
     - window
     - output
   * - none
     - unchanged
     - takes one word
     - valid
   * - drop, o < 3
     - o + 1
     - takes one word
     - valid
   * - drop, o = 3, level two or more
     - 0
     - takes two words
     - valid
   * - drop, o = 3, level one
     - 0
     - takes one word now and one more in the next cycle
     - the next cycle is not valid
   * - repeat, o > 0
     - o - 1
     - takes one word
     - valid
   * - repeat, o = 0
     - 3
     - takes no word
     - valid

A drop consumes five samples and a repeat three. At level one, four drops
cost one output word; with words in hand they cost none and take one word
from the buffer. Four repeats add one word to the buffer. The window takes
at most two words a cycle and never more than the level at the start of
the cycle. A slip that arrives while the window holds for want of a word
moves the offset at once and the words it needs follow.

At ``burst_start`` the offset is loaded with the integer part of the
restored NCO phase (bits 20:19 of the loop state) and mu with its fraction,
without a slip and without moving the read side. The offset therefore always
equals the NCO's integer part modulo 4, so an ONU whose stored phase is 1.3
samples is sampled at 1.3 and not at 0.3.

Farrow interpolator
-------------------

Each of the 16 interpolators (4 components times 4 samples) computes, with
``x0 = x[m]``, ``x1 = x[m+1]``, ``x2 = x[m+2]``, ``xm = x[m-1]`` and
M the 8-bit mu code:

.. code-block:: text

   A  = x2 - x1 - x0 + xm                  10-bit signed
   B  = -x2 + 3*x1 - x0 - xm               11-bit signed
   P1 = A*M + B*256                        20-bit signed
   Q  = P1 >>> 4                           16-bit signed, floor
   R  = Q*M + x0*8192 + 4096               24-bit signed
   y  = saturate(R >>> 13, -128, 127)

This is y = x0 + (A mu^2 + B mu)/2, the alpha = 0.5 parabolic interpolator,
rounded half up. At mu = 0 it gives x0 and at mu = 1 it would give x1.
The bank has four pipeline stages from the window's select register to the
output register.

Bin rotation
------------

``bin_data`` carries one dual-polarization bin per clk_det cycle:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - X-I, 11-bit signed
   * - 21:11
     - X-Q
   * - 32:22
     - Y-I
   * - 43:33
     - Y-Q
   * - 44
     - edge: 0 lower band edge, 1 upper
   * - 45
     - last bin of the block

A lane receives the 12 bins of its block in frequency order (indices 0 to 5
on the lower edge, 6 to 11 on the upper), at most one every other clk_det
cycle. Bin j is rotated by coefficient j of the active context,
``c = (ci + j cq)/256`` with 10-bit signed parts, the same for both
polarizations:

.. code-block:: text

   Zi = (Xi*ci - Xq*cq + 128) >>> 8        14-bit signed
   Zq = (Xi*cq + Xq*ci + 128) >>> 8

Godard detector
---------------

Bin i (0 to 5) is paired with bin i + 6, and each pair adds, for both
polarizations, the product of the lower rotated bin with the conjugate of
the upper one:

.. code-block:: text

   S  = sum over X and Y of  L * conj(U)   27-bit signed parts
   S' = S >>> 8                             19-bit signed, floor
   C  = sum of S' over the six pairs        22-bit signed

The detector counts bins from the last ``last`` tag, reset or flush. A bin
tagged ``last`` closes the block. If exactly 12 bins were seen, C goes to
the CORDIC, otherwise the block is dropped and a sticky status bit is set.

The CORDIC works in vectoring mode with a 16-bit angle (65,536 codes a
turn). If ``Ci < 0`` it starts from ``(-Ci, -Cq)`` at angle 32,768, else
from ``(Ci, Cq)`` at 0, in 24-bit signed x and y. Iteration k (0 to 11)
compares y with zero:

.. code-block:: text

   y >= 0:  x, y = x + (y >>> k), y - (x >>> k);  a = a + ATAN[k]
   y <  0:  x, y = x - (y >>> k), y + (x >>> k);  a = a - ATAN[k]
   ATAN = 8192 4836 2555 1297 651 326 163 81 41 20 10 5

The estimate is ``est = ((a + 8) >> 4) mod 4096``, a 12-bit turn code. One
turn is one symbol, so ``est/2048`` is the timing delay in samples, modulo
2. For a delay tau the lower and upper bins, one baud apart, differ in phase
by 2 pi tau / T, which is why ``arg(L * conj(U))`` is the delay itself.

Loop filter and NCO
-------------------

The loop runs once per estimate on clk_loop. Its state is a 21-bit phase
(integer part in bits 20:19, modulo 4 samples, fraction in 18:0, units of
2^-19 sample) and a 24-bit signed frequency in 2^-19 sample per block,
saturated to +-2^17 (a quarter sample per block).

.. code-block:: text

   e      = (est - phase[19:8]) mod 4096, as 12-bit signed
   ef     = e * 256
   freq'  = saturate(freq + (ef >>> 6))          Ki = 1/64
   delta  = (ef >>> 2) + freq'                   Kp = 1/4
   phase' = (phase + delta) mod 2^21
   mu     = phase'[18:11]

Because ``|delta|`` is below one sample, the integer part moves by at most
one: up by one is a drop, down by one a repeat. The estimate is taken from
raw bins and fed forward, so the loop tracks ``wrap(estimate - NCO phase)``
and settles on the estimate with no bias for a constant frequency offset.

Loop state word: bits 20:0 phase, 44:21 freq, 63:45 zero. Coefficient word
(256 bits, beats 0 to 3 of the context): coefficient j in bits
``[20j +: 20]`` as ``{cq, ci}``, bits 255:240 zero.

Context and bursts
------------------

``ctx_valid`` with ``ctx_index`` 0 to 4 loads 64-bit beats into the shadow
context: 0 to 3 the coefficient word, 4 the loop state. ``burst_start``
copies the shadow into the active context and then:

- clears the correlation sum and the bin count, and invalidates every bin
  and estimate in flight up to the NCO, so that only bins that reach the
  port after the start count;
- loads phase and freq into the loop;
- loads the window offset and mu, as above.

``burst_end`` tags the word that arrives with it, returns the loop state on
``state_data`` with a one-cycle ``state_valid`` in the next cycle, and lets
the window run on until the tagged word has been read. The lane then drains.

Loop latency
------------

The requirement bounds the time from the last bin of a block at the lane
port to the first output at the new phase at 52 ns. The rotator and the
detector each have one complex multiplier, which takes the X part of a bin
in one clk_det cycle and the Y part in the next. This is possible because a
lane receives a bin at most every other clk_det cycle, and it saves about
2,000 cells against one multiplier per polarization.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - ns
   * - bin port register
     - clk_det
     - 2
   * - rotation of X, then of Y
     - clk_det
     - 6
   * - correlation products and block sum
     - clk_det
     - 4
   * - CORDIC, 12 iterations in three stages, estimate register
     - clk_det
     - 8
   * - wait for the clk_loop edge, phase error and filter
     - clk_loop
     - 2 or 4
   * - NCO
     - clk_loop
     - 4
   * - mu and slip into clk_smp, window
     - clk_smp
     - 2
   * - tap select, Farrow pipeline and output register
     - clk_smp
     - 5
   * - total
     -
     - 33 or 35

The wait depends on whether the last bin lands where the divider count
becomes 0 or 2, which alternates between even and odd lanes. A new phase
whose first word falls on the empty cycle after a wrapping drop appears one
cycle later when the buffer holds one word, so the longest latency is 36
ns. The new mu takes effect in the
first clk_smp cycle after it leaves the NCO and never waits for a block
boundary.

Lane cycle schedule
-------------------

Edge n is the clk_smp edge that samples the port values of cycle n.

.. list-table::
   :header-rows: 1

   * - event
     - schedule
   * - sample word at the port
     - port register at n, buffer entry at n+1, window at n+2, tap select
       at n+5, output register at n+9 when the level is one (one cycle more
       for each further word in the buffer)
   * - last bin taken at clk_det edge T
     - estimate registered at T+18 where the count becomes 2 there, else at
       T+20; filter at the next clk_loop edge (T+20 or T+22), NCO 4 ns
       later at L
   * - NCO result at L
     - mu and slip registered in clk_smp at L+1, applied by the window at
       L+2, first output word at the new phase at L+7
   * - ``burst_start`` registered at S
     - at S+1 the active context takes the shadow, the start's offset and
       mu are registered and status bit 0 rises; the window loads them at
       S+2; an NCO result handed over at S+1 or S+2 is dropped; the detector flushes at the first clk_det edge after
       S+1 and counts only bins taken from S+2; the loop loads phase and
       freq at the first clk_loop edge after S+1
   * - ``burst_end`` registered at E
     - the word arriving with it is tagged; at E+1 ``state_data`` holds
       ``{0, freq, phase}`` with ``state_valid`` high for one cycle and
       status bit 0 falls
   * - tagged word taken by the window
     - if the level is two or more after that edge, draining starts at the
       next edge and runs until the level is back at one (level - 1 cycles
       when a word arrives every cycle), two words a cycle with the first
       skipped; the tagged word itself is never skipped
   * - drop that wraps the offset at edge n
     - level two or more: two words at n, output valid; level one: one word
       at n and one at n+1, and the output word due at n+5 is not valid;
       level zero: the output words due at n+5 and n+6 are not valid
   * - repeat that wraps the offset at edge n
     - the window takes no word at n and the level rises by one
   * - ``div_start`` registered at D
     - the count is 0 at D+1
   * - ``rst_n`` low in cycle n
     - the lane's reset register follows at n; the clk_det and clk_loop
       logic follows 0 or 1 cycle later; the first valid output comes 10
       cycles after the first cycle with ``rst_n`` high and after four
       words have been taken

After ``burst_end`` the loop keeps running until the next start, so the
returned state can carry a frequency update whose phase step is still one
clk_loop cycle away. Each input cycle without a valid word costs one output
word seven cycles later. A write into a full buffer drops the word and sets
the sticky overflow bit.

Synchronous crossings
---------------------

Every path among clk_smp, clk_det and clk_loop is a single-cycle path
between registers. In zero-delay simulation a flop-divided clock rises
after the clk_smp registers of the same edge have taken their new values,
while in the cells the divided flops take the old ones. We therefore keep
one rule: a clk_smp register that clk_det or clk_loop logic reads changes
only on clk_smp edges at which that clock does not rise. Such registers
are enabled by the divider count. The same holds for the resets, which the
divided logic takes from its own copies of the lane reset, and between the
two divided clocks: the detector's estimate, which the loop reads, changes
only on clk_det edges at which the count becomes 2, where clk_loop does not
rise. Two clk_smp registers may change on a divided edge and are harmless:
the active coefficients and the restored loop state change at S+1 and at
reset, and the divided logic that reads them is flushed or reset at its
next edge before any valid product or NCO result uses them. Paths from a
divided clock into clk_smp need no rule, because clk_smp logic samples
before the divided registers change in both cases.


Top
===

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``top_clocks``
     - clk_smp
     - top ÷2, scan clock muxes, reset synchronizers, start sequencer
   * - ``sample_path``
     - clk_smp
     - one register stage each way at the north pins
   * - ``bin_reorder``
     - clk_smp, clk_det
     - beat alignment, write gather, 8 SRAMs in two banks, read schedule
   * - ``burst_scheduler``
     - clk_smp
     - block counter, burst-map queues, context reads, write-back
   * - ``ahb_regs``
     - hclk, clk_smp
     - AHB-Lite slave, handshake into clk_smp, configuration and status

Bins and the block timebase
---------------------------

``bin_in_data`` carries two 44-bit bins per beat (bin 2b in bits 43:0, 2b+1
in 87:44, each in the lane's 44-bit layout without tags), in frequency
order: 48 consecutive valid beats a block, then 16 cycles with valid low.
Bin j of the block (0 to 95) is bin ``j mod 12`` of lane ``j div 12``. The
first valid beat after a low cycle is beat 0, so the beat count realigns in
every block. After any reset the top waits for a low cycle before it takes
beat 0.

Beat 0 also sets the block timebase. The sample-stream block starts
``BLOCK_OFFSET`` cycles after beat 0, and bins arriving in block n belong to
block ``n - FFT_DELAY``. The block counter (12 bits) restarts at 0 with the
first aligned block after a reset or restart and can be read over AHB.

Two beats make four bins, written in one clk_det cycle to the four SRAMs of
the write bank: bin j to SRAM ``j mod 4``, word ``j div 4`` (24 of 32 words
used). The word is the 44-bit bin with the tags ``edge`` and ``last``. The
banks swap every block. The other bank is read for the previous block by a
static schedule: lane k takes its bin q (0 to 11) in read cycle ``k + 2q``,
so the four SRAMs serve four different lanes in every cycle and each lane
gets one bin every other cycle. Reading starts in the second clk_det cycle
after the last write of the block and takes 30 cycles, so a bank is never
read and written in one cycle. The per-lane bin registers load only on read
cycles, because a fakeram gives X when it is not enabled.

The per-lane bin registers are clk_smp registers that load only on the
clk_smp edges at which no divided clock rises, so the bins cross from the
top's clk_smp into each lane's clk_det with one clk_smp period. Bin q of
lane L is at the lane port from cycle ``c + 55 + 2L + 4q`` (or one cycle
later when beat 0's cycle c ends on a clk_det edge), held for two cycles.
Launching the bins from the top's clk_det instead would make two
flop-divided clocks of one phase meet, and zero-delay simulation would then
depend on the order in which the simulator takes their edges.

A lane is sent the bins of block n only if, 48 cycles after the block's
beat 0 (49 when beat 0's cycle ends on a clk_det edge), the ``burst_start``
of a burst whose start block is at or before n has reached the lane port
and that burst's ``burst_end`` has not.

Burst map and contexts
----------------------

A burst-map entry is ``{kind, lane[2:0], onu[7:0], block[11:0]}`` in bits
23:0, kind 1 for a start and 0 for an end. Each lane has a queue of four
entries, processed in order from its head:

- A start for block B waits until the lane's previous context has been
  swapped in and the block counter is B - 1 (modulo 4096), and then until
  cycle 16 of that block. Its context is then read: both coefficient SRAMs
  and the loop-state SRAM at the ONU's address in one cycle, and five beats
  go to the lane. At the boundary of block B the top pulses ``burst_start``
  in the cycle that puts it at the lane port with the first word of block B.
- An end for block E waits for the boundary of block E and pulses
  ``burst_end`` with the first word of block E. The lane returns its loop
  state, and the top writes it back at the ONU's address.

An entry leaves its queue when it is decided, at bc 63 of the block before
its own. Every end entry follows a start entry of its lane; an end alone is
outside the interface.

Reading no earlier than block B - 1 keeps a context from going stale while
the ONU bursts elsewhere. An entry must be sent at least two blocks ahead of
its block, or it waits for the counter to wrap. Between an end and the next
start on one lane at least one whole block must pass (``B >= E + 1``), which
gives the drain its time. The same applies to one ONU moving between
lanes.

The context SRAMs are single-port on clk_smp. Context reads have priority,
then write-backs, then AHB commits. A write-back becomes pending only when a
lane returns its state after a burst end, which is at a block boundary, so
all eight write-backs of a boundary are written by cycle 12 of the block.
The first context read is granted at cycle 17, so a read always finds the
latest write-back of its ONU in the SRAM and needs no forwarding. Only a
``TIMEBASE`` change during traffic or a bin block shorter than 64 cycles
could move the block cycle between them, and both are outside the
interface. An AHB coefficient commit writes the whole 256-bit staging word
to both 256x128 SRAMs in one cycle, so a burst never sees half an update;
the lane ignores bits 255:240. A state commit to an ONU cancels the
write-back of every lane whose context for that ONU was read before the
commit and whose state has not yet been written, so the committed state
stands. A commit waits for pending write-backs. A context read sees every
commit and write-back completed before it, and none after it.

``bmap_ready`` is a register that follows the rule in the interface note
(*Dykhtau-TR interfaces*, section Where requests meet). The entry accepted
in cycle n counts against every lane, so the ready is not decoded from the
entry's lane field, which keeps the burst-map ports free of a combinational
path.


Top cycle schedule
------------------

The block cycle bc counts 0 to 63, with bc 0 the cycle in which the first
word of a block is at the top's sample pins. ``block_count`` takes the new
block's number in that cycle.

.. list-table::
   :header-rows: 1

   * - event
     - schedule
   * - beat 0 at the bin pins in cycle c
     - the block cycle is reloaded so that bc 0 falls at c + BLOCK_OFFSET;
       the bins are labelled with block ``block_count - FFT_DELAY`` of cycle c
   * - bin pairs
     - written into the bank one clk_det cycle after their second beat;
       the read of the bank starts two clk_det edges after the edge that
       writes pair 23
   * - context read for a start at block B
     - requested at bc 16 of block B - 1, granted from bc 17, one every
       five cycles with the lowest lane first; SRAM data two cycles after
       the grant and beats 0 to 4 at the lane port five to nine cycles
       after it, the last of eight lanes at bc 61
   * - start and end of block B
     - decided at bc 63 of block B - 1, at the lane port with the first
       word of block B (bc 1 at the lane, one register stage after the pins)
   * - write-back
     - ``state_valid`` at bc 3; granted one a cycle from bc 4, the lowest
       ending lane first, and written one cycle after its grant, all by
       bc 12

Each burst-map entry acts after one full cycle at its queue head. A start
reads its context only if it is at the head at bc 16 of block B - 1, so
that all eight reads finish before the boundary. A lane's ``state_data``
holds from ``state_valid`` until its next ``burst_end`` or lane reset.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_smp``
     - 1.0 ns
     - port, chip DSP clock
   * - ``clk_det``
     - 2.0 ns
     - ÷2 in each lane and in the top, synchronous
   * - ``clk_loop``
     - 4.0 ns
     - ÷4 in each lane, synchronous
   * - ``hclk``
     - 5.0 ns
     - port, asynchronous
   * - ``scan_clk``
     - 10.0 ns
     - port, scan shift only

Each divider is a 2-bit count ``div_phase`` and two flops. clk_det rises on
the clk_smp edges at which the count becomes 0 or 2, clk_loop on those at
which it becomes 0. Both are flop outputs with 50% duty, followed by a
``clock_mux`` that passes the level's clk_smp in shift mode. The divided
clocks are generated clocks on those mux outputs, so every path among
clk_smp, clk_det and clk_loop is timed from the real divider flops.

The elastic buffer's twelve entries run on clock gates of their own
(``clock_gate``, the kit's integrated gate). While samples stream an entry
takes a word in one clk_smp cycle of twelve, so its gate passes only the
cycles that write it; its test enable is ``scan_en``, so every entry shifts
with the chains. The 1,536 gated registers are a quarter of the lane's, and
the gates took the lane from 17.56 to 15.4 mW at TT (sign-off's power
check, run r22). The tree builder balances the gated branches against the
rest of the clk_smp tree.

In each level the divider flops and their muxes stand at the clk_smp entry
ahead of the clk_smp tree, on fast cells fixed at the clock pin. A divider
flop is thus clocked about 450 ps ahead of the registers that feed it, so at
the top the registers and gates of its input cone are placed beside it. Both
levels' trees take SLVT buffers (since release 1.2). In the lane the clk_smp
leaves sit near 285 ps from the lane pin and the divided leaves within 20 ps
of them (near 340 ps with the RVT buffers of release 1.1). At the top a
trunk along the row reaches the lane clock pins at about 220 ps at SS (the
plan had 150 ps; the trunk runs at about 0.7 ps/um), so lane registers are
clocked at about 490 ps against the 600 and 710 ps limits. Every port hop of
the top is timed from a register with no common clock path, so its 5%
derates count on the whole latency: release 1.2's shorter latency took the
hold that the sample inputs lack at FF before repair from 62,892 to 37,041
ps over their 1,142 short paths (run r25). The top's main tree, clk_det included, is balanced to
the lanes' registers from the lanes' slow timing views and comes about
20 ps after them, so that the paths into the lanes need little hold delay.
Port delays count from the register nearest the mean clock arrival, so a
register at the mean behind an input needs hold delay on every bit. The
registers that take the sample, bin and burst-map inputs (the input stage)
and those that take the lanes' outputs for the outputs and SRAMs (the
capture stage) therefore hang on trees of their own from the root, set
ahead of the main tree, but never further than the specification's 100 ps
of skew across the hierarchy allows: the flow holds each stage within 85 ps
of the main tree's and the lanes' registers on placement estimates, which
routed 6 to 14 ps wider in five trials (89.9 ps on release 1.2's top, run
r26). The top's hold repair pads with the kit's hold buffers, which give
about three times a buffer's hold delay for the same area.
Each SRAM has a leaf cell of its own that climbs the tree until its inputs
have 30 ps of hold. The state SRAM is clocked with the rest: each lane's
returned state is copied into a top register before it is written.

One start register in the top drives every lane's ``div_start`` and its own
divider through the same number of flops, so all 17 counters become 0 on
one clk_smp edge. The start sequencer pulses the start while the core reset
is asserted and holds the reset for 16 more clk_smp cycles, so each divided
domain sees reset on at least four of its edges. A restart written over AHB
is a core reset with a start inside it. Each lane returns ``div_phase``,
which the top compares with its own count.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - alone
   * - ``rst_n``
     - clk_smp, clk_det, clk_loop, lanes
     - data path, queues and contexts cleared; configuration kept;
       ``bmap_ready`` and ``smp_out_valid`` low; AHB accesses to core
       registers get ERROR
   * - ``hresetn``
     - hclk
     - the core runs on its configuration; the handshake is reset at both
       ends. The hclk logic takes ``hresetn`` directly as a synchronous
       reset, since AHB-Lite releases it on an hclk edge, and the clk_smp end
       takes it through a synchronizer

Reset synchronizers are the only flops with an asynchronous reset.

In ``shift``, ``scan_mode`` selects ``scan_clk`` at the top's clk_smp and
hclk roots, the lane muxes pass the lane's clock port, and the dividers
hold. Each level has 8 chains. At the top, chain c runs through the top's
own segment and then chain c of u_lane0 to u_lane7.


Floorplan
=========

Lane
----

At an average of 0.13 um2 a cell, 27,000 cells and 15% for scan, clock tree
and repair take about 4,040 um2. At 54% utilization that needs 7,480 um2 of
core, so the core is near 68 x 110 um (1.6:1). The outline is set again from
synthesis. With 12 buffer entries the routed lane took 5,117 um2 of cells
(ASAP7 cells came out near 0.18 um2 on average once scan flops, hold
buffers and the clock tree are counted), so the core was 77.0 x 123.1 um and
the die 78.1 x 124.2 um, at 54.0% (release 1.0). With the buffer entries on
clock gates (release 1.1) the routed lane took 4,904 um2, 51.7% of that
core. Release 1.2 sizes the core for those cells: 4,904 / 0.54 = 9,082 um2,
taken as 75.33 x 120.42 um (1,395 sites by 446 rows, 1.60:1), in a die of
76.41 x 121.5 um. Its routed lane takes 4,868 um2, 53.7% (run r26).

All 467 ports sit on the north edge in the order of the interface note, on
M5 at three tracks (0.144 um), which takes 67.2 um, with M3 for overflow.
Samples come down from the west half of the edge through the buffer and
window into the Farrow array in the south, and results return to the east
half. The detector and loop sit under the bin and context pins in the
middle. The lane routes on M1 to M6.

Top
---

The eight lanes stand at R0 in one row along the south edge, 10 um apart,
which is 8 x 68 + 7 x 10 = 614 um at the planned lane width. The flow
derives the die from the lane abstract, a 60 um column, 10.2 um channels on
the placement grid and an 80 um strip; with the 78.1 um lane of runs r07
and r10 it is 769.7 x 208.7 um (3.69:1), with lanes at an 88.1 um pitch
and 10.0 um channels (run r11). With the 76.41 um lane of release 1.2 it is
758.97 x 206.01 um (3.68:1, 156,355 um2), with lanes at an 86.832 um pitch
(201 steps of the 0.432 um grid) and 10.4 um channels (run r26). West of ``u_lane0`` a 60 um column holds
both 256x128 SRAMs and the 256x64 upright (84 and 42 um tall), beside the
burst-map and AHB pins on the west edge. The two 256x128 SRAMs (16.7 x 84
um) stand side by side with their pins facing each other across the
scheduler's logic, and the 256x64 (16.7 x 42 um) stands under the first,
126 um in all. A north strip about 80 um tall
holds the bin SRAMs and the reorder logic at its middle under the bins-in
pins, the sample registers above each lane, and the top's divider and start
logic. The die is then about 690 x 195 um (3.5:1).

North pins follow the lane word layout, lane-major from west to east, with
each lane's input and output words directly above it and the bins in the
middle. The buses cross the strip on M5 and M7 over the SRAMs, which block
only M1 to M4. The top routes to M7.

Power grid
----------

The lane has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6.
The top adds an M7 to M9 mesh over the whole die, joins the lanes' M6 and
the SRAMs' M4, and is fed at bump points on M9, which sign-off takes as
sources. The bumps are 16 um wide, each rail's columns 50 um apart, VDD and
VSS alternating, with a VDD column over the middle of the bin SRAMs. Every
SRAM has M5 straps of its own over its M4 rails; the bin SRAMs, which draw
the densest current, also have M6 and M7 straps of their own, so that their
current rises straight to the M8 straps (run r11: 1.27% on VDD, 1.59% on
VSS). The static IR-drop limit of 3% is shared out as 2.0% for the top
and 1.0% for a lane, because their drops add. SRAM power for the drop is
1.5 mW (32x46), 3 mW (256x128) and 2 mW (256x64). At the top, each lane
draws the power measured in its own sign-off run. The lane's M5 and M6
straps stand 5.4 um apart, 14 pairs across the 76.41 um lane of release
1.2. At its 15.3 mW they leave 0.34% of drop (run r26) against the lane's
1.0%, so the narrower lane keeps the pitch.

Scan
----

Each level has 8 chains, stitched by location after the first global
placement. Flops are swapped for scan flops after the floorplan.
``scan_en`` reaches the top's scan flops through the repair's buffer tree,
and the eight lanes' pins through a net of its own, driven by a buffer at
its pin and buffered along the row. It is static: the chip's test
controller holds it low in functional mode and high through shift, and the
constraints of both modes hold it so by case analysis, so it has no timing
budget. The scan paths get their hold repair in ``shift``, on scan_clk.
Every SRAM wrapper gates its select and write enable with ``scan_mode``, so
all SRAMs are deselected in ``shift`` and the case analysis holds their
``ce_in`` and ``we_in`` at 0. A deselected SRAM ignores its address and
data, so hold at those pins is not checked in ``shift``. Otherwise the
hclk bus registers and the SRAMs, whose clocks are set for their functional
hold, would need hold buffers that serve no test. The scan shift
simulation of the top asserts in every shift cycle that no SRAM is
selected. At the top,
chain c runs through the top's own segment and then through chain c of
``u_lane0`` to ``u_lane7``. No chain ends on a synchronizer's first stage.
Since release 1.2 each chain of the top starts on the main tree's clk_smp
register furthest west, takes its hclk registers next and a lockup latch
after them, and ends on a main clk_smp register, so that neither a scan
input nor ``u_lane0`` meets the hclk tree or a port stage's tree.

Spare cells and revision
------------------------

Both levels carry spare cells in their base layers, so that a fault found
after the masks are made can be mended by the metal masks alone. The fix
that they are sized for is a register field of up to 8 flops with its
decode and read-back in the top's register slave, or a few gates in a
lane's status or control logic.

The kinds follow the functions that the routed netlists of release 1.2 use
most (run r26): scan flops (5,725 in the lane, 6,298 in the top),
inverters and buffers, AND-OR and OR-AND gates, XOR and XNOR (1,064 in the
lane), NAND and NOR. The kit has no 2:1 mux, so an AO22 with a spare
inverter on its select serves as one. Every spare cell has a drive of x1
at the least and x2 to x4 where the kit offers it, which carries a few
hundred um of M2 to M4 wire at SS:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area um2
     - In a logic group
     - In a flop group
   * - DFF
     - SDFHx2
     - 0.379
     - 0
     - 4
   * - NAND2
     - NAND2x2
     - 0.146
     - 2
     - 2
   * - NOR2
     - NOR2x2
     - 0.146
     - 2
     - 2
   * - INV
     - INVx4
     - 0.087
     - 2
     - 2
   * - BUF
     - BUFx4f
     - 0.117
     - 1
     - 1
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - 0.117 each
     - 1 each
     - 1 each
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 0.146 each
     - 1 each
     - 1 each
   * - MUX2
     - AO22x2
     - 0.146
     - 1
     - 1
   * - XOR2, XNOR2
     - XOR2x2, XNOR2x2
     - 0.160 each
     - 1 each
     - 1 each
   * - TIELO, TIEHI
     - TIELOx1, TIEHIx1
     - 0.044 each
     - 1 each
     - 1 each

A logic group is 16 cells in 1.953 um2 and a flop group 20 cells in
3.470 um2, each in two abutted rows 3.7 or 6.5 um wide. All spare cells
are LVT, the levels' first threshold, so that a spare cell times like the
cell that it stands in for. The spare flops are the scan flop that the
netlists use, so that a later fix can also take one into a chain by metal.

Every input of a group, scan data and scan enable included, is tied to the
group's TIELO, and every output is left open; the group's TIEHI is open too,
for a fix that needs a constant 1. The spare flops have no reset pin, as no
scan flop of the kit has one, so a fix gives a register its synchronous
reset through a spare gate. Their clock pins sit on a functional clock
(clk_smp in the lane; hclk beside the register slave and clk_smp elsewhere
in the top), so that they are clocked, timed and balanced like every other
register, and a fix needs no clock wire of its own. They stay out of the
scan chains.

The groups stand on a regular grid. In the lane a 4 by 6 grid of logic
groups covers the core (grid cells of 18.8 x 20.1 um), and two flop groups
stand 10 um south of the context and loop control, which the release 1.2
layout has at 32.5, 109.7 and 51.9, 112.2 um. Fixed on those units' centres,
the groups pushed the units away in global placement and took the lane's
output registers far from their pins (run r30): 26 groups, 424 cells, 53.8 um2,
1.1% of the lane's 4,868 um2. Every point of the lane's core lies within
20 um (Manhattan) of a group. At the top a 20 by 2 grid covers the strip
north of the lanes and a 2 by 3 grid the column west of ``u_lane0``. Four
flop groups stand beside the register slave (two, on hclk), the core
registers and the burst scheduler (one each, on clk_smp), where release 1.2
places those units: 50 groups, 816 cells, 103.8 um2, 1.8% of the top's
5,867 um2. Every point of the strip lies within 40 um of a group, and at
least 8 spare flops lie within 40 um of the register slave's centre. The
channels between lanes hold only tap and fill cells, so they get no group.

A flow step places the groups before the first global placement and fixes
them, so that every other cell is legalized around them. The flow finds
them by their name prefix ``SPARE_``, never by their cell. Every spare
logic and tie cell and every tie net is dont_touch, so that no repair,
resizing or buffering touches them. The flops carry no dont_touch, because
the tree builder must reconnect their clock pins, but with their data tied
and their outputs open no repair has a path through them. The scan
stitching, the hold census and the clock reports leave them out by the same
prefix. The floorplan check counts them by kind, holds each to its fixed
place and its ties, and holds the reach above on the placed and routed
layouts.

The low byte of the ID register is the revision (0x01, so ID reads
0x44545201). Each of its 8 bits comes from a pair of tie cells, a TIEHIx1
and a TIELOx1 in RVT, kept through synthesis and layout as instances of
``revision_ties`` and abutted side by side, with the bit's net on one of
them and the other's output open. Moving a bit's net from one cell of its
pair to the other changes M1 and the vias above it only. The eight pairs
stand in two rows of four beside the register slave.
