=====================================
Temagami-BTR specification and plan
=====================================

Temagami-BTR recovers symbol timing for the four upstream ports of a
50G-PON OLT receiver. Each port receives 24 seven-bit ADC samples per core
cycle, finds the symbol phase of every burst from its preamble, resamples
the burst to one soft symbol per symbol and tracks drift until the burst
ends. The soft symbols are packed into 64-bit words for the FEC decoder.

The block is built in ASAP7 as a two-level hierarchy. The partition
``btr_port`` is hardened once and placed four times (``u_port0`` to
``u_port3``). The top ``btr_top`` holds the allocation lists, the
dispatcher, the gearboxes, the report buffer and the head of the register
ring.

We take the upstream line rate as 12.4416 GBd and the ADC rate as
25.5 GS/s, so a port carries 11.7097 symbols per core cycle on average and
never more than 12. One symbol lasts 2.04958 samples.

This text describes release 1.2. Release 1.1 changed the frame reference
(see `Frame reference`_). Release 1.2 releases the ring domain's reset on
a falling edge, so that the first ring frame after ``rst_ring_n`` rises is
taken (see `Ring reset release`_), and adds spare cells at both levels.
Each section that a release touches says what the earlier releases did.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Logic cells
     - SRAMs
   * - ``btr_port``
     - ``u_port0`` to ``u_port3``
     - about 36,400
     - 4 x ``fakeregfile_32x46``, 1 x ``fakeram7_256x32``
   * - ``btr_top`` (own logic)
     - 1
     - about 10,850
     - 2 x ``fakeregfile_128x64``, 1 x ``fakeram7_256x32``

The cell counts are those of the first synthesis at ``SAMPLE_BITS`` 7,
without buffers and before scan (run R3). The partition is larger than
first estimated because the flow maps its adders for speed, which the
interpolator and the estimator need to close at 941 ps. The top is smaller
because each gearbox needs only a 124-bit queue and the per-port sub-lists
reduce the dispatcher to one pointer a port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup / hold uncertainty
     - Level
   * - ``clk_core``
     - 1.0625 GHz
     - 941 ps
     - 28.2 ps / 8 ps
     - both
   * - ``clk_mac``
     - 518.4 MHz
     - 1929 ps
     - 57.9 ps / 8 ps
     - top
   * - ``clk_ring``
     - 100 MHz
     - 10 ns
     - 300 ps / 8 ps
     - both

The three clocks are asynchronous to each other. Setup uncertainty is 3%
of each period. Core timing is closed at the slow corner (SS, 0.63 V,
100 C) with 5% on-chip variation, and hold also at the fast corner.

There are two modes. In ``func`` the clocks run at the rates above and
``scan_en`` is 0. In ``shift`` every clock runs at 10 ns, and ``scan_en``
is 1 while the chains shift and 0 in each capture cycle, so it is timed
as an input on the clock of every chain that it enables. Each scan chain
stays inside one clock domain, so no lockup latch is needed. There are no
generated or divided clocks.

Resets
------

