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
when ``burst_end`` is high in the same cycle at the port.

The read side gives the window one word per cycle. It starts when the first
word has been written, so in steady state the level (words written and not
yet read, counted at the start of a cycle) is one. A repeat that wraps the
window offset takes no word in that cycle, so the level rises by one every
four repeats. At -50 ppm over 125 us it reaches 7 of 8 entries. A drop never
changes the level. When no word is available the window holds and the
output is not valid in that cycle.

When the window has taken the tagged word, the read side drains: in each
following cycle in which the level is two or more it advances by two words
and gives the window the second. Draining stops when the level is back at
one. The output stays valid while draining, so guard time does not cost
throughput. An overflow (a write into a full buffer) sets a sticky status
bit and drops the word.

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
   * - drop, o = 3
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

A drop consumes five samples and a repeat three. Four drops cost one output
word, and four repeats add one word to the buffer.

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
``state_data`` with a one-cycle ``state_valid`` within four cycles, and lets
the window run on until the tagged word has been read. The lane then drains.

Loop latency
------------

The requirement bounds the time from the last bin of a block at the lane
port to the first output at the new phase at 52 ns. The plan budget is:

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - ns
   * - bin port register
     - clk_det
     - 2
   * - rotation, two stages
     - clk_det
     - 4
   * - correlation product and final sum
     - clk_det
     - 4
   * - CORDIC, 12 iterations in four stages
     - clk_det
     - 8
   * - wait for the next clk_loop edge
     -
     - 2
   * - phase error and filter, then NCO
     - clk_loop
     - 8
   * - mu and slip into clk_smp, window select
     - clk_smp
     - 3
   * - Farrow pipeline and output register
     - clk_smp
     - 5
   * - total
     -
     - 36

The new mu takes effect in the first clk_smp cycle after it leaves the NCO.
The cycle-exact schedule is in the lane's reference model.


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
gets one bin every other cycle. Reading starts in the clk_det cycle after
the last write of the block and takes 30 cycles, so a bank is never read and
written in one cycle. The per-lane bin registers load only on read cycles,
because a fakeram gives X when it is not enabled.

A lane is sent the bins of block n only while it has an active burst whose
start block is at or before n.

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

Reading no earlier than block B - 1 keeps a context from going stale while
the ONU bursts elsewhere. An entry must be sent at least two blocks ahead of
its block, or it waits for the counter to wrap. Between an end and the next
start on one lane at least one whole block must pass (``B >= E + 1``), which
gives the drain its time. The same applies to one ONU moving between
lanes.

The context SRAMs are single-port on clk_smp. Context reads have priority,
then write-backs, then AHB commits. A context read takes a write-back still
pending for the same ONU in its place. An AHB coefficient commit writes all
240 coefficient bits to both 256x128 SRAMs in one cycle, so a burst never
sees half an update. A state commit to an ONU cancels any pending write-back
for it and the write-back of its active burst. A context read sees every
commit and write-back completed before it, and none after it.

``bmap_ready`` is a register. It is high when no lane queue is full and the
core is out of reset. The ready is therefore not decoded from the entry's
lane field, which keeps the burst-map ports free of a combinational path.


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
       ends

Reset synchronizers are the only flops with an asynchronous reset.

In ``shift``, ``scan_mode`` selects ``scan_clk`` at the top's clk_smp and
hclk roots, the lane muxes pass the lane's clock port, and the dividers
hold. Each level has 8 chains. At the top, chain c runs through the top's
own segment and then chain c of u_lane0 to u_lane7.