The resets ``rst_core_n``, ``rst_mac_n`` and ``rst_ring_n`` are active low
and asynchronous at the pins. Each level synchronizes its own copy in a
``reset_sync`` of two plain flops (``reset_sync_falling`` for the ring
domain's own reset from release 1.2, see `Ring reset release`_), and every
other register has a
synchronous reset or none. No ASAP7 scan flop has an asynchronous reset, so
this keeps every register scannable. The ``clock_gate`` wrapper opens its
gate while its domain is in reset, so a gated bank always sees its reset.
The two answer registers of the handshakes (the ring node's read value and
the report buffer's answer) have no reset and a gate that stays shut in
reset, because the other side may sample them as a core reset begins.

Each reset must be held low for at least 40 ns with all clocks running.
That is four periods of ``clk_ring``, the slowest clock that samples any of
the resets. A 40 ns pulse holds at least three ``clk_ring`` edges, so the
ring side of every node sees a core reset for at least one cycle after its
two synchronizer stages, and drops its open request before the core side
leaves reset. Every register that a reset clears is cleared by the third
edge of its own clock that meets the first stage's setup time after the pin
falls.

Each crossing is reset from both sides. A domain synchronizes the reset of
every domain it talks to, and holds its own end of each shared handshake
in reset until both domains are out of reset. While held, a receiver copies
the synchronized level of each toggle as its reference, so a reset never
makes a crossing event. Senders keep their toggles while only the other
side is in reset. Every other handshake is four-phase on levels, which a
held side forces low.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - Dispatcher and its credits, list select (bank 0), ports' burst
       control, data path, gearboxes, report buffer with its pointers and
       drop count, the registers of every node (``LOOP_GAIN``,
       ``LOCK_LINE`` and ``LOCK_ERR`` return to their reset values) and the
       core side of every handshake are cleared. Bursts in flight are
       dropped without report. Every ONU table is swept to zero (256
       cycles) after the reset ends.
     - The MAC side holds ``mac_alloc_ready`` low, ignores frame starts and
       forgets that entry 0 of the next list was written.
       ``mac_alloc_bank`` follows the list select to 0 before the reset
       ends, even at 40 ns, and ``mac_alloc_ready`` rises three MAC edges
       after the later of ``rst_core_n`` and ``rst_mac_n`` rises. A report
       request during the reset is answered by the MAC side alone, with
       ``mac_rpt_empty`` set.
       Ring frames addressed to a node whose core side is in reset return
       with the error bit.
   * - ``rst_mac_n``
     - The MAC side of the allocation lists and report handshake is
       cleared. ``mac_alloc_bank`` is reloaded from the core's list
       select.
     - The core stops dispatching from the fourth core edge after the pin
       falls and treats the current list as empty. Bursts already
       dispatched to the ports still run. A report word already taken for
       a read in flight is lost, and the report buffer keeps every other
       word.
   * - ``rst_ring_n``
     - Every ring node and the top's ``ring_out`` register are cleared, so
       ``ring_out_valid`` is 0 while the ring domain is in reset. Frames on
       the ring are lost.
     - The core keeps running. A register access in flight completes on
       the core side or not at all, and its response is lost.

After a core or MAC reset no burst is dispatched until a list swap is
accepted at a real frame start (see `Allocation lists`_). The other inputs
wait for their domain, and what is seen in the first cycles after each
reset is listed under requests that meet in Temagami-BTR interface.

Ring reset release
~~~~~~~~~~~~~~~~~~

The ring master drives ``ring_in_*`` at falling edges of ``clk_ring`` (the
ports are budgeted at half the period), and the input register at the
top's pins samples them at rising edges. Neither that register nor the one
at each partition's boundary has a reset. From release 1.2 the ring
domain's synchronizer at each level (``reset_sync_falling``) takes its
first stage at a rising edge and its second stage at the next falling
edge, so every ring node leaves reset half a cycle earlier than a node
whose second stage takes the rising edge. The first stage has half a
period (5 ns) to settle, which is still far more than an ASAP7 flop needs.
The other synchronizers keep both stages on the rising edge.

We name R1 the rising edge of ``clk_ring`` at which the first stage takes
the released pin, and the later rising edges R2, R3 and so on. R1 is the
first rising edge after the pin rises, or the second when the pin rises
within the flop's setup time of the first. The second stage takes the
release at the falling edge after R1, and the node works normally from R2
on. A frame is taken when the input register samples its command word at
R1 or later, that is, when the master sends it at the last falling edge
before R1 or later. A frame whose command word is sampled before R1 reaches
the node in reset and is lost whole, because its data word follows a valid
word and is never taken as a command. The table gives the edges for a frame
that the master sends at the first falling edge after the pin rises.

.. list-table:: First ring frame after ``rst_ring_n`` rises
   :header-rows: 1

   * - Pin rises in
     - Command sampled at the input
     - Top node reads it at
     - Release 1.2
     - Releases 1.0 and 1.1
   * - first half of a cycle (after a rising edge, before the falling
       edge)
     - R1
     - R2
     - taken, node out of reset from R2
     - lost, node out of reset only from R3
   * - second half of a cycle (after a falling edge, before R1)
     - R2
     - R3
     - taken
     - taken, unless the first stage missed R1, when it was lost

When the pin rises in the second half of a cycle, a frame sent at the
falling edge just before the pin rose is also taken, since its command word
is sampled at R1. Near the setup time of the first rising edge that frame
is taken or lost whole, as R1 falls. The master should therefore send
nothing while the pin is low. When ``rst_core_n`` rises with
``rst_ring_n``, the node may answer the first frame with the error bit, as
after a core reset alone, because it sees its core side leave reset through
a rising-edge synchronizer of its own.

A partition's node reads the frame two edges after the top's node (the
top's output register and the partition's input register), at R4 or
later, and its own synchronizer releases it at R2 or R3 because the pin
reaches every partition unsynchronized. A frame for any node that the
master sends at the first falling edge after the pin rises is therefore
taken, from either half of a cycle. Forwarded frames keep their 11 ring
cycles, and no crossing changes scheme: the reset still enters each
domain through a first stage on the rising edge.

Partition btr_port
==================

The data flow runs south to north.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input stage
     - ``sample_input``
     - registers ``adc_sample`` at the south edge and tags each word with
       its burst flags
   * - Timing estimator
     - ``phase_estimator``
     - square-law spectral-line estimate of the symbol phase over the
       first 24 words of each burst
   * - Delay line
     - ``sample_delay``
     - delays the 168-bit word and its flags by 32 cycles in four
       ``fakeregfile_32x46``
   * - Interpolator
     - ``farrow_interp``
     - 12 lanes of cubic Farrow interpolation to five-bit soft symbols
   * - Timing loop
     - ``timing_loop``
     - Mueller-Muller error, proportional-integral filter, phase
       accumulator, lane positions and lane count
   * - ONU table
     - ``onu_table``
     - 256 x 32 start values in ``fakeram7_256x32``
   * - Burst control
     - ``burst_ctrl``
     - frame-cycle counter, pending burst, burst windows, start values,
       report word and dispatch credit
   * - Ring node
     - ``ring_node``
     - configuration and status registers on ``clk_ring``

Samples and symbols
-------------------

``adc_sample[167:0]`` holds 24 samples per cycle, sample ``j`` in bits
``7j+6:7j``. Sample 0 is the oldest. Each sample is a seven-bit two's
complement number (-64 to 63). The samples of consecutive words form one
stream ``x[m]``, where ``m = 24n + j`` for word ``n``.

A soft symbol is a five-bit two's complement number (-16 to 15). The hard
decision of a soft symbol ``s`` is +1 for ``s >= 0`` and -1 otherwise.

Fixed-point rules used below: ``round(v, k)`` is ``(v + 2^(k-1)) >> k``
with an arithmetic shift (round half up), and ``sat(v, b)`` clamps ``v`` to
the range of a ``b``-bit two's complement number. Phase values are
unsigned fractions of a symbol with 16 bits (U0.16) and wrap modulo 1.

Symbol phase and lane positions
-------------------------------

The timing loop keeps the symbol phase ``theta[n]``, the fraction of a
symbol that has elapsed at the start of word ``n`` since the last symbol
instant. Each word spans ``F`` symbols, where ``F = 24 / T`` and ``T`` is
the symbol period in samples. We write ``F = 11 + f``.

The phase accumulator is a 16-bit add with wrap that closes in one cycle::

    {carry, theta[n+1]} = theta[n] + inc[n]
    inc[n]              = F_FRAC + freq[n] + corr[n]       (16 bits)
    count[n]            = 11 + carry

``F_FRAC`` is 46514 (0.70974 of a symbol), ``freq`` is the integral path of
the loop filter and ``corr`` its proportional path. Both are clamped (see
`Loop filter`_), so ``inc`` stays between 0.5 and 0.9 of a symbol and the
carry is 0 or 1.

The first symbol of word ``n`` lies ``delta = 1 - theta[n]`` symbols after
the start of the word, and lane ``k`` (0 to 11) takes the symbol ``k``
periods later. Only lanes ``k < count[n]`` are valid. The positions are
formed with the nominal period ``T_NOM`` (see `Interpolator`_). Using the
nominal period inside one word costs at most 0.003 samples at 100 ppm,
because the phase itself is tracked exactly.

Interpolator
------------

The interpolator has 12 lanes. Lane ``k`` takes the symbol at ``q[k]`` with
a cubic (Catmull-Rom) Farrow filter over the four samples ``x[24n + i - 1]``
to ``x[24n + i + 2]``, where ``i`` is the integer part of ``q[k]``.

Lane positions are formed from the word's phase as::

    delta  = 2^16 - theta[n]                        (1 to 2^16)
    q[0]   = (delta * T_NOM) >> 16                  (U2.16)
    q[k]   = q[0] + k * T_NOM

so ``delta`` lies in (0, 1] of a symbol and never in [0, 1). A symbol that
falls exactly on a word boundary then belongs to the earlier word, which is
the one that the accumulator carry counts. With ``delta = 0`` allowed, a
phase of exactly 0 would give 12 symbols in a word that is counted as 11
and drop one.

Because ``q[k]`` lies in (``k T_NOM``, ``(k + 1) T_NOM``], its integer part
is ``2k``, ``2k + 1`` or ``2k + 2``. The loop therefore sends each lane a
two-bit offset ``i[k] - 2k`` and the fraction ``mu[k]``, the top
``SAMPLE_BITS`` bits of the fraction of ``q[k]``. A lane's window comes from
the six samples ``2k - 1`` to ``2k + 4`` through a 3:1 multiplexer. The
window reaches one sample into the previous word and up to three into the
next (lane 11 at most to ``x[24n + 26]``), so word ``n`` is interpolated in
the cycle in which word ``n + 1`` is at the interpolator input. The words
on either side of a burst are used as they come, so the first word sees
the last sample before the burst and the last word sees the first three
after it.

All internal values use ``SAMPLE_BITS`` bits (``S``) with the scale
``2^(S-8)`` per input LSB, so at ``S = 8`` they are whole input LSBs with a
range of twice the ADC full scale. With ``a, b, c, d`` for ``x[i-1] ..
x[i+2]`` the branch sums are formed in half LSBs::

    2 c0 = 2b
    2 c1 = c - a
    2 c2 = 2a - 5b + 4c - d
    2 c3 = -a + 3b - 3c + d

Each is exact, then rounded to the internal scale (``round(2c, 9 - S)`` for
``S < 9``, ``2c << (S - 9)`` otherwise) and saturated to ``S`` bits. The
cubic is evaluated by three Horner multiply-adds, each rounded and
saturated to ``S`` bits::

    h2 = sat(round(c3 * mu, S) + c2, S)
    h1 = sat(round(h2 * mu, S) + c1, S)
    y  = sat(round(h1 * mu, S) + c0, S)

``mu`` is unsigned with ``S`` fraction bits. The soft symbol is
``sat(round(y, S - 6), 5)``, the interpolated value divided by 4 and
rounded. Lanes that are not valid output 0, and a ``sym_`` word outside a
burst has count 0 and data 0.

``SAMPLE_BITS`` may be set from 7 to 10. It sets the size of the 36 Horner
multipliers and so the partition's area, while throughput does not depend
on it. The reference model takes it as a parameter, and the model and the
RTL agree bit for bit at every value. Trial synthesis of the three units
alone (Yosys ``synth``, ABC mapped to the ASAP7 RVT libraries at SS with a
941 ps target) gave these counts.

.. list-table::
   :header-rows: 1

   * - ``SAMPLE_BITS``
     - ``farrow_interp``
     - ``timing_loop``
     - ``phase_estimator``
     - Sum
   * - 7
     - 16,039
     - 3,530
     - 5,863
     - 25,432
   * - 8
     - 18,888
     - 3,562
     - 5,863
     - 28,313
   * - 9
     - 21,785
     - 3,623
     - 5,863
     - 31,271
   * - 10
     - 25,596
     - 3,656
     - 5,863
     - 35,115

The whole ``btr_port``, synthesized the same way, has 28,594 cells at
``S = 7`` and 31,246 at ``S = 8``. ``S = 7`` comes nearest to the planned
26,000 cells, so ``SAMPLE_BITS`` is 7. The model's lock, tracking and
decision tests pass at every value from 7 to 10.

The counts depend on the mapping. With prefix adders, the flow's
speed-oriented ABC script and LVT cells, ``farrow_interp`` at ``S = 7`` has
20,571 cells and meets 941 ps at SS with 92 ps to spare after gate sizing
without wires. At ``S = 8`` it has 22,700 cells and no margin left. With
RVT cells alone it misses by 159 ps at ``S = 7``, so the array needs LVT.

Timing estimator
----------------

The estimator uses the square-law spectral line in its form for about two
samples per symbol. Over the window of the first 24 words of a burst (576
samples) the line is::

    L = sum over m of x[m]^2 * exp(-j * 2 * pi * m / T_NOM)

where ``m`` counts samples from the start of the window. Its angle gives the
symbol phase because the squared signal peaks at the symbol centres. The
alias of the line at the negative symbol rate lies 0.024 of the sample rate
away and is rejected by the window.

We do not multiply each sample by its own twiddle. Since
``exp(-j 2 pi m / T) = (-1)^m exp(j beta m)`` with ``beta = pi - 2 pi /
T_NOM`` (0.076 rad a sample), the twiddle turns by only 1.75 rad across a
word. Each word is therefore reduced to one real number, the alternating
sum of its squares, which is taken at the word centre (sample 11.5). The
even word length cancels the mean of the squares exactly, and the lost
gain is 13%. In the model the line is::

    p[m]  = (x[m] >> 1)^2                           (0 to 1024)
    Z[n]  = sum over j of (-1)^j p[24n + j]         (15 bits)
    A[0]  = Z[0]
    A[n]  = floor(A[n-1] * g) + Z[n]                (20 bits, each part)
    g     = (-256 - 991 j) / 1024

``g`` is ``exp(j 2 pi 24 / T_NOM)`` to 0.0093 degrees, so ``A[23]`` is the line
turned by a fixed angle, and the angle is taken back in the CORDIC start
value. The real and the imaginary part of ``A[n-1] g`` are each formed
exactly and floored once. ``|A|`` stays below 295,000 for any input.

A vectoring CORDIC of 8 steps gives angle and magnitude. It starts from
``(A_re >> 3, A_im >> 3)`` and the angle 53377. When the real part is
negative, both parts are replaced by their ones' complement and 32768 is
added to the angle. Step ``i`` (0 to 7) then adds or subtracts ``y >> i``,
``x >> i`` and the angle ``round(atan(2^-i) * 2^16 / (2 pi))`` (8192, 4836,
2555, 1297, 651, 326, 163, 81) according to the sign of ``y`` (``y = 0``
steps as a positive ``y``). The result is:

- ``est_phase``, the final angle modulo 2^16, the symbol phase at the start
  of the burst's first word (U0.16)
- ``est_line``, the final ``x``, which is 1.6468 times ``|A| / 8`` and
  always below 61,000

In the model, at 2 LSB rms noise, the estimate is within 0.007 of a symbol
for a signal of 40 LSB amplitude and within 0.019 at 10 LSB. A frequency
offset of 100 ppm biases it by 0.014, because the window measures the phase
at its centre. The line is about 9,600 at 40 LSB, 600 at 10 LSB, and below
200 for noise alone at 6 LSB rms.

The estimator is pipelined so that ``est_valid`` comes exactly 30 cycles
after the cycle in which ``in_first`` is at its input. ``est_phase`` and
``est_line`` hold until the next ``est_valid``.

.. list-table::
   :header-rows: 1

   * - Cycle after the burst's last window word
     - Work
   * - 0
     - squares and four group sums of six
   * - 1
     - word sum
   * - 2
     - Horner step
   * - 3 to 6
     - fold and two CORDIC steps a cycle
   * - 7
     - ``est_valid``, 30 cycles after ``in_first``

Loop
----

Per lane, the Mueller-Muller term is::

    e[k] = d[k-1] * s[k] - d[k] * s[k-1]

where ``s`` are soft symbols and ``d`` their hard decisions. Lane 0 pairs
with the last valid lane of the previous word of the same burst, and the
first symbol of a burst has ``e = 0``. An invalid lane 11 gives no term.
``E[n]``, the sum of the terms of word ``n``, lies within +-384. Sampling
late makes ``E`` negative.

The 1010 preamble gives no error, because a timing offset only scales the
alternating symbols. The loop therefore holds the estimate through the
preamble and starts to track on the payload.

Loop filter
-----------

The filter is proportional-integral, with the gains ``KP`` and ``KI`` from
the ring register ``LOOP_GAIN``. The error of word ``n`` forms the
increment of word ``n + 10``::

    corr      = clamp(-(E[n] << KP), +-CORR_MAX)
    inc[n+10] = F_FRAC + (facc >> 8) + corr         (facc before the update)
    facc      = clamp(facc - (E[n] << KI), +-FACC_MAX)

``freq``, the integral path, is ``facc >> 8`` with an arithmetic shift.
The proportional path acts on the next increment and the integral path one
word later, which keeps the filter update to one cycle. For the first 10
words of a burst ``inc`` is ``F_FRAC`` plus the start frequency, and the
filter ignores errors that still come from the previous burst.

Loop latency
------------

From a word at the interpolator input to the lanes that its error changes
is 11 cycles, and extra stages cannot ease it. Word ``n`` is at the
interpolator input in cycle ``t`` and is selected in cycle ``t + 1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
     - Unit
   * - 1
     - t + 1
     - lane window select from the lane offsets
     - ``farrow_interp``
   * - 2
     - t + 2
     - branch sums
     - ``farrow_interp``
   * - 3, 4, 5
     - t + 3 to t + 5
     - one Horner multiply-add each
     - ``farrow_interp``
   * - 6
     - t + 6
     - round to soft symbol, lane mask, registered as the ``sym_`` word
     - ``farrow_interp``
   * - 7
     - t + 7
     - Mueller-Muller terms and their sum
     - ``timing_loop``
   * - 8
     - t + 8
     - proportional and integral update, increment
     - ``timing_loop``
   * - 9
     - t + 9
     - phase accumulator, a 16-bit add with wrap, or the burst start load
     - ``timing_loop``
   * - 10
     - t + 10
     - ``q[0]`` from ``delta``, accumulator carry for the lane count
     - ``timing_loop``
   * - 11
     - t + 11
     - lane positions, registered into the lane select
     - ``timing_loop``

The error of word ``n`` therefore changes ``theta`` and the lanes of word
``n + 11``. The ``sym_`` word of the word at the interpolator input in
cycle ``t`` leaves ``farrow_interp`` in cycle ``t + 7``.

Burst start and end
-------------------

The loop loads its start values when ``est_valid`` is 1, which is 30 cycles
after ``in_first`` at the estimator and 2 cycles before the burst's first
word reaches the interpolator input. ``start_taken`` is 1 in that cycle
and the start values are sampled then, so burst control may change them
until that cycle.

- ``theta`` is loaded with ``est_phase`` when ``est_line`` is at least
  ``LOCK_LINE``, and otherwise with ``start_ref + start_phase`` modulo 2^16.
- ``facc`` is loaded with ``start_freq << 8``, clamped to +-``FACC_MAX``.
- With ``start_live``, the loop's own live values stand in for
  ``start_phase`` and ``start_freq`` (see `ONU table`_).
- The Mueller-Muller history is cleared, and the filter holds its start
  values until the error of the burst's first word arrives.
- ``ref`` is loaded with the 24-bit ``start_ref`` and advances by ``F_REF``
  a word (see `Frame reference`_).

The end values are taken when the burst's last word is at the
interpolator input, because the next burst can load the loop before the
last error has left it.

- ``end_phase`` is ``theta - ref`` of the last word.
- ``end_freq`` is ``facc >> 8`` as used in the last word's increment.
- ``end_line`` is the burst's ``est_line``.
- ``end_err`` is the sum of ``|E|`` over the last 16 words, shifted right
  by 4 (at most 384).
- ``end_locked`` is 1 when ``end_line >= LOCK_LINE`` and
  ``end_err <= LOCK_ERR``.

``end_valid`` is 1 for one cycle, 10 cycles after the last word is at the
interpolator input (42 cycles after it is at the estimator input), and the
end values hold until the next ``end_valid``. A burst-end value can reach
the next burst's start only if that burst's ``start_taken`` comes later,
which needs a gap of at least 12 cycles between the two bursts. A shorter
gap is bridged by the live values.

Fixed-point formats
-------------------

The widths and defaults that the reference model and the RTL share are
listed here once.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format or value
   * - ``theta``, ``inc``, table phase
     - U0.16 of a symbol
   * - ``ref``, ``start_ref``
     - U0.24 of a symbol, of which the upper 16 bits are used
   * - ``F_REF``
     - 11,907,481 (46513 and 153/256 of an LSB of U0.16)
   * - ``delta``
     - 17-bit unsigned, 1 to 65536
   * - ``F_FRAC``
     - 46514
   * - ``T_NOM``
     - 134321 (U2.16 samples)
   * - ``q[k]``
     - U5.16 samples, sent as a two-bit offset and ``SAMPLE_BITS`` of fraction
   * - ``E[n]``
     - 10-bit two's complement, within +-384
   * - ``corr``
     - within +-``CORR_MAX``
   * - ``facc``
     - 19-bit two's complement, within +-``FACC_MAX``
   * - ``freq``, table frequency
     - 16-bit two's complement, within +-512, U0.16 symbol per word
   * - ``KP``, ``KI`` defaults
     - 5, 4 (``LOOP_GAIN`` 0x0054)
   * - ``CORR_MAX``
     - 8192 (1/8 symbol)
   * - ``FACC_MAX``
     - 131072 (``freq`` within +-512, about +-670 ppm)
   * - ``line``
     - 16-bit unsigned, below 61,000
   * - ``LOCK_LINE`` default
     - 512
   * - ``LOCK_ERR`` default
     - 12
   * - error mean
     - 10-bit unsigned, at most 384
   * - estimator ``p``, ``Z``, ``A``
     - 11-bit unsigned, 15-bit and 20-bit two's complement
   * - CORDIC
     - 17-bit two's complement ``x`` and ``y``, 8 steps

The gains were chosen with the model. ``KP`` of 7 is already close to the
stability limit at full-scale signals and 8 is unstable, so 5 leaves a
factor of 4. ``KI`` of 4 pulls the integrator to within one LSB of a
100 ppm offset in about 2,000 words. ``LOCK_LINE`` lies above the line of
noise alone up to about 12 LSB rms and below that of a 10 LSB signal.
``LOCK_ERR`` lies above the error mean of every locked burst in the model
(at most 7 at 6 LSB rms noise) and below that of a loop that slips cycles
(17 and more).

Frequency offset and drift
--------------------------

The loop must hold lock for a symbol clock within +-100 ppm of nominal
relative to the ADC clock, drifting by up to 1 ppm per 1,000 cycles within
a burst.

We checked it with the model on 3,000-word bursts at 40 LSB amplitude and
2 LSB rms noise, starting from a zero table frequency.

.. list-table::
   :header-rows: 1

   * - Offset, drift
     - Largest phase error after word 40
     - rms phase error, last 1,000 words
     - ``freq`` at the end (ideal)
     - Decision errors
   * - 0, 0
     - 0.025
     - 0.008
     - -1 (0)
     - 0
   * - +100 ppm, +1 ppm per 1,000 cycles
     - 0.045
     - 0.009
     - 78 (79)
     - 0
   * - -100 ppm, -1 ppm per 1,000 cycles
     - 0.042
     - 0.009
     - -79 (-79)
     - 0

Phase errors are in symbols. The integrator covers about +-670 ppm, and
beyond that the proportional path holds the phase with a growing static
error. The model still holds lock at 1,000 ppm and slips at 3,000 ppm,
where the error mean marks the burst as unlocked.

Frame timing and bursts
-----------------------

A 125 us frame is 132,812.5 core cycles on average, so frames are 132,812
or 132,813 cycles long (64,800 MAC cycles). Start, length and the
frame-cycle counter have 18 bits. Frame starts must come at least 64 MAC
cycles apart, which leaves room for the lead below and for the list select
to return to the MAC.

The port counts frame cycles. Its counter restarts at 0 exactly 16 core
cycles after ``disp_frame`` is sampled high at the port's boundary
register, which covers the list read, the dispatcher and the boundary
registers, so that a burst at cycle 0 is armed in time. The counter then
counts up and holds at its maximum value until the next restart. From
``mac_frame_start`` to frame cycle 0 the path is fixed at 20 core edges
after ``C1`` (Temagami-BTR interface, section Frame timing).

A burst is given by its ONU-ID, its start cycle ``s`` and its length ``L``
in core cycles. Its words are the ADC words of frame cycles ``s`` to
``s + L - 1``, where the word of frame cycle ``c`` is the word on the
port's ``adc_sample`` pins when the counter reads ``c``. ``L`` is at least
32. The next burst of the same port starts at least 4 cycles after the end
of the previous one (the minimum guard time), so starts are at least 36
cycles apart. A burst whose words run past a frame start runs on to its
last word, and the guard before the port's next burst is counted in core
cycles across the frame start. The first 24 words of a burst are its
estimator window, so the preamble must cover them.

Burst control computes the counter's next value and compares it with
``s``, so the input stage registers the first word together with its
flags. The port outputs one ``sym_`` word for each word of the burst, with
``sym_first`` on the first and ``sym_last`` on the last. Up to three bursts
lie between the input stage and their end values (32-word bursts at the
minimum guard), so burst control keeps the ONU-IDs of four in order.

Pending burst and dispatch credit
---------------------------------

Each port holds one pending burst. ``disp_credit`` is a one-cycle pulse
when the slot empties, either because the burst starts or because it is
discarded. The first credit after a core reset comes only when the ONU
table sweep has ended and the first ``disp_frame`` has been seen, so no
dispatch meets the sweep.

Each pending burst is tagged with the frame in which it was dispatched. A
dispatch that arrives after ``disp_frame`` belongs to the new frame even
while the counter still runs in the old one, and a dispatch in the same
cycle as ``disp_frame`` belongs to the old frame. Two bits of frame number
are enough to tell the counter's frame, the next one and an ended one
apart. The burst starts when the counter's frame is the tagged frame, the
counter equals ``s`` and the port has been idle for the guard time. A
greater-or-equal compare is never used, because it would start a
next-frame burst during the 16-cycle lead.

A pending burst is discarded in any of these cases:

- the counter's frame is the tagged frame and the counter is already past
  ``s``, which also covers a start inside the guard time,
- the tagged frame has ended,
- ``disp_frame`` has been seen and ``s`` lies past the last cycle that the
  ending frame still has (the counter value then plus 15).

The last case matters for a frame shorter than its list. Its unstarted
burst gives back the credit in the cycle after ``disp_frame``, so the
next frame's burst at cycle 0 still arrives during the lead. A discarded
burst sets the ``late`` bit in the port status, writes a report word with
the late flag and returns the credit.

ONU table
---------

The table holds one 32-bit word per ONU-ID, with the locked frequency in
bits 15:0 and the phase relative to the frame reference ``ref`` in bits
31:16 (see `Frame reference`_). The ``ref`` of a burst is its value at the
burst's first word. An ONU is loop-timed to the downstream, so it keeps its
phase against ``ref`` from one burst to the next, in the same frame or a
later one, and a burst whose preamble is too weak starts from the stored
phase.

The table is single-port. It is read when a burst is dispatched and
written when a locked burst ends, never in the same cycle. A dispatch that
meets a write waits one cycle and then reads the new word. After a core
reset a sweep writes zero to all 256 entries, one per cycle. An unlocked
burst does not write the table.

A locked burst's end values are also forwarded into every start value that
has been read but not yet taken by the loop and carries the same ONU-ID.
There are at most two such values, in the burst that has started but whose
first word has not yet reached the interpolator and in the pending burst.
A forward wins over a table read that returns in the same cycle, and a read
that returns later was made after the write. The start values move with
their burst from the pending slot to the started one, also while their
read is still out. So an ONU that returns after one other burst (A-B-A),
or in the next burst at a guard of 12 cycles or more, starts from its
newest locked values. The middle burst and its guards take at least 40
cycles, so A-B-A always has them in time.

A-A at a shorter guard cannot wait for the end values. They come 42
cycles after the running burst's last word enters the partition, and the
next burst's start values are taken 30 cycles after its first word. We
therefore take that burst's start values from the loop itself. Burst
control raises ``start_live`` with ``start_taken`` when the burst being
loaded has the ONU-ID of the burst before it and that burst's end values
have not come yet. The loop then uses:

- as phase, ``theta - ref`` of the word at the interpolator input in that
  cycle, two words before the new burst's first word
- as frequency, ``facc >> 8`` as used in that word's increment

These are formed exactly as the end values, 3 to 10 words after the
running burst's last word (guards of 4 to 11 cycles), while the loop still
runs on that burst's last errors. The phase is taken against the running
burst's ``ref`` and added to the new ``start_ref``, as a table phase
would be, also across a frame start. The ONU-IDs are compared when the new
burst starts, so the take needs only a registered flag.

The lock test is not complete at the take, because the error mean needs
the running burst's last errors. We apply the half that is known:

- A running burst whose ``est_line`` was below ``LOCK_LINE`` can never
  lock, so it hands nothing on. The new burst takes the table or forwarded
  value, as it would after a longer guard.
- A running burst that passed ``LOCK_LINE`` hands on its live values even
  if it then ends with an error mean above ``LOCK_ERR``. Being unlocked, it
  still writes nothing to the table.

Frame reference
---------------

The frame reference ``ref`` is the phase that a symbol clock at exactly
the nominal rate would have, so that the phase of a loop-timed ONU against
it holds across bursts and frames. It is a 24-bit accumulator (U0.24 of a
symbol) that adds ``F_REF`` every core cycle. ``F_REF`` is the part above
11 of 124416/10625 symbols per cycle, rounded to 2^-24 (11,907,481, held as
46513 above 8 bits of 153). In frame cycle ``c`` of the first frame after a
core reset ``ref`` is ``c * F_REF`` modulo 2^24: it is loaded with zero by
the edge that restarts the frame counter and then runs on, whatever the
later frames' lengths. A burst's ``start_ref`` is the full 24-bit value at
its first word, and the loop's own ``ref`` advances from it by ``F_REF`` a
word. The start phase, end phase and live phase use the upper 16 bits.

The table phase rests on loop timing. The core clock and the ADC clock
are taken from the OLT's reference, from which the downstream and so every
ONU's upstream symbol clock are derived, so over many frames an ONU runs
at exactly the nominal rate against ``ref``. The loop's range of +-100 ppm
(see `Frequency offset and drift`_) serves tracking within a burst. An ONU
that is off by 1e-9 or more over the time between two of its bursts moves
by 1.6e-3 symbol a frame or more against ``ref``, and a table phase does
not hold it for long: at 0.1 ppm it is 0.16 symbol off after one frame.

Release 1.0 restarted a 16-bit ``ref`` at 0 on every frame cycle 0 and
added ``F_FRAC`` (46514) a cycle. A frame is 132,812 or 132,813 cycles,
so a table phase taken in one frame was off in the next by the frame's
length times the true rate modulo one symbol (0.145 symbol), and the
rounding of ``F_FRAC`` (0.40 of an LSB a cycle) added up to 0.8 symbol
between two places in a frame. A live value handed on across a frame
start was off by the ending frame's length times ``F_FRAC`` modulo 2^16
(0.040 symbol after 132,812 cycles and 0.330 after 132,813).

Bound on the start phase
~~~~~~~~~~~~~~~~~~~~~~~~

A weak return cannot correct its start phase before its payload. The
Mueller-Muller detector gives no error on the alternating preamble, and at
the amplitude of a weak preamble (6 LSB) the payload's errors move
``theta`` by less than 0.001 symbol a word. The start phase error is
therefore the sampling error of the first payload bits. We allow the
model's channel (Gaussian low-pass at 0.65 baud) to lose at most 0.5 dB
of worst-case eye opening, which 1/8 symbol meets (0.36 dB) and 3/16 does
not (0.92 dB). The bound on the start phase error is therefore 1/8 symbol
(8192 LSB of U0.16). The table below is made by
``python3 start_phase.py --bound`` in ``model/``: the worst of eight weak returns
still carries its start error at the first payload word.

.. list-table::
   :header-rows: 1

   * - Start error (symbol)
     - Eye opening
     - Eye loss (dB)
     - Worst error at payload
   * - 0.0000
     - 0.972
     - 0.00
     - 0.005
   * - 0.0625
     - 0.962
     - 0.08
     - 0.063
   * - 0.1250
     - 0.932
     - 0.36
     - 0.126
   * - 0.1875
     - 0.874
     - 0.92
     - 0.191
   * - 0.2500
     - 0.780
     - 1.91
     - 0.250

The 1/8 symbol covers the ONU's wander, the end error of the locked burst
(within 0.008 symbol in the table below) and the reference's own error.
We keep the reference's own error below 1/64 symbol for a return up to 64
frames (8 ms) later, that is 1.2e-4 of an LSB of U0.16 a cycle. Rounding
the rate to 2^-24 leaves 8.5e-5 (0.011 symbol in 64 frames), while 2^-23
leaves 3.8e-3 and 2^-16 leaves 0.40, so 24 bits is the narrowest width that
meets it. The error keeps growing by 1.7e-4 symbol a frame, so a return
more than 680 frames (85 ms) after its table write is outside the 1/8
symbol bound even for a loop-timed ONU, and such an ONU needs a preamble
that passes ``LOCK_LINE``.

We compared these forms of the change by the cells that they give
``burst_ctrl``, counted by Yosys after a flat synthesis to two-input gates
and flip-flops (release 1.0: 370 flip-flops and 1,021 gates). The variant
sources were written for this count only and are not kept.

.. list-table::
   :header-rows: 1

   * - Form
     - Flip-flops
     - Gates
     - Error of the reference
   * - 16-bit ``ref`` running on across frame starts
     - 370
     - 987
     - 0.185 symbol in one frame, fails the bound
   * - 16-bit ``ref`` with an exact rate (a modulo-10625 remainder adds
       one to the step when it wraps)
     - 385
     - 1,059
     - none
   * - 24-bit ``ref`` running on (chosen)
     - 387
     - 1,031
     - 0.011 symbol in 64 frames

A correction at each frame start by the ending frame's length would need
that length and a multiplier by ``F_FRAC``, and it would keep the rounding
of ``F_FRAC``, so we did not count it. The chosen form has the fewest
cells of the forms that meet the bound. The loop's own ``ref`` in
``timing_loop`` gets the same 8 bits of fraction, and the loop latency
and the one-cycle add of ``theta`` are unchanged.

Start phase error of weak returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the start phase error against the true phase of a loop-timed
ONU (a symbol clock at exactly 12.4416 GBd, continuous across frames) with
the model and its channel. A locked burst of 200 words at frame cycle
1,000 is followed by a weak return of 80 words from the table, one to
three frames later at the same frame cycle and one frame later at frame
cycle 67,000. Two more rows repeat the one-frame return for an ONU that is
0.01 and 0.1 ppm fast. The A-A rows hand on across a frame start: the
locked burst ends 3 cycles before it, and the weak return follows at the
given guard, from the live values up to a guard of 11 and from the
forwarded end values at 12. Frames alternate in length. Errors are in
symbols, at the return's first word and at its first payload word. The
table is made by ``python3 start_phase.py`` in ``model/`` (seed 5).

.. list-table::
   :header-rows: 1

   * - Case
     - Frames crossed (cycles)
     - 1.0 at start
     - 1.0 at payload
     - 1.1 at start
     - 1.1 at payload
   * - table, 1 later
     - 132,812
     - -0.143
     - -0.149
     - +0.003
     - +0.005
   * - table, 2 later
     - 132,812 + 132,813
     - +0.002
     - +0.004
     - +0.003
     - +0.005
   * - table, 3 later
     - 132,812 + 132,813 + 132,812
     - -0.143
     - -0.144
     - +0.003
     - +0.003
   * - table, 1 later at cycle 67,000
     - 132,812
     - +0.262
     - +0.263
     - +0.003
     - +0.005
   * - table, 1 later
     - 132,813
     - +0.147
     - +0.143
     - +0.003
     - +0.002
   * - table, 2 later
     - 132,813 + 132,812
     - +0.002
     - +0.004
     - +0.003
     - +0.005
   * - table, 3 later
     - 132,813 + 132,812 + 132,813
     - +0.147
     - +0.144
     - +0.003
     - +0.003
   * - table, 1 later at cycle 67,000
     - 132,813
     - -0.448
     - -0.449
     - +0.003
     - +0.007
   * - table, 1 later, ONU 0.01 ppm fast
     - 132,812
     - -0.158
     - -0.160
     - -0.012
     - -0.014
   * - table, 1 later, ONU 0.1 ppm fast
     - 132,812
     - -0.299
     - -0.308
     - -0.153
     - -0.154
   * - A-A guard 4 (live)
     - 132,812
     - +0.036
     - +0.037
     - -0.004
     - -0.005
   * - A-A guard 8 (live)
     - 132,812
     - +0.034
     - +0.034
     - -0.006
     - -0.008
   * - A-A guard 11 (live)
     - 132,812
     - +0.034
     - +0.037
     - -0.006
     - -0.003
   * - A-A guard 12 (forward)
     - 132,812
     - +0.039
     - +0.032
     - -0.001
     - -0.004
   * - A-A guard 4 (live)
     - 132,813
     - +0.328
     - +0.327
     - -0.002
     - -0.005
   * - A-A guard 8 (live)
     - 132,813
     - +0.330
     - +0.328
     - +0.000
     - +0.001
   * - A-A guard 11 (live)
     - 132,813
     - +0.332
     - +0.326
     - +0.002
     - +0.001
   * - A-A guard 12 (forward)
     - 132,813
     - +0.327
     - +0.327
     - -0.003
     - +0.000

Release 1.1 keeps every row of a loop-timed ONU within 0.008 symbol, the
end error of the locked burst. Release 1.0 misses the 1/8 symbol bound in
the rows that cross an odd number of frames, in the rows at another frame
cycle and in every hand-on across a 132,813-cycle frame. The two rows of an
ONU that is not loop-timed show the limit stated above.

Report word
-----------

At the end of every burst, and for every discarded burst, the port pulses
``rpt_valid`` with ``rpt_data``. Burst control holds one word of each kind
and sends them at least 5 cycles apart, the late word first because its
burst has given back the credit. The next late word needs a new dispatch,
which takes at least 8 cycles, and burst ends are at least 36 cycles
apart, so neither holding register can overflow. The format is in
Temagami-BTR interface, section Report word.

Top btr_top
===========

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Allocation lists
     - ``alloc_lists``
     - current and next frame's lists in two ``fakeregfile_128x64``,
       written on ``clk_mac`` and read on ``clk_core``
   * - Dispatcher
     - ``dispatcher``
     - gives each port holding a credit its next burst, broadcasts
       ``disp_frame``
   * - Gearboxes
     - ``gearbox`` x 4
     - pack soft symbols into 64-bit words
   * - Report buffer
     - ``report_buffer``
     - 256 x 32 circular buffer of report words in ``fakeram7_256x32``
   * - Ring
     - ``ring_node``
     - the top's own node, first on the ring

Allocation lists
----------------

A list has 128 entries of 64 bits, in four sub-lists of 32, one per port.
Address bits 6:5 give the port and bits 4:0 the order within the port, so
each port's bursts are read in start-time order without searching. A
sub-list ends at its first entry with the valid bit clear, or after 32
entries.

The MAC writes only the next list, and must write each new list starting
with address 0. Writes are accepted only while ``mac_alloc_ready`` is high.
``mac_alloc_ready`` is low from an accepted swap until the new list select
has returned to the MAC domain, and while either the core or the MAC
domain is in reset. An accepted write is registered and reaches the SRAM
one MAC cycle later. A write while ready is low and both domains run is
dropped and sets a sticky status bit. The event crosses on a four-phase
handshake of its own, and further drops while it is busy merge into it.

The swap is decided in the MAC domain. ``mac_alloc_swap`` is sampled with
``mac_frame_start``, and the swap is accepted only if entry 0 of the next
list has been written since the later of the last swap and the last core
or MAC reset. A write of entry 0 in the swap's own cycle counts. The
decision is registered at the sampling edge and the frame toggle flips one
MAC cycle later, so the decision is steady before the core can see the
toggle and crosses as data qualified by it. One synchronizer thus decides
both. On a frame start with an accepted swap, the core flips the list
select and the dispatcher starts the new current list. On a frame start
without a swap, or with a rejected one, the current list is treated as
empty for that frame and a sticky status bit is set. The old list is never
replayed. The core alone owns the list select and returns it to the MAC as
``mac_alloc_bank``, which changes in the MAC edge at which
``mac_alloc_ready`` rises again, four to six MAC cycles after the swap.

Dispatcher
----------

At each frame start the dispatcher broadcasts ``disp_frame`` to all ports
and restarts its four sub-list pointers. In each cycle it reads the next
entry of one port that holds a credit, in round-robin order. The entry is
decoded straight from the SRAM output into the top's boundary registers,
one cycle after the read. A port with a read in flight waits for its
pointer, so it is read at most every other cycle.

A valid entry whose start is at most 132,811 is dispatched to its port,
with ``disp_valid`` for one cycle, and the port's credit is cleared. A
valid entry with a later start is skipped without dispatch and sets a
sticky status bit, and the port's next entry is read. The dispatcher never
dispatches to a port without a credit.

A read that completes in the frame-start cycle is still served, together
with ``disp_frame``, so the port counts it in the old frame. The first read
of the new list is made in that same cycle. A MAC reset clears the list and
drops a read in flight.

Gearbox
-------

The gearbox appends the valid soft symbols of each ``sym_`` word, lane 0
first and each soft symbol bit 0 first, to a bit queue and emits a 64-bit
word, oldest bit in bit 0, each time 64 bits are queued. At the burst's
last word the remaining bits are emitted in one more word padded with
zeros. ``first`` marks the first word of a burst and ``last`` the final
one. At most 60 bits enter per cycle, so one word per cycle is always
enough and the gearbox is never back-pressured.

The queue holds less than 64 bits after every cycle. When the last word of
a burst leaves more than 64 bits, one full word goes out in that cycle and
the padded rest in the next, which the guard time keeps free. Lanes at and
above ``sym_count`` arrive as 0, so the gearbox does not mask them. A first
word clears whatever an unfinished burst left in the queue.

Report buffer
-------------

The four ports' report words are written into a circular buffer of 256
words in a single-port SRAM. The top puts the port number into bits 31:30.
Each port has one holding register, and a round robin over the four
holding registers and the MAC read grants one SRAM access per cycle. A
word therefore waits at most four cycles, less than the 5 cycles between
two words of one port. When the buffer is full a new word is dropped and
counted.

The MAC reads the buffer over a four-phase request and acknowledge
handshake. The request crosses to the core as a level, the core fetches
the next word or notes that the buffer is empty, and raises its
acknowledge level once the answer is in a register that stays unchanged
until the next request. Every request is answered. When the buffer is
empty, or while the core is in reset, the acknowledge comes with
``mac_rpt_empty`` set and data 0.

Register ring
-------------

The ring carries 16-bit words on ``clk_ring``. It runs from
``ring_in_*`` through the top's node, then ``u_port0`` to ``u_port3``, and
out on ``ring_out_*``. Every node is the same ``ring_node``. It takes a
frame whose hop count is 0, so it needs no number of its own, and its
registers sit in a block of the node's level (``port_registers`` or
``top_registers``) on the core side. The node's input is the register of
the partition's boundary, or of the top's pins, and its output register is
the other side of the boundary. Neither input register has a reset.

A command is the first valid word after an idle cycle. A data word whose
command was lost to a reset is then never taken as a command. A valid word
that follows no command is dropped and not passed on. The register that
holds the previous word's valid bit has no reset, so it is right on the
first edge out of reset. The node
holds the frame's fields stable and raises a request level to the core
side, which makes the access once at the request's rising edge and raises
its acknowledge level with the read value held beside it. The node then
sends the frame on and waits for the acknowledge to fall. While the node
sees its core side in reset it answers at once with the error bit.

The frame format, the register map and the rules for accesses that meet
are in Temagami-BTR interface, section Register ring.

Floorplan
=========

The first outline is planned here and corrected from the first synthesis
and the first routed pass. The outline is fixed at RTL freeze.

Partition
---------

At 26,000 cells a partition has about 3,100 um2 of cells before scan. Scan
flops add about 10% (SDFHx1 is 0.365 um2 against 0.292 for DFFHQNx1), and
the clock tree, hold buffers at the SRAM pins and timing repair about 10 to
15% more, so we plan for 3,850 um2 of cells and 760 um2 of SRAM. At the
required 56% utilization this gives 8,230 um2, or about 72 x 115 um at
1.6:1. Utilization is measured on the final routed partition as cells,
taps and SRAMs over the core, without fill or decap.

The first synthesis came to 36,398 logic cells at ``SAMPLE_BITS`` 7 and
4,794 um2 before scan, about 1.5 times the plan. A first outline of
11,463 um2 already placed at 56.9%, leaving no room for the tree and
repair, so the outline was resized to a 91.0 x 145.5 um die (88.8 x
143.4 um core), which places at 47.8%. With the top's 9.8 um channels the
top core becomes 401.6 x 202.2 um. The routed pass decides the final
outline at RTL freeze.

The routed passes set the outline in two steps. From the first routed
partition's cell area at 56% the die became 86.40 x 137.97 um (runs R7 and
R11), and from R11's routed area, which came out 0.13 points under 56%,
86.40 x 136.89 um (core 84.24 x 134.73 um). Release 1.0 is built on it at
56.29% utilization (run R16). The top is then 385.344 x 195.75 um: the
8.64 um strip, the partition and the 50.22 um band, with four partitions,
9.792 um channels and 5.184 um at each end.

- ``adc_sample`` pins spread along the south edge, with the input
  registers behind them.
- Two delay-line SRAMs stand on the west edge (MY, pins facing east) and
  two on the east edge (R0, pins facing west), in the south third.
- The estimator sits between them and the interpolator fills the middle.
  The loop sits north of the array next to the lane select that it
  drives.
- The ONU table stands on the east edge in the north third, pins facing
  west.
- Burst control, the ring node and the output registers lie along the
  north edge, with every other pin.
- Signals route on M1 to M6.

Top
---

The die is about 328 x 177 um. The four partitions sit in a row along the
south edge, above an 8 um strip that holds the ADC port registers, with
10 um channels between them and about 5 um to the east and west edges. A
band of about 50 um along the north edge holds the top logic and SRAMs.
The band's height is set by the 42 um of ``fakeram7_256x32``.

- Each gearbox sits above its partition's ``sym_`` pins, with its ``fec``
  ports straight above it on the north edge.
- The allocation lists, the dispatcher and the report buffer sit at the
  centre below the ``mac_`` pins. The SRAMs stand with their pin edges
  facing the logic.
- Top signals route up to M7. M8 and M9 carry only power. Channels carry
  only power and the few nets between neighbours.

Power grid
==========

The package bumps lie on a 50 um grid over the whole die, alternating VDD
and VSS in a checkerboard. Each bump is modelled as source points on the
M9 straps under its pad.

- Top: M9 vertical and M8 horizontal meshes under the bumps, M7 vertical
  straps over the whole die that land on the partitions' M6 pins, and
  M5/M6 straps with M1/M2 rails in the band and the strip.
- Partition: M1/M2 rails, M5 vertical and M6 horizontal straps, pins on
  M6.

The limit is 21 mV (3% of 0.7 V) per rail at 1.25 times the
peak-workload power. Static drop scales with current, so at the
workload's own power the limit is 2.4%. The drops of the two levels add,
so we give 1.6% to the top (bumps to partition pins and top cells) and
0.8% to the partition (pins to cells).

The SRAMs are loaded with 1.5 mW (32x46), 1.2 mW (256x32) and 2.0 mW
(128x64) at full activity. The kit's views carry their own internal
power (1.345 pJ a clock edge, about 5.7 mW for a delay-line SRAM), so
power and IR analysis read a run-time copy of each SRAM view with its
internal power removed, and the stated figure is the whole load.

The peak workload is back-to-back bursts at minimum guard time on all four
ports with random payload. Power is taken over its steady part only, from
the first payload to the end of steady traffic, so reset, the table sweep
and the list load do not dilute it.

Timing budgets
==============

Port delays count from the mean clock arrival at each level's own
registers. Every ``-min`` is 0, so neither side of a boundary lends hold
margin to the other. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps, at both levels and in both modes. Every input is driven
by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``adcP_sample``
     - ``clk_core``
     - 380 ps
     -
   * - ``fecP_*``
     - ``clk_core``
     -
     - 470 ps
   * - ``mac_*``
     - ``clk_mac``
     - 45% of the period
     - 45% of the period
   * - ``ring_*``
     - ``clk_ring``
     - 50% of the period
     - 50% of the period
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock
     - 50% of the period
     - 50% of the period

In ``shift`` every clock runs at 10 ns, so the percentages give 4.5 ns
and 5 ns, while the ADC and FEC budgets stay as written.

Partition ports
---------------

Every partition port is registered on both sides of the boundary, so a
crossing path runs from one register to another and has
941 - 28.2 = 912.8 ps. We split it evenly. The partition sees half the
core period, 470.5 ps, as the delay of each ``clk_core`` port, and the top
keeps the other half for its side of the path.

- The top's half covers the launching register's clock-to-output (about
  60 ps at the slow corner), the buffered wire to the partition pin, and
  the difference between the two levels' mean clock arrivals, which
  sign-off holds to 30 ps at the port registers. The longest such wire
  runs from the dispatcher and report buffer at the centre of the band to
  ``u_port0`` or ``u_port3``, about 200 um, or about 100 ps buffered at
  the slow corner. That is about 190 ps in all.
- The partition's half covers the pin buffer, the short wire to the port
  register beside the pin and its setup time, or the clock-to-output and
  the output buffer, about 100 ps either way.

Each half therefore holds at least twice what it needs. The ``clk_ring``
ports are split the same way, with half of the 10 ns period on each side,
and the partition's scan ports get half of their chain's clock period.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Input delay
     - Output delay
   * - ``adc_sample``, ``disp_*`` inputs
     - ``clk_core``
     - 50% of the period
     -
   * - ``sym_*``, ``disp_credit``, ``rpt_*``
     - ``clk_core``
     -
     - 50% of the period
   * - ``ring_*``
     - ``clk_ring``
     - 50% of the period
     - 50% of the period
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock
     - 50% of the period
     - 50% of the period

The partition's views for the top are written from the functional
constraints without the driving cells, one corner a session, because
``write_timing_model`` would count the clock port's driver into every arc.

Resets and crossings
--------------------

The reset pins are asynchronous and reach only two-flop synchronizers.
Each path from a reset pin is bounded to one core period (one shift period
in ``shift``) with no hold check. Every path between two of the three
clocks passes a synchronized toggle or handshake, with its data held
stable behind it, so each direction between two clocks is bounded the
same way with no hold check. There are no clock groups, multicycle paths
or blanket false paths.

Scan chains
-----------

Chains are stitched per clock domain, so the SDC times each scan port on
its chain's clock. In the partition the ``clk_ring`` chain has the highest
index and every other chain is on ``clk_core``. At the top the top's own
chains come first, with the ``clk_mac`` and ``clk_ring`` chains on the two
highest of them, and each partition's chains follow in port order.

From release 1.2 the second stage of the ring domain's reset synchronizer
is a falling-edge scan flop (``SDFLx1``) at each level. On ``scan_en`` it
would take the enable half a period after the rising edge from which the
enable's budget counts, so its SE pin is tied high and its SI pin takes its
own D net, the first stage's output. It then takes the first stage's bit in
either mode, and ``scan_en`` does not reach it. In the ``clk_ring`` chain
the first stage comes just before it, and the chain goes on from the
synchronizer's output, the inverse of its QN. Both flops keep their places,
away from both scan ports, so the ports keep their budgets. In shift the
second stage takes the first stage's bit half a cycle after that flop, so
the chain shifts through one flop fewer than it holds, and after a shift
its bit equals its predecessor's. The chain tables give each chain's
falling-edge flops, and the scan flush expects one shift cycle less for
each.

Clock trees
-----------

Each clock gets its own tree of LVT BUFx12, BUFx8 and BUFx4, built on
the placed design with clock wires estimated on M5. The tree builder would
put every SRAM on a macro tree of its own, clocked well ahead of the
registers around it, so the flow takes the SRAMs' clock pins off their
nets before the tree is built and joins each to the nearest leaf of the
register tree afterwards. At the top the partitions' clock pins stay on
the tree as macro sinks, and the builder balances them by the insertion
delay that the partition's routed views give. The partition's tree is
built first, and its views are written from the routed partition one
corner a session, so the top reads the latency each corner really has.

Hold is repaired after the tree with both corners loaded and ``scan_en``
free, 6 ps beyond the SDC in the partition for the gap between a block
alone and flat timing, and 4 ps at the top.
