Conversano-USBL specification
=============================

Conversano-USBL is the receiver of an inverted-USBL navigation system. An AUV
or ROV carries a 4 x 4 hydrophone array; up to four beacons, each on its own
carrier, send bursts of QPSK symbols at 25 kbaud. The chip finds each burst,
equalizes it with a multichannel decision-feedback equalizer, reports the
payload symbols, and reports the bearing of the beacon as azimuth and
elevation. A host reads the results over SPI.

The chip is built in IHP SG13G2 and runs from one 115.2 MHz main clock. It is
one flat level, ``conversano``, whose top module ``conversano_chip`` holds the
60-pad ring and the core ``u_core`` (``conversano_core``). Pins, registers,
FIFO words and resets are given in :doc:`interface`; this document gives the
function, the schedule and the arithmetic. The reference model in ``model/``
implements this document bit for bit.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Origin
   * - main clock ``clk``
     - 115.2 MHz (8.68 ns in the constraints)
     - 256 x 450 kHz; 8.68 ns is 0.007% short of the exact period
   * - frame
     - 256 cycles
     - one 16-bit sample of every element, 450 kSps
   * - ADC bit clock
     - 14.4 MHz, 32 bits a frame
     - ``clk`` / 8
   * - symbol period
     - 4,608 cycles = 18 frames
     - 25 kbaud
   * - baseband rate
     - 2 samples a symbol
     - decimation by 9
   * - lane offset ``start_c``
     - c x floor(4,608 / C) cycles
     - 1,152 for C = 4

``C`` is the parameter ``NUM_LANES``: the number of equalizer lanes, which
equals the number of carriers. It may be 3 to 5; this chip uses 4.

A free-running cycle counter ``t`` (0 to 4,607) runs from the release of the
chip reset. ``t`` = 0 comes on the third rising edge of ``clk`` after
``rst_n`` rises, the edge that raises ``adc_bclk`` for the first time. Frame
``f`` of a symbol period covers ``t`` = 256 f to 256 f + 255. A *symbol
boundary* is ``t`` = 0.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ADC interface
     - ``adc_if``
     - drives ``adc_bclk`` and ``adc_frame`` from ``t``, shifts in eight lines,
       presents 16 samples at each frame boundary
   * - down-converter
     - ``ddc``
     - one NCO per carrier, one time-shared complex-by-real mixer, a
       weighted sum of 17 samples per element and carrier every 9 samples,
       dumps into each lane's sample ring
   * - equalizer lane (x C)
     - ``eq_lane``
     - pass sequencer, fused NLMS update and feed-forward filter on its tap
       store and sample ring, span power, tail, burst detector, cursor
       samples for the bearing unit, memory clear
   * - decision unit
     - ``decision``
     - one service per lane and symbol: rotation, feedback join, QPSK slicer,
       error, phase loop, reciprocal and NLMS step, burst state and training
       sequence, payload words
   * - cross section
     - ``cross_section``
     - within the decision unit: recent decisions of every carrier, cross
       taps and cross sums
   * - feedback store
     - ``fb_store``
     - the shared 256 x 32 memory and its feedback engine: feedback-tap
       update and filter, decision history
   * - bearing unit
     - ``bearing``
     - per-carrier correlation of cursor samples with decisions, pair
       products, CORDIC, arccosine search, bearing words
   * - result FIFO
     - ``result_fifo``
     - 16 words, ``clk`` to ``spi_sck``, Gray pointers
   * - SPI slave
     - ``spi_slave``
     - command decoding, register and FIFO reads, write holding register
   * - registers
     - ``regs``
     - configuration and status in the ``clk`` domain, status snapshot, irq
   * - memory BIST
     - ``mbist``
     - March C- on all nine SRAMs through their BIST ports
   * - test control
     - ``test_ctrl``
     - shift-clock stagger and gates, group clock muxes, scan-enable
       retiming, reset bypass
   * - wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``stagger_gate``,
       ``clock_mux``, ``sync_2ff``, ``reset_sync``
     - every SRAM, clock gate, clock mux and synchronizer sits behind one

Samples arrive every frame. The down-converter mixes each carrier's 16
element samples in the carrier's own slot of the frame, sums 17 frames with
weights every nine frames, and writes two complex samples per element and
symbol into the carrier's sample ring. Once per symbol each lane runs one
*pass*: it reads every tap and every sample once, updates each tap with the
previous symbol's step, and filters with the updated taps. The feedback engine runs the
feedback taps in the shadow of the pass. At the end of the pass the decision
unit rotates the feed-forward sum, adds the feedback and cross sums, decides, updates
the phase loop and forms the next step, and the lane finishes with a short
*tail*. A burst detector on all 16 elements finds the start of each burst; the
decision unit then trains on the known sequence, decides the payload and
writes payload words; the bearing unit reports one bearing per burst.

Sample timing
-------------

``adc_if`` sets ``adc_bclk`` high for ``t mod 8`` in 0..3 and samples the
lines when it rises (``t mod 8`` = 0). ``adc_frame`` is high for ``t mod 256``
in 252..255 and 0..3, except that it stays low until the first ``t`` = 252
after the chip reset. The 16 samples shifted in during frame ``f - 1`` are
complete after the sampling edge at the start of frame ``f`` and are held for
the whole of frame ``f``; they are *the sample set of frame f*. With sets
counted from the first frame that the ADC sends after reset, set ``k`` is
the sample set of frame ``k + 2``. Element ``e`` is line ``e >> 1``, the upper
half for even ``e``.

The datapath *starts* at the first symbol boundary after the memory clear
has ended (:ref:`resets`); ``n`` counts symbols from 0 at that boundary, and
frame ``g`` counts frames from 0 there. After a chip reset the datapath starts
at ``t`` = 0 of the second symbol period, so frame ``g`` = 0 is set 16.

Down-converter
--------------

For each carrier ``c`` a 32-bit phase ``phi_c`` starts at 0 and, after the
carrier's 16 samples of a frame have been mixed, advances by ``FREQ[c]``
modulo 2^32. Every element of one frame is mixed with the same phase.

The sine table has 1,024 entries over a full turn, built from a quarter-wave
table ``base(i) = round(32767 x sin(2 pi (i + 0.5) / 1024))``, ``i`` = 0..255::

   sin10(p) = base(i)        for q = 0      (q = p[9:8], i = p[7:0])
            = base(255 - i)  for q = 1
            = -base(i)       for q = 2
            = -base(255 - i) for q = 3
   cos10(p) = sin10((p + 256) mod 1024)

The mixer uses ``p = phi_c[31:22]``. With the sample ``x`` (16-bit signed)::

   mix_i = (x * cos10(p)) >>> 16
   mix_q = (x * (-sin10(p))) >>> 16

``>>>`` is an arithmetic shift (a floor division by the power of two).

Each dump weighs the mixes of the 18 frames up to and including its own by
1, 2, 3, 4, 5, 6, 7, 8, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, the dump's own frame
last. This is two nine-frame integrations in series, so a neighbouring
carrier 50 kHz away falls on a double null, and a neighbour's symbol change
inside the window leaks less than with a plain nine-frame sum. Each element
and carrier has two accumulator pairs, ``acc`` (22 bits) and ``acc_next`` (21
bits), both 0 at the start. With ``i`` (0 to 8) the mix's place in its block
of nine frames, the dump frame at ``i`` = 8, a mix at ``i`` = 0 to 7 adds::

   acc      = acc + (8 - i) * mix
   acc_next = acc_next + (i + 1) * mix

The mix at ``i`` = 8 is a *dump*. It writes ``acc >>> 7`` (the value before
the dump's own mix, which has weight 0 in it) for each part, then sets
``acc = acc_next + 9 * mix`` and ``acc_next = 0``. A mix is at most 16,384
in magnitude, so ``acc`` stays within 81 x 16,384 and ``acc_next`` within
45 x 16,384. A dump sample is the 32-bit word ``{I[15:0], Q[15:0]}``.

Carrier ``c`` is mixed at frame cycle ``slot_c + 8 + e`` for element ``e``,
with ``slot_c = (start_c + 32 c) mod 256``. The mix of element ``e`` at cycle
``t`` is a dump when ``(t - d_c) mod 2304 = e``, with
``d_c = (start_c + 1288 + 32 c) mod 2304``. This puts both dumps of a symbol
in the lane's idle time, 1,288 + 32 c and 3,592 + 32 c cycles after its pass
starts (for C = 4, ``slot_c`` is 0, 160, 64, 224). A dump whose window
reaches back before the start holds only what was mixed since the start,
with its weights (for C = 4 the first two dumps of every carrier).

``k_c`` counts carrier ``c``'s dumps from 0 at the start. Dump ``k`` of
element ``e`` is written to ring address ``32 e + (k mod 32)``.

Equalizer lane
--------------

Each lane owns a 512 x 32 tap store and a 512 x 32 sample ring, both
single-port. Tap store address ``32 e + i`` holds feed-forward tap ``i`` of
element ``e`` as ``{I[15:0], Q[15:0]}``, signed, 12 fraction bits.

Pass
~~~~

Lane ``c`` starts a pass at ``t = start_c`` of every symbol while it is
enabled and the datapath runs. Let ``K`` be the index of the newest sample
dumped before the pass starts; samples with a negative index read as 0 (the
ring was cleared). Let ``s_ff`` be the step
from the lane's previous service (0 if none). For each element ``e`` =
0..15, for each tap ``i`` = 31 down to 0::

   x_new = x_e[K - i]
   if i <= 29:
       x_old = x_e[K - 2 - i]                    (from a two-sample delay line)
       w = sat16(w + round16(s_ff * conj(x_old)))  (written back)
   acc_ff += w * x_new
   pow    += sq8(x_new)

with ``round16(v) = (v + 2^15) >>> 16`` on each part and ``sat16`` saturating
each part to -32768..32767. A step that comes from a service of the sync or
the training (a *training step*, see *Service*) writes 0 instead to every
tap outside the training window, taps ``cursor - 2`` to ``cursor + 5``
limited to 0..31, with ``cursor`` taken as at most 29. The complex product ``a * b`` is exact; the lane
forms it with three real multipliers. ``acc_ff`` is exact (43 bits a part
suffices). ``sq8(x) = sat8(x_I >>> 6)^2 + sat8(x_Q >>> 6)^2`` with ``sat8``
saturating to -128..127.

At the end of the pass the lane presents the *combiner register*::

   y_ff = sat17(round12(acc_ff))      round12(v) = (v + 2^11) >>> 12
   span_power = pow                   (at most 2^24)

and the 16 cursor samples go to the bearing unit as described below.

Tail
~~~~

When the decision unit returns the new step ``s_ff``, the lane updates taps
30 and 31 of every element with it and the two oldest samples::

   w_e[30] = sat16(w_e[30] + round16(s_ff * conj(x_e[K - 30])))
   w_e[31] = sat16(w_e[31] + round16(s_ff * conj(x_e[K - 31])))

A training step clears them instead when they lie outside the training
window. These taps are not updated again in the next pass, and their
samples' ring slots are then free for the next two dumps.

The window holds the taps around the main path through the sync and the
training, and the other taps join in with the payload. Fewer taps leave less
adaptation noise in the taps when the training ends. An echo D symbols late
lies on tap ``cursor - 2 D``, so the window keeps an echo up to one symbol
late, and the taps of a later echo adapt from 0 in the payload, helped by
the feedback taps, with less margin than a full training gives them (see
the design review).

Schedule
~~~~~~~~

The tap store is busy every cycle of the pass: 32 reads and 30 writes per
element, 16 x 62 = 992 cycles. The ring reads one word every other cycle. The
pipeline adds about 8 cycles, the service about 30 and the tail 64 (two reads
and two writes of the tap store per element), about 1,100 cycles in all, under
the 1,152-cycle slot. The testbench measures the pass-start-to-tail-end time
as ``symbol_cycles`` (limit 1,152). The next pass of the same lane starts
4,608 cycles after the previous one, so every tap written in one symbol is
written before the next symbol reads it, and no bypass is needed.

Burst detector
~~~~~~~~~~~~~~

Each lane's detector takes the dumps of all 16 elements of its own carrier.
A dump of carrier ``c`` has parity 0 when ``(t - D_c) mod 4608 < 2304``, with
``D_c = (start_c + 1288 + 32 c) mod 4608``, and parity 1 otherwise, so parity
0 is the first dump after a pass. Dumps of one parity are one symbol apart.
The detector works on the phase step between them, which does not depend on
the carrier phase, summed over the elements. For dump ``k``, with
``a_e = sat8(x_I >>> 6)`` and ``b_e = sat8(x_Q >>> 6)`` of element ``e``'s
dump, and ``a'_e, b'_e`` the same of that element's previous dump of that
parity (0 at the start)::

   v_I = sum over e of (a_e a'_e + b_e b'_e)     (x_k times conj(x_{k-2}),
   v_Q = sum over e of (b_e a'_e - a_e b'_e)      summed over the elements)
   u_I = v_I - v_Q            u_Q = v_I + v_Q    (turned by 45 degrees)
   D_k = Q(u)

The quadrant ``Q(u)`` is 0 for (u_I >= 0, u_Q >= 0), 1 for (u_I < 0,
u_Q >= 0), 2 for (u_I < 0, u_Q < 0) and 3 for (u_I >= 0, u_Q < 0). ``D_k`` is
the phase step rounded to a multiple of 90 degrees. ``v_I`` and ``v_Q`` fit
in 21 bits.

Each element's own steering phase cancels in its product, so the 16 products
of a burst add in phase and each element counts with its power, whatever the
direction of the beacon. The cross products of the burst with a neighbouring
carrier's leakage add with phases that differ from element to element only
as far as the neighbour's direction differs. For two beacons that the array
sees at the same phases, such as both at broadside, the sum is 16 times the
product of element 0 and gains nothing over it.

For each parity the detector keeps the last 31 steps of that parity (0 at
the start). After each dump of element 15 it counts the ``m`` = 0..30 for
which the step ``m`` dumps of that parity ago equals ``delta_{31-m}``. A
count of at least
``detect_level`` is a detection, reported with the count and the parity. The
histories run while the lane is enabled; the decision unit acts on the first
detection since its last service of the carrier, and only while the carrier
is idle.

The QPSK symbol ``(a_I, a_Q)`` with each part +1 or -1 has quadrant 0 for
(+,+), 1 for (-,+), 2 for (-,-), 3 for (+,-). The sync pattern of carrier
``c`` is its burst symbols 0..31 (see *Training sequence*) and
``delta_j = (Q(a_j) - Q(a_{j-1})) mod 4`` for ``j`` = 1..31. While a lane is
disabled its histories and previous samples are held, and they go on when it
is enabled again. A change of ``lane_en`` takes effect at a symbol boundary,
and the 16 element writes of no dump straddle one, so all 16 elements of a
dump are taken or held together. The down-converter accumulates and dumps
every carrier whether or not its lane is enabled. Samples below about -38
dBFS quantize to 0 or -1 and carry no phase, so bursts weaker than that are
not detected.

Bursts of the four reset carriers may overlap in any way. As the reference
model measures it (``model/measure.py overlap``: four beacons with one
payload word each, arriving within one symbol of each other at random
phases, noise at -50 dBFS), every burst is found and given a valid bearing
word, from any directions, while no beacon is more than 4 dB weaker than
the others. The hardest case is one beacon exactly that much below the
other three, and none of 800 such scenes loses a burst, whether the four
are seen from within 5 degrees of one direction, from directions drawn over
the sky or from those of the ``workload`` case.

Beacons from separate directions (drawn over the sky, or those of
``workload``) are decoded without a wrong payload symbol in 1,600 scenes at
equal levels, within 2 dB and within 4 dB, and in 800 scenes with one beacon
exactly 2, 3 or 4 dB below the others. Beacons that the array sees from
within a few degrees of one direction are the hard case. A neighbour 50 kHz
away leaks 13.6 to 14.9 dB down into a burst's own band through its symbol
changes, and from one direction the sum over elements and the feed-forward
taps cannot set that leakage apart from the burst. The cross section (see
*Decision unit*) subtracts it with the neighbours' decisions, and the
training window keeps the feed-forward taps' adaptation noise low. With all
four within 5 degrees of one direction, none of 9,600 scenes at equal levels
and none of 9,600 with levels within 2 dB has a wrong payload symbol. Within
4 dB, 4 of 9,600 scenes have one or two (5 of 537,600 symbols), and with one
beacon exactly 2, 3 and 4 dB below the others 0, 0 and 1 of 800 scenes have
one. A chip with five lanes, whose 25 kHz lane stays idle, decodes one
symbol wrongly in 1 of 1,600 such scenes within 2 dB and in 1 of 1,600
within 4 dB, and one with three lanes none of 1,600 in each row. Decoding
without a wrong payload symbol is therefore met from one direction within
2 dB with three and four lanes, and not at 4 dB. The bearings of these
scenes err by up to 7.2 degrees.

Training sequence
~~~~~~~~~~~~~~~~~

Burst symbol ``j`` (from 0) of the sync and training parts comes from a
10-bit LFSR (x^10 + x^7 + 1). One step outputs ``b = s[9]`` and sets
``s = {s[8:0], s[9] ^ s[6]}``. Symbol ``j`` takes two steps: the first output
gives ``a_I`` (1 means -1), the second ``a_Q``. The sequence repeats after
1,023 symbols. Each carrier starts at its own place in it: at burst symbol 0
carrier ``c`` holds the all-ones state advanced by ``400 c`` steps (200
symbols a carrier). Symbols 0..31 are the carrier's sync pattern, symbols 32
to ``31 + train_len`` its training sequence, and the ``14 x payload_words``
symbols after that are the payload.

Carrier frequencies sit on a 25 kHz grid, the symbol rate, so a neighbour
that leaks through the decimator keeps its phase steps; with one pattern for
all carriers an idle lane would start a false burst on a neighbour's sync.
The carriers' patterns lie 200 symbols apart, so no sync and training section
of one carrier holds the sync pattern of any carrier but at its own start;
``train_len`` above 95 acts as 95, which keeps that true with a wide margin
(up to 168 would). Over every 31-step window of one carrier's sync and
training the best match with another carrier's pattern is 17 steps, and 18
for a window that starts in silence, since silence gives steps of 0. With an
echo and noise the reference model has seen an idle lane reach 20 of 31,
two below the reset value of ``detect_level``.

Decision unit
-------------

The decision unit serves lane ``c`` once per symbol, when the lane's
combiner register is ready. Its per-carrier state is the loop phase
``theta`` (32 bits, 2^32 is a full turn), the loop integrator ``nu`` (32 bits
signed), the burst state, the burst symbol index ``j``, the LFSR, the payload
word being filled, the last decision, the phase index used for it, the
feedback step ``s_fb``, the three recent decisions and the cross taps. All
are 0 at the start, and ``s_fb`` is 0 except while adapting.

Service
~~~~~~~

With ``p = theta[31:22]``, ``co = cos10(p)``, ``si = sin10(p)``::

   r_I = round15(y_I * co + y_Q * si)          round15(v) = (v + 2^14) >>> 15
   r_Q = round15(y_Q * co - y_I * si)
   z   = sat16(r + y_fb + y_x)                 (each part)

``y_fb`` is the feedback sum of the same symbol from the feedback engine and
``y_x`` the carrier's cross sum (see *Cross section*).
The decision is ``d = (sgn(z_I), sgn(z_Q))`` with ``sgn(v)`` = -1 for v < 0,
else +1. While training, and in a wait service before ``j`` = 32, ``d`` is
the known symbol of index ``j`` instead. The reference is ``A d`` with
``A`` = 4096, and the error ``err = A d - z`` (17 bits a part).

Phase loop, in order::

   pd    = z_Q * d_I - z_I * d_Q                (18 bits)
   nu    = nu + ((pd <<< 16) >>> ki_shift)      (modulo 2^32)
   theta = theta + ((pd <<< 16) >>> kp_shift) + nu   (modulo 2^32)

``pd <<< 16`` is taken as a 34-bit signed value before the shift. The loop
runs (and ``theta`` moves) only in wait services before ``j`` = 32, while
training and while deciding payload.

Every service uses ``kp_shift`` and ``ki_shift`` as written, so the loop
pulls in a Doppler shift during the sync and the training and keeps
following the phase of a moving beacon through the payload. The testbench measures the cycles
from the combiner register's load to the ``theta`` register's update as
``loop_cycles`` (limit 10).

Step::

   P  = span_power + power_floor + 2^8          (at most 25 bits)
   L  = floor(log2(P))                          (8..24)
   R  = floor(2^(L+15) / P)                     (2^14 < R <= 2^15)
   m  = (mu * R) >>> 8
   s  = sat16((err * m + 2^(L-2)) >>> (L-1))    (each part)
   s_ff_I = sat16(round15(s_I * co - s_Q * si))
   s_ff_Q = sat16(round15(s_I * si + s_Q * co))
   s_fb   = (err * mu + 2^12) >>> 13            (each part)

A service that acquires (``j`` < 96, as for the loop) takes
``min(2 mu, 255)`` for ``mu`` in both steps, and a service that starts in the
payload state takes ``floor(mu / 2)``. The larger step lets the 128
feed-forward taps of the training window converge within the training, and
the smaller one after it
halves the noise that a neighbour's leakage and the decisions' own errors
add to the taps. The service that ends a training longer than 64 symbols
takes ``mu``.

Each half of the regressor is normalized by its own power. The feed-forward
step divides by the span power; the 32 feedback regressors are decisions of
amplitude 4,096 on each axis, whose power is the constant 2^18 in the units
of ``span_power``, so their step is a plain scaling of the error. The output
correction of one update is then ``mu / 256`` of the error from the
feed-forward half and ``mu / 2048`` from the feedback half, which stays
below 2 (the stability bound) for every ``mu``, and a weak signal adapts as
fast as a strong one down to the level where the step saturates. The
feedback taps take the smaller step because the bursts' echoes need few of
them, and each adds noise to the decisions while it adapts: with four
beacons from one direction a feedback step equal to the feed-forward one
gave wrong payload symbols in 118 of 400 scenes at equal levels in the
model of release 1.4 (the first 400 scenes of ``measure.py overlap --looks
one``), against none. The
saturation of ``s`` and ``s_ff`` shortens a step when the error times the
gain leaves 16 bits. With the reset value of ``mu`` that first happens near
-27 dBFS, in the acquisition's 0xC0, and after the acquisition near
-30 dBFS; a larger ``mu`` moves both to higher levels. The lane receives
``s_ff`` (the error rotated back into the feed-forward domain); the
feedback engine receives ``s_fb``, unrotated, since the feedback taps work
after the rotation. When the carrier does not
adapt, both are 0.

Cross section
~~~~~~~~~~~~~

A neighbour 50 kHz away leaks into a burst's own band through its symbol
changes (see *Burst detector*), and from about the same direction the
feed-forward taps cannot set that leakage apart from the burst. The leakage
is linear in the neighbour's symbols, which the neighbour's own carrier has
decided, so the cross section subtracts it with those decisions.

Each carrier keeps its three *recent decisions*, newest first, each one
either a QPSK symbol or empty. Every service of the carrier shifts in its
decision ``d`` if the service adapts, and an empty entry if it does not.
Carrier ``c`` has ``3 (C - 1)`` cross taps ``x_k`` (16 bits a part, signed),
one for each recent decision ``u_k`` of every other carrier, in carrier
order. An empty entry counts as 0. The cross sum is::

   y_x = sum over k of x_k * u_k                (21 bits a part)

At the end of a service that adapts, with the service's own ``s_fb`` and the
same ``u_k``::

   x_k,I = sat16(x_k,I + ((s_fb,I u_k,I + s_fb,Q u_k,Q + 1) >>> 1))
   x_k,Q = sat16(x_k,Q + ((s_fb,Q u_k,I - s_fb,I u_k,Q + 1) >>> 1))

A service that starts a burst clears the carrier's cross taps. All taps and
entries are 0 at the start. A service sees the decisions of every service
before it: with lanes served in the order 0 to C - 1 within a symbol,
carrier ``c`` takes the decisions of the same symbol from the carriers
below it and those of the previous symbol from the carriers above it. An
idle lane, and a lane disabled since the datapath started, contributes empty
entries. A lane disabled in a running datapath holds its recent decisions
with the rest of its carrier's state.

After each service the cross section moves the serviced carrier's taps and
then forms every carrier's cross sum again, one tap a cycle, in
``3 (C - 1) (C + 1)`` cycles (45 with four lanes, 72 with five), long
before the next service begins. The cross sum joins the feedback sum before
the service reads it, so it adds nothing to the loop from the combiner
register to the phase.

Burst state
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Per service
   * - idle
     - start, end of a burst
     - no loop update, no step, no output; on a detection reported since the
       last service: rotate and decide with ``theta`` as it was (the decision
       enters the feedback history), then ``theta = nu = 0``, LFSR to the
       carrier's state at burst symbol 32,
       ``j = 32 + floor((1 - parity - cursor) / 2)``, write the burst start
       word, go to wait
   * - wait
     - detection
     - if ``j`` >= 32 act as train; else decide with symbol ``j`` of the
       carrier's sync pattern, update the loop and step (without the bearing
       correlation), ``j = j + 1``, and at ``j`` = 32 go to train
   * - train
     - ``j`` = 32
     - decide with the training symbol of index ``j`` (two LFSR steps),
       update the loop and step, add to the bearing correlation,
       ``j = j + 1``; at ``j = 32 + train_len`` go to payload
   * - payload
     - end of training
     - decide from ``z``, update the loop and step, add to the bearing
       correlation, pack the decision; after 14 decisions write a payload word;
       after ``14 x payload_words`` decisions go to idle and mark the last
       symbol for the bearing unit
   * - (no payload)
     - ``payload_words`` = 0
     - the burst ends after training, and the last training symbol is marked

The symbol number in the burst start word is ``n`` of the detecting dump's
next pass.

Feedback store
--------------

The 256 x 32 store holds, for carrier ``c`` from base ``35 c``: feedback
taps 0..31 (``{I, Q}``, 12 fraction bits) and three history words. History
word ``h`` (0..2) bits ``2k+1:2k`` hold the decision of symbol ``n`` with
``(n mod 48) = 16 h + k``, as ``{I<0, Q<0}``; at the start all decisions read
(+1, +1), the cleared value.

The feedback engine runs carrier ``c``'s section at pass cycle 64 of each
pass ``n``. With ``s_fb`` and ``d[n-1]`` from the service of symbol ``n - 1`` (0
and the cleared value if none)::

   read the three history words; insert d[n-1] and write its word back
   for k = 0..31:
       b_k   = sat16(b_k + ((s_fb * conj(d[n-2-k]) + 8) >>> 4))   (written back)
       y_fb += b_k * d[n-1-k]

Products with a decision are sums and differences. ``y_fb`` is exact (22
bits a part) and is ready before the lane's combiner register. The section
takes 68 store accesses; sections of different lanes never overlap for C = 3
to 5, and the store's other users (the memory clear and BIST) never run
during passes. A decision of a symbol before the start reads as the cleared
value.

Bearing unit
------------

In pass ``n``, when lane ``c`` reads the sample at its bearing tap ``t`` of
element ``e``, it sends that sample, ``x_e[K - t]`` (the cursor sample of
symbol ``n - 1``), to the bearing unit. The tap follows the cursor and the
start parity ``p`` of the lane's burst, the parity in its burst start word::

   t = cursor + 3   where p + cursor is even and cursor <= 28
   t = cursor + 2   otherwise (cursor used as at most 29, so t <= 31)

The burst index starts at ``32 + floor((1 - p - cursor) / 2)``, so
where ``p + cursor`` is even the equalizer settles with the main path one
tap later than where it is odd, and tap ``cursor + 2`` then holds little of
the burst. In the model's sweep below, ``cursor + 3`` serves that class
better in most cases and keeps every case but ``lanes5`` within 3 degrees,
and ``cursor + 2`` serves the other. A pass reads no tap
beyond 31, so a cursor of 29 and above takes tap 31. The decision unit holds
``p`` for each lane from the burst start to the next one, since its own
service parity is loaded again at every service. The tap follows the cursor
as it is now and the start parity of the burst, so you should write the
cursor only while no burst is open: in the model, writing 12 in place of 13
in the middle of ``bearing_odd1`` moves the tap two taps off the main path
and the bearing of carrier 1 then errs by 44 degrees with ``valid`` set.
Releases 1.1 and 1.2 read the same ID word (0xC05A0104), so a host cannot
tell the tap rules apart from the chip. If symbol ``n - 1`` was
trained in the train state or decided in the payload state, the unit adds::

   v   = x * conj(d[n-1])                        (17 bits a part)
   u_I = round15(v_I * co + v_Q * si)            (co, si of that symbol's p)
   u_Q = round15(v_Q * co - v_I * si)
   C_e = sat22(C_e + ((u + 2) >>> 2))

``C_e`` is cleared when the burst starts. After element 15 of the symbol
marked last, the unit computes, with ``c16_e = sat16(C_e >>> 6)`` and the
element ``e = 4 row + col``::

   H = sum over rows, col = 0..2 of c16[row, col+1] * conj(c16[row, col])
   V = sum over cols, row = 0..2 of c16[row+1, col] * conj(c16[row, col])
   mag = bit length of max(|H_I|, |H_Q|, |V_I|, |V_Q|)

``H`` and ``V`` are exact. Each is shifted right (arithmetic, both parts by
the same amount) by the least ``k`` that brings both parts into -32768..32767,
then vectored by the CORDIC below to angles ``psi_x`` and ``psi_y``
(16-bit, 2^16 a turn, signed). The vector ``(psi_x, psi_y)`` is vectored
again to ``az`` and a magnitude ``rk``::

   rho = (rk * 19898) >>> 15
   a   = number of i in 0..255 with base(i) * SPACING[c] <= 128 * rho
   el  = min(255, 256 - a)

The bearing word carries ``az >>> 6`` (10 bits), ``el``, ``mag`` and
``valid = (mag >= bearing_level)``.

This tap rule is the function of release 1.2's chip. Release 1.1, and the
base layout of 1.2, which carries 1.1's RTL, send tap ``cursor + 2`` in every
case. The table gives, for each case, the worst azimuth and elevation errors
in degrees that the reference model reaches with each rule over the carrier
phases, arrivals as committed and half a symbol earlier, and cursors 12 and
13 (``model/measure.py bearing``, also with ``--shift -0.5`` and
``--set cursor=13``). The three bearing cases keep their own cursors of 12,
13 and 28. A class is the parity of ``p + cursor``. A dash marks a broadside
burst, whose azimuth is not judged.

.. list-table::
   :header-rows: 1

   * - Case
     - even, tap ``cursor + 2``
     - even, rule above
     - odd (both rules)
   * - ``echo_bearing``
     - 0.0 / 0.0
     - 0.4 / 0.4
     - 0.4 / 0.4
   * - ``echo_far``
     - \- / 0.4
     - \- / 0.4
     - \- / 0.4
   * - ``doppler``
     - 0.1 / 0.3
     - 0.1 / 0.1
     - 0.1 / 0.1
   * - ``workload``
     - 19.2 / 4.1
     - 2.0 / 1.1
     - 2.0 / 1.1
   * - ``dp_restart``
     - 36.1 / 2.3
     - 1.3 / 0.9
     - 1.3 / 0.9
   * - ``lanes3``
     - 1.2 / 4.8
     - 1.6 / 1.1
     - 1.6 / 1.1
   * - ``lanes5``
     - 43.7 / 8.2
     - 9.3 / 2.6
     - 7.9 / 2.6
   * - ``bearing_even0``
     - 4.1 / 0.5
     - 0.2 / 2.9
     - 0.5 / 2.9
   * - ``bearing_odd1``
     - 5.4 / 0.5
     - 1.3 / 2.0
     - 0.9 / 2.0
   * - ``bearing_cursor28``
     - 0.6 / 0.9
     - 1.3 / 1.9
     - 1.3 / 1.9

With the rule, every case but ``lanes5`` lies within 3 degrees of the true
direction in both classes. The echo cases (an echo of half the amplitude one
symbol late from another azimuth, an echo 50 symbols late with a 60 degree
step along each row, and a 200 Hz Doppler shift with an echo) lie within 0.4
degrees with either rule. Tap ``cursor + 2`` takes the even class of
``workload``, ``dp_restart``, ``lanes3``, ``bearing_even0`` and
``bearing_odd1`` beyond 3 degrees.

At a cursor of 29 and above the tap stays at 31, so the even class errs about
as much as with tap ``cursor + 2``. At cursor 29
(``--set cursor=29 --extend 9``) the model gives 19.2 degrees of azimuth and
2.6 degrees of elevation in ``workload``, and 36.4 degrees of azimuth in
``dp_restart``. You should keep the cursor at 28 or below where the bearing
matters.

The 25 kHz lane of ``lanes5`` stays above 3 degrees with either rule, in both
classes (7.1 to 9.3 degrees of azimuth with the rule). With the rule, the
18-frame window of the down-converter (two nine-frame integrations in series,
see *Down-converter*) moves the 100 kHz bursts of the three bearing cases up
to 2.9 degrees high in elevation, the price of its lower leakage between
neighbouring carriers.

The specification bounds the bearing error only for the cases listed above.
Another cursor or another mix of bursts can give more. For example, the
single-path 100 kHz burst of ``bearing_even0`` read up to 3.2 degrees high
in elevation in release 1.5's model when that case ran at a cursor of 13
(not measured again with release 1.6).

CORDIC
~~~~~~

Vectoring of ``(X, Y)`` with 16-bit signed inputs, 20-bit internal values and
16 iterations. If ``X < 0``: ``X = -X``, ``Y = -Y``, ``z = 32768``; else
``z = 0``. For ``i`` = 0..15, with ``atan_i = round(atan(2^-i) x 2^16 / (2 pi))``::

   if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + atan_i
   else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - atan_i

The angle is ``z mod 2^16`` and the magnitude ``X`` (the CORDIC gain, about
1.647, is taken out by the constant 19898 = round(2^15 / 1.64676)).

.. _resets:

Resets and start
----------------

``rst_n`` resets the chip asynchronously; ``clk``'s domain leaves reset
through a two-flop synchronizer. The SPI side is held in reset by the
synchronized reset or by ``spi_cs_n`` high, and leaves it asynchronously when
``spi_cs_n`` falls. A write's command and data are loaded into a holding
register on edge 40, outside the chip-select reset, and cross to ``clk`` by a
toggle handshake. The FIFO's read pointer is reset by the chip reset alone.

The datapath (down-converter, lanes, decision unit, feedback store, bearing
unit) has its own reset: the synchronized chip reset, ``dp_reset``, or a
running BIST. When it ends, every lane writes 0 to all 512 words of both of
its memories and the feedback store is cleared, in 512 cycles, with
``clear_busy`` set. The datapath then starts at the next symbol boundary. In
test mode every reset comes straight from ``rst_n``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_lane*/u_taps``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - C
     - read and write every cycle of a pass
   * - ``u_lane*/u_ring``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - C
     - pass reads, dumps between passes
   * - ``u_fb/u_store``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - feedback taps and decision history (35 C words)

Read data is registered at the macro's pin edge with no logic in between.
``A_DLY`` is tied high and ``A_BIST_CLK`` takes the same clock as ``A_CLK``.
Memory enables are held low during scan shift and reset.

Clocking
--------

``clk`` enters at the south pad and feeds four clock muxes, one at the root
of each shift group's quadrant. In functional and capture mode every mux
passes ``clk``; while shifting, mux ``g`` passes ``shift_clk<g>``, which a
clock gate on ``tclk`` opens on every fourth ``tclk`` cycle, one cycle after
group ``g - 1``. ``scan_en`` is retimed on the falling edge of
``shift_clk3``, when every shift clock is low; the retiming flop is cleared
while ``test_mode`` is low and its output is gated by ``test_mode``, so a
part whose flop powers up set still runs from ``clk`` in the field.
``spi_sck`` has its own mux in the group that holds the SPI side.

.. list-table::
   :header-rows: 1

   * - Shift group
     - Contents
   * - 0
     - lane 0 with its memories and its carrier's accumulator rings, ADC
       interface, FIFO write side, registers, BIST control
   * - 1
     - lane 1 and its carrier's rings, decision unit
   * - 2
     - lane 2 and its carrier's rings, down-converter common part, feedback
       store, SPI side with the FIFO read side
   * - 3
     - lane 3 and its carrier's rings, bearing unit common part, datapath
       control

Each group has two scan chains, stitched by location inside the group, so
that the eight chains come out within 10% of each other in length. A
carrier's accumulator rings in the down-converter and the bearing unit, and
its recent decisions, cross taps and cross sum in the decision unit, take
the clock of that carrier's lane, which is ``clk`` outside shift, so they stay
in one clock domain with the rest of the datapath.

Clock trees
~~~~~~~~~~~

The shift groups are logical sets, not strict quadrants: the down-converter
in the west band and the shared units spread every group over most of the
core. The group muxes, the shift clock gates, the stagger counter and the
reset synchronizer therefore sit together at one root, at the middle of the
core just below the shared store, and each group gets one tree of its own
below its mux, with the subtrees of its clock gates as leaves (see the
clock trees through the gates below). The trees are built of buffers and
inverters, mostly of the 16x size, with leaves of at most eight pins (the
library's fanout limit) within 60 um, and a slew aim of 100 ps at the slow
corner. The trunks from
the ``clk``, ``tclk`` and ``spi_sck`` pads to the root are built after the
group trees, so that the ``clk`` trunk's branches into the four muxes are
balanced against each other. Two delays are then added by the clock script:
the reset synchronizer's clock is brought to the groups' mean arrival, and
the SPI mux's shift input is delayed by the difference between the SPI tree
and its group's tree, so that group 2 shifts as one.

The limits are 3.5 ns of insertion from the pad and 0.6 ns of skew in each
clock domain and each shift group at the slow corner. The clock script
reports both before routing, and the layout checks measure them on the
routed layout.

The SRAM read path binds: the macros' clock-to-data is 6.4 to 6.6 ns at the
slow corner, which leaves about 1.1 ns after the 0.3 ns setup uncertainty and
the flop's setup time, so read data goes straight into a register at the
macro's pins. For the same reason the SRAM clock pins are balanced with
their lane's registers (at most 0.2 ns early) rather than advanced.

Clock gating
~~~~~~~~~~~~

Most registers hold most of the time: a lane is busy for about 1,111 of
every 4,608 cycles, the decision and bearing units serve one lane at a
time, and the down-converter mixes in bursts. Every register bank of at
least 8 bits whose load is rare in the sustained workload therefore sits
behind a clock gate (``clock_gate``, the kit's latch gate with test input
``sg13g2_slgcp_1``), and loads on every edge of its gated clock with no
hold multiplexer. Banks that load in most cycles, and the small control
registers, stay on the group clock with their multiplexer. The chip has 266
gates. The four shift-clock gates of the test control are a different cell
(``sg13g2_lgcp_1``, behind ``stagger_gate``) and are not counted here.

A gate's enable is the OR of every condition that loads its bank: the
datapath's own load, the memory clear after each chip and datapath reset
for the banks that feed the SRAMs, MBIST for the BIST stages, and any
synchronous clear. The enable comes from a register or from a few gates of
logic on registers, because the gate samples it at its own clock pin, which
lies earlier than its registers by the subtree below the gate.

Every bank keeps the asynchronous reset it had before gating, which clears
it with its gate closed: the chip reset for the ADC interface, the register
file, the FIFO write side and the BIST, and the datapath reset for the
down-converter, the lanes, the decision and bearing units and the feedback
store. No bank relies on a synchronous clear at a reset. The gates of the
register file, the FIFO and the feedback store also open while their
unit's reset is asserted. This changes nothing in the chip, but a
simulator without delays applies an asynchronous reset only at an edge,
and the synchronized reset can start low without one. The test input of every gate is the retimed
scan enable, the same net that drives the scan-enable pins, so every gate
is open while the chains shift. In capture the functional enable drives the
gate, and launch-on-capture also tests the enable logic.

Each gate clocks one bank of one unit, and sits in that unit's shift group.
Where a unit's registers take a carrier's lane clock (the per-carrier rings
of the down-converter and the bearing unit, each carrier's cross-section
state in the decision unit, and the MBIST stages of each lane), the gate
takes that clock too. The duty in the table is the share of
rising ``clk`` edges at which the enable is high over the sustained
workload run of the RTL (``make gate-duty``, 980,077 edges). Rows marked
"each" repeat once per lane or carrier.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 28 6 12

   * - Unit
     - Bank
     - Bits
     - Enable
     - Gates
     - Duty (%)
   * - each lane
     - multiplier pipeline (u_mul, four stages)
     - 468
     - pass or tail
     - 1
     - 23.1
   * - each lane
     - filter sums and span power (acc_i, acc_q, power_*)
     - 150
     - pass
     - 1
     - 21.6
   * - each lane
     - tap write data (tap_din)
     - 32
     - a tap read two cycles earlier, or the memory clear
     - 1
     - 23.4
   * - each lane
     - tap read data (tap_q)
     - 32
     - tap read one cycle earlier
     - 1
     - 11.7
   * - each lane
     - ring read data (ring_q)
     - 32
     - ring read one cycle earlier
     - 1
     - 11.7
   * - each lane
     - update operands (update_hold)
     - 36
     - update issued
     - 1
     - 11.0
   * - each lane
     - late samples (hold_first, hold_second)
     - 32 + 32
     - ring read of sample 31, of sample 30
     - 2
     - 0.69, 0.34
   * - each lane
     - ring write data (ring_din)
     - 32
     - the lane's dump, or the memory clear
     - 1
     - 0.79
   * - each lane
     - pass slot counters (frame_elem, frame_slot)
     - 11
     - pass start or pass
     - 1
     - 21.6
   * - each lane
     - symbol cycle counter (elapsed)
     - 11
     - pass start, or a symbol under way
     - 1
     - 23.9
   * - each lane
     - symbol cycle result (symbol_cycles)
     - 11
     - tail done
     - 1
     - 0.02
   * - each lane
     - combiner output (y_ff_i, y_ff_q, span_power)
     - 59
     - pass done
     - 1
     - 0.02
   * - each lane
     - step (step_ff)
     - 32
     - step taken
     - 1
     - 0.02
   * - each lane
     - detector input (detect_i, detect_q, detect_parity, detect_first, detect_last)
     - 23
     - the lane's dump
     - 1
     - 0.69
   * - each lane
     - burst detector previous samples by parity (ring)
     - 256 each
     - sample of that parity
     - 2
     - 0.34
   * - each lane
     - burst detector operands, product terms, sums, matches
     - 34, 84, 42, 31
     - sample, operands, products, quantize
     - 4
     - 0.04 to 0.69
   * - each lane
     - burst detector history by parity
     - 60 each
     - quantize of that parity
     - 2
     - 0.02
   * - decision
     - service state and held settings (span, theta_work, mu_held, ...)
     - 122
     - state stage
     - 1
     - 0.09
   * - decision
     - service start (lane, detect count)
     - 13
     - service start
     - 1
     - 0.09
   * - decision
     - rotation inputs, slice, step out
     - 55, 54, 32
     - rotate stage, slice stage, commit stage
     - 3
     - 0.09
   * - decision
     - feedback sum, bias
     - 44, 17
     - state or slice stage, state, step, integral or gain stage
     - 2
     - 0.17, 0.34
   * - decision
     - multiplier operands
     - 18, 38, 17, 30
     - their operand loads, the reciprocal's result
     - 4
     - 0.26 to 0.60
   * - decision
     - multiplier pipeline (product)
     - 476
     - service active
     - 1
     - 2.75
   * - decision
     - loop sums (loop_sum)
     - 67
     - service active
     - 1
     - 2.75
   * - decision
     - reciprocal divisor, division
     - 24, 46
     - start or normalize, normalize or busy
     - 2
     - 0.17, 1.46
   * - decision, each carrier
     - burst state, phase and frequency, held step, payload, result
     - 25, 64, 32, 28, 14
     - the carrier's stage of its own service
     - 5
     - 0.006 to 0.022
   * - decision
     - result word
     - 32
     - burst start or a full payload word
     - 1
     - 0.002
   * - decision, each carrier
     - cross section: recent decisions, cross taps, held cross sum
     - 9, 288, 42
     - the carrier's service, the carrier's turn of the walk, the end of its
       refresh
     - 3
     - 0.022, 0.97, 0.086
   * - decision
     - cross section: held step, running cross sum
     - 34, 42
     - a service's end, the refresh
     - 2
     - 0.086, 3.09
   * - bearing, each carrier
     - held cursor sample (g_held)
     - 52
     - cursor sample of the carrier
     - 1
     - 0.34
   * - bearing, each carrier
     - correlation ring (corr_i, corr_q)
     - 704
     - ring run flag, changed only at ring position 3
     - 1
     - 12.0
   * - bearing
     - job, operands, step, head
     - 51, 36, 14, 96
     - job start, operand steps, job active or waiting, pair read
     - 4
     - 0.06 to 28.2
   * - bearing
     - product issue, terms, stages
     - 45, 82, 141
     - a product in that stage
     - 3
     - 6.9 to 9.7
   * - bearing
     - accumulate, write-back
     - 126, 44
     - job steps 10 and 11, ring update
     - 2
     - 13.1, 1.38
   * - bearing
     - pair sums (16 slices), rotated sums (6 slices), rho
     - 9 each, 9
     - their slice targets or the burst start
     - 23
     - 0.01 to 2.75
   * - bearing
     - arctangent table, calculation state, burst settings
     - 15, 92, 17
     - table load, calculation under way, burst start
     - 3
     - 0.01 to 2.76
   * - bearing
     - CORDIC vector, psi_x, word
     - 77, 16, 32
     - CORDIC start or busy, its result, word stage
     - 3
     - 0.02 or less
   * - down-converter
     - mixer stages 0 to 4
     - 16, 128, 66, 126, 132
     - the stage holds a mix
     - 5
     - 24.8
   * - down-converter, each carrier
     - accumulator rings (acc_i, acc_q, acc_next_i, acc_next_q)
     - 1,376
     - mix write of the carrier
     - 1
     - 6.19
   * - down-converter, each carrier
     - NCO phase, low and high halves
     - 16 + 16
     - phase update of the carrier
     - 2
     - 0.39
   * - down-converter
     - phase lookup, table value, cosine, sine
     - 64, 16, 16, 16
     - lookup stages
     - 4
     - 1.55 to 3.10
   * - down-converter
     - dump word
     - 40
     - dump stage
     - 1
     - 2.75
   * - ADC interface
     - line shift registers, sample words
     - 248, 256
     - bit clock enable, frame load
     - 2
     - 12.5, 0.39
   * - datapath control
     - clear address and its lane copies, symbol number
     - 9, 36, 20
     - memory clear, symbol boundary
     - 3
     - 0.10, 0.02
   * - registers
     - equalizer and burst settings, each carrier's frequency and spacing
     - 32, 26, 32, 8
     - write to the register, or reset
     - 10
     - under 0.01
   * - registers
     - status snapshot, merged cycles, symbol maximum
     - 36, 11, 11
     - fall of spi_cs_n, symbol done, merged result or datapath not
       running; or reset
     - 3
     - 0.04 to 1.03
   * - result FIFO
     - each of 16 words, write pointer
     - 32, 10
     - push to that word, push; or reset
     - 17
     - under 0.01
   * - memory BIST
     - sequence, each lane's stages, feedback store's stages
     - 14, 76, 43
     - BIST busy or not yet primed, or reset
     - 6
     - 0.00
   * - feedback store
     - section, count, slot, read data, port
     - 52, 8, 8, 32, 40
     - section start, section busy, memory clear; or reset
     - 5
     - 0.79 to 6.91
   * - feedback store
     - update, term, sum, history words (3)
     - 30, 36, 44, 32
     - their section cycles; or reset
     - 6
     - 0.79 to 3.54
   * - feedback store, each carrier
     - feedback output (y_fb)
     - 44
     - last term of the carrier's section; or reset
     - 1
     - 0.72

The enable is timed as the gate's clock-gating check in every mode at the
slow and fast corners, with the 5% derates and the 0.3 ns setup and 0.05 ns
hold uncertainty (``make gate-timing`` tables it from a sign-off run). In
func and capture the enable has the 8.68 ns period, plus the gate's clock
arrival, less the launching register's clock arrival, clock-to-output and
logic, less the gate's setup and the uncertainty. In shift the test input
is launched by the retiming flop on the fall of ``shift_clk3`` and must
reach the gate before the next rise of ``shift_clk0``, 6.25 ns later: the
budget is 6.25 ns, plus the gate's ``shift_clk0`` arrival, less the flop's
``shift_clk3`` arrival and clock-to-output, less the scan-enable net, less
the gate's setup and the uncertainty. The scan-enable net is the largest
term: it reaches every scan flop, every gate's test input and the four
group mux selects, and the layout's repair buffers it by load, so group 0's
gates have no branch of their own. The mux selects sit beside the retiming
flop at the clock root. Shift-mode timing holds them by case analysis, so
their own path is not timed. The final layout's worst slacks are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Pin
     - Check
     - Worst slack (ns)
     - Corner
     - Path
   * - func
     - GATE
     - setup
     - +2.893
     - slow
     - ``u_core.u_decision.lane_hot[2]$_DFF_PN0_/Q`` to ``u_core.u_decision.u_gate_word.u_cell/GATE``
   * - func
     - GATE
     - hold
     - +0.295
     - fast
     - ``u_core.u_dp_ctrl.clear_busy$_DFF_PN0_/Q`` to ``u_core.u_dp_ctrl.u_gate_clear_addr.u_cell/GATE``
   * - capture
     - GATE
     - setup
     - +1.551
     - slow
     - ``rst_n`` to ``u_core.u_fb.u_gate_sum.u_cell/GATE``
   * - capture
     - GATE
     - hold
     - +0.295
     - fast
     - ``u_core.u_dp_ctrl.clear_busy$_DFF_PN0_/Q`` to ``u_core.u_dp_ctrl.u_gate_clear_addr.u_cell/GATE``
   * - shift
     - GATE
     - setup
     - +1.551
     - slow
     - ``rst_n`` to ``u_core.u_fb.u_gate_sum.u_cell/GATE``
   * - shift
     - GATE
     - hold
     - +0.295
     - fast
     - ``u_core.u_dp_ctrl.clear_busy$_DFF_PN0_/Q`` to ``u_core.u_dp_ctrl.u_gate_clear_addr.u_cell/GATE``
   * - shift
     - SCE
     - setup
     - +1.603
     - slow
     - ``u_core.u_test_ctrl.scan_en_retimed$_DFF_NN0_/Q`` to ``u_core.u_ddc.g_ring[0].u_gate_ring.u_cell/SCE``
   * - shift
     - SCE
     - hold
     - +6.955
     - fast
     - ``u_core.u_test_ctrl.scan_en_retimed$_DFF_NN0_/Q`` to ``u_core.u_dp_ctrl.u_gate_clear_addr.u_cell/SCE``

The figures are those of run r28 (``make gate-timing``).

Clock trees through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock script builds a subtree below every gate first, and then each
group's tree below its clock mux, so that each gate is a leaf of its group's
tree and the tree balances the gate's own insertion against the group's
free registers. Built in one step, the gates were balanced as plain sinks,
and their registers came 0.6 to 1.0 ns late (group skew 1.5 to 1.6 ns at
placement, run r10).

Two steps follow the gated subtrees. Every tree buffer whose loads all lie
in the west band is moved to the middle of its loads, leaves first, and
joins the band's region, since the tree builder leaves the band's buffers
east of it. Every gate is then put beside the first buffer of its subtree,
which the tree builder places in the middle of the subtree, so that the
gate's weak output drives a short wire. Without them the down-converter's
rings were clocked up to 0.7 ns after the other registers (run r21), and
the ring gates took 0.55 ns from clock to gated clock (run r22).

The nine datapath resets reach up to 6,349 registers each. After the
placement's repair a hook replaces each reset's buffers with a tree whose
buffers each drive at most eight loads from beside their middle, since the
repair's chains reached the last registers 8 ns after the reset mux and
broke recovery (run r22).

The leaves below a gate may span 120 um, twice the free tree's, with a skew
aim of 0.08 ns in place of 0.15 ns. A gate's registers lie spread over its
unit, so with leaves of 60 um the tree's leaves clocked 4.1 registers on
average, against 5.6 in the ungated tree of release 1.0, and the leaf cells
took 151,332 um2. With 120 um below the gates they clock 5.7 registers and
take 112,732 um2, and the routed cell area falls by 3.8% (run r15).

Insertion delay and skew are measured at the register and SRAM clock pins
through the gates, and the gates' own clock pins are left out. SRAM clock
pins are held within 0.2 ns early of their unit's registers, gated ones
among them.

A gated subtree belongs to its group's balanced tree, and hold between
gated and free registers of a group is repaired in shift like any other
path, so a chain that passes between them needs no lockup latch. Lockup
latches stand only where a chain passes between the outputs of a group's
main and SPI clock muxes, which happens twice (chains 4 and 5 of group 2).
The layout check ``chain_lockups`` holds the chains to this rule.

Floorplan
---------

The core is square and sized so that the standard cells of the netlist after
scan insertion, plus the nine SRAMs, fill 52% of the core less the reserved
250 um northeast corner. Scan flops are counted at their scan twins' size.
The die adds on each side 70 um of bond pad, 70 um of seal-ring offset,
180 um of I/O cell and about 30 um to the core ring (350 um). The layout
record of each run gives the figures. At the RTL freeze of release 1.1 the
netlist after scan insertion and the SRAMs take 2,353,535 um2 (1,412,924 um2
of cells, 253,363 um2 more for their scan twins, 687,248 um2 of SRAMs), so
the core is sqrt(2,353,535 / 0.52 + 250^2) = 2,142 um square and the die
2,845 um (run r10). Release 1.0's netlist, without clock gating, took a core
of 2,185 um in a die of 2,891 um. The outline has stayed fixed since the
freeze of release 1.1, and the limits hold its die area. The floorplan
script sizes the core from the frozen figure and prints the share that the
current netlist fills, and the floorplan check holds the core to the frozen
figure. Release 1.6's netlist takes 2,898,013 um2 after scan insertion with
the SRAMs (2,210,765 um2 of cells), 63.99% of the core less the corner (run
r28).

The ADC interface and the down-converter sit in a band along the west edge,
beside the ADC pads, held there by a placement region. The four lanes stand
in two columns, lanes 0 and 1 above, 2 and 3 below; each lane has its tap
store at the top (R0, pins down) and its sample ring at the bottom (MX, pins
up), with a channel between for its datapath, so that both pin edges face
the logic that uses them every cycle. Only the west band is a placement
region, so the placer is free to move a lane's logic out of its channel
(see the placement by unit below). The channel height follows from the
synthesized lane area at about 60% density, capped so that the centre band
keeps 400 um. The shared feedback store sits in the centre band with its
pins toward the decision unit, where the four lanes meet. The reserved
corner is a hard placement blockage and a routing blockage on Metal1 to
Metal5; only the TopMetal1 and TopMetal2 grid crosses it.

Spare cells
~~~~~~~~~~~

Groups of generic spare cells are spread over the rows, so that a later fix
finds a full kit of gates, a buffer, a delay cell, a diode and a scan flop
close to any point of the logic. The rows are divided into a grid of squares
of about 200 um, and every square whose centre lies outside the reserved
corner and outside each SRAM with its 40 um halo holds one group. The group
is placed at the free spot on the site grid nearest the square's centre,
clear of the memory read registers, and fixed before global placement, so
that placement, the clock trees, repair and fill work around it. Repair may
not remove, resize or buffer a spare cell or a spare net.

Each group fills two abutting rows over 35.5 um and contains these cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
   * - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_antennanp``
     - 1 each
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 1
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5, 1

Every input but the flop's reset is tied low by one of the group's own
``sg13g2_tielo`` cells, each with at most 8 loads, and the ``sg13g2_tiehi``
holds the reset inactive. In the base layout the flop's clock is therefore
tied low, and the flop is on no scan chain. Outputs are left open. A
metal-only ECO may join a spare flop's clock and reset by metal, as release
1.2's bearing fix did for four of them (see the metal-only ECO below). A
group takes 266.7 um2. The layout of release 1.6 (run r28) holds 88 groups
on a grid of 11 x 11 squares of 194.7 x 194.8 um, which is 2,024 cells and
23,471 um2, 1.1% of the standard cells after scan insertion and 0.8% of the
cells and SRAMs together. The utilization above leaves the spare cells out.

The cells are named ``spare_<column>_<row>_<cell>``, with columns counted
from the west and rows from the south, starting at 0. The flop is ``flop``,
the tie cells are ``tielo_0`` to ``tielo_4`` and ``tiehi_0``, and a cell that
a group holds twice gets an index (``spare_3_5_nand2_1_1``). The tie nets are
``spare_<column>_<row>_tie_0`` to ``tie_4`` and ``tie_high``, so you can find
every spare cell and net by the prefix ``spare_``. The floorplan check
(``make check-floorplan``) holds the groups to their grid, cell mix, ties and
keep-outs.

Placement by unit
~~~~~~~~~~~~~~~~~

.. figure:: units.png
   :width: 100%

   Cells of the routed layout by unit (``make doc-unit-map``). Buffers,
   tree and repair cells take the colour of the unit they drive when it is
   one unit, and are grey otherwise.

The picture shows where the placer put each unit in the final layout of
release 1.6 (run r28). Only the west band is a placement region, and the
lanes' logic lies mostly outside their channels, between their memories and
the units in the centre with which each lane exchanges data every cycle:
the decision unit, the bearing unit and the feedback store. Lane 0's logic
lies in the north between lane 0's and lane 1's tap stores, lane 1's in the
north-east around its own memories, lane 2's west of the centre around its
own memories and partly between lane 0's, and lane 3's in the south-east
around its own memories. Holding the lanes in their
channels by placement regions was tried at placement (run r10): with all
four lanes held, the wire length after detailed placement rose by 38% and
global routing overflowed by 112,516 tracks, and with lanes 0 and 3 alone
it rose by 25%. The channels therefore stay free, and timing and routing
are met with the placement as it is.

The down-converter and the ADC interface fill the west band, the ADC
interface at its south end. The bearing unit lies in the south between the
two sample rings, up to the shared store. The decision unit runs along the
east edge from lane 3's sample ring to lane 1's, with its cross section at
the south end of that strip. The feedback store logic lies east of the
shared store, and the registers and FIFO west of it.

.. figure:: routing.png
   :width: 100%

   Signal wire on Metal2 to Metal5 per 100 um tile, as a share of the
   tracks left free by the grid, the memories and the reserved corner.

Signal wire uses 18.0% of the free tracks over the core (run r28). The
routing is densest at the south end of the west band and beside it (x 550
to 850 um, y 552 to 752 um), in the down-converter, the ADC interface and
lane 2, with 34.0 to 44.0% of the free tracks in five of the eight densest
tiles and up to 56% on Metal4 and Metal5. The feedback store logic with the
test and datapath control (36.4% and 34.7%) and the registers and FIFO with
the SPI (33.9%) hold the other three.
No tile comes near its capacity.

Power grid
~~~~~~~~~~

Signals route on Metal2 to Metal5 (Metal1 holds the rails and cell pins).
The grid has Metal1 rails, a Metal5 grid across the SRAMs' Metal4 supply
pins, and TopMetal1 and TopMetal2 straps and a core ring joined to the core
supply pads. The clock trees and the registers draw most of the current and
spread over the whole core, while the pads feed it from three sides, so the
straps are dense everywhere: TopMetal1 10 um wide every 30 um and TopMetal2
20 um wide every 60 um. The first routed layout, with TopMetal1 every 60 um
(30 um in the west band), 8 um TopMetal2 straps and a clock tree of
buffers, dropped 2.05% on VDD at the workload's power against the sign-off
limit of 1.6%. TopMetal2 lines wider than 5 um keep 5 um apart wherever they
run side by side for over 50 um.

Power and IR drop
~~~~~~~~~~~~~~~~~

The workload power is sign-off's figure: the sustained workload run
(``+test=workload``) simulated on the final netlist without delays, every
net annotated over the whole run, timed in func mode at the typical corner
with the extracted parasitics. It counts the clock tree, the registers, the
logic, the SRAMs and the pads driving their 10 pF loads, and leaves out
glitches.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.0 (run r09's layout)
     - 1.1 (run r11)
     - 1.4 (run r22)
     - 1.5 (run r25)
     - 1.6 (run r28)
   * - clock tree
     - 65.9
     - 23.1
     - 21.7
     - 20.8
     - 23.0
   * - registers (sequential)
     - 91.7
     - 16.0
     - 18.1
     - 18.0
     - 18.3
   * - logic (combinational)
     - 4.5
     - 3.9
     - 4.1
     - 4.1
     - 4.1
   * - SRAMs
     - 1.9
     - 1.9
     - 1.9
     - 1.9
     - 1.9
   * - pads
     - 8.6
     - 2.5
     - 2.4
     - 3.5
     - 2.3
   * - total (``power_mw``)
     - 172.6
     - 47.5
     - 48.2
     - 48.4
     - 49.6

The 1.0 parts come from sign-off's power check run again on 1.0's final
layout; its total equals the release run's. The pads draw less in 1.1
because the scan outputs, which follow the last flop of each chain in
functional mode, toggle less. The 1.6 parts are sign-off's power of each
instance summed by kind of cell (clock-tree buffers, inverters and gates,
flops and latches, SRAMs, pads, and the rest).

The project's own IR check (``make check-ir``) reads the same workload
differently, so its power is higher. It simulates the RTL, takes the
activity of the register outputs, memory outputs and input ports over the
span after all four carriers have started, and lets the power analysis
propagate it through the logic. Propagation treats each gate's inputs as
independent, which overstates the logic's power, and the registers toggle
more often in the adapting span than over the whole run, reset and start-up
included. For release 1.0 this gave 200.8 mW against sign-off's 172.6 mW
(21.9 mW against 4.5 mW in the logic, 103.5 mW against 91.8 mW in the
registers, with the clock tree and the SRAMs nearly equal). The gated
clocks' activity is derived by the power analysis from their enables, not
taken from the simulation. The check's drops rest on its own power less
the pads, times 1.25, so they lie on the safe side of sign-off's.

The check judges each rail at 2% in three cases, fed from the five VDD and
five VSS pads:

- func, the average of the adapting span at 1.25 times;
- func, the worst window at 1.25 times: the ADC frame of 256 cycles with the
  most power in the west half of the core, out of the 18 frames of one
  symbol, each frame simulated and analysed on its own. Gating concentrates
  a lane's power into its own pass (9.6 us of every 40 us) and the
  down-converter's into its bursts, and the grid sees a load of that length
  as steady, so the average alone would credit the west edge, farthest from
  the supply pads, with a fraction of its real load;
- shift, the worst single test-clock cycle of each group with half of the
  group's flops toggling, at 1.25 times. Every gate is open while the chains
  shift, so gating does not lower this case.

Sign-off's own IR check uses its power figure unscaled, held to 1.6%, which
is the 2% limit at 1.25 times.

The own check's figures, each rail at 1.25 times the case's power, fed
from the pads:

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0 (final layout of run r09)
     - 1.1 (run r11)
     - 1.3 (run r19)
     - 1.4 (run r23)
     - 1.5 (run r25)
     - 1.6 (run r28)
   * - func, average of the adapting span
     - 0.638% VDD, 1.251% VSS at 247.6 mW
     - 0.372% VDD, 0.325% VSS at 128.5 mW
     - 0.358% VDD, 0.316% VSS at 121.2 mW
     - 0.404% VDD, 0.353% VSS at 123.6 mW
     - 0.347% VDD, 0.287% VSS at 121.1 mW
     - 0.357% VDD, 0.298% VSS at 122.5 mW
   * - func, worst window
     - 0.967% VDD, 1.709% VSS at 262.5 mW (frame 2 of the symbol)
     - 0.442% VDD, 0.389% VSS at 110.7 mW (frame 9 of the symbol, 54.3 mW
       in the west half before scaling)
     - 1.020% VDD, 0.883% VSS at 131.5 mW (frame 0 of the symbol, 52.3 mW
       in the west half before scaling)
     - 1.042% VDD, 0.842% VSS at 132.1 mW (frame 2 of the symbol, 65.7 mW
       in the west half before scaling)
     - 0.933% VDD, 0.794% VSS at 130.2 mW (frame 11 of the symbol, 50.3 mW
       in the west half before scaling)
     - 1.071% VDD, 0.859% VSS at 131.5 mW (frame 11 of the symbol, 76.5 mW
       in the west half before scaling)
   * - shift, worst cycle
     - 0.209% VDD, 0.353% VSS at 54.7 mW
     - 0.253% VDD, 0.246% VSS at 59.6 mW
     - 0.208% VDD, 0.195% VSS at 63.0 and 65.7 mW
     - 0.221% VDD, 0.212% VSS at 72.4 mW
     - 0.229% VDD, 0.210% VSS at 72.8 and 68.1 mW
     - 0.301% VDD, 0.284% VSS at 78.0 mW

In 1.0 the VSS pads reached the core ring through 216 to 534 um of the pad
ring's bus, and VSS dropped twice as much as VDD. In 1.1 every VSS pad is
joined to the ring on TopMetal1 as every VDD pad is on TopMetal2. In 1.1 the
worst window is not the frame of most total power but the one with most in
the west half, where lane 2's pass meets a down-converter burst. In 1.3 the
worst window is frame 0 of the symbol, and its worst drop lies at the north
edge of the core's centre (1,412, 2,427 um), where lane 0's logic sits
between the two northern tap stores.

Metal-only ECO
--------------

The spare cell groups of the floorplan let a later fix change the function
by metal alone: reconnect spare cells and route the touched nets again, with
no cell added, removed or moved, filler cells included. Release 1.2 made its
bearing fix that way on the layout of release 1.1's RTL. Release 1.3 carries
that fix in its RTL, and its layout is built from that RTL, so the build no
longer makes an ECO. The parts of release 1.2's ECO stay in the checkout and
run at commit 80e46bc (``make eco``, ``make eco-checks`` and ``make
eco-signoff`` there):

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/bearing_tap.patch``
     - the change to release 1.1's RTL and model, the new cases and their
       bench files, for ``patch -p1`` on that checkout
   * - ``eco/bearing_tap.tcl``
     - the change as gates on spare cells: for each gate its master, its
       input nets and its output, and for each replaced connection the
       register whose logic cone it feeds
   * - ``flow/eco.tcl``
     - the script that maps the gates onto the nearest free spares of their
       masters and routes every touched net again incrementally
   * - ``signoff/conversano_eco.toml``
     - the ECO chip's sign-off, with a ``[frozen]`` table that starts from
       the base's final DEF
   * - ``scripts/compare_masks.py``
     - the XOR of every layer below Metal1 of the ECO's GDS against the
       base's

A later ECO on the layout of release 1.3 follows the same steps with a
patch and a gate map of its own, against this checkout and its layout. A
gate map uses only the spare masters of the floorplan's groups, and the
script stops when a master runs out, when a replaced connection's loads lead
anywhere but the named register, when a register is held in another polarity
than the map expects, or when a clock or reset net has no room left below
the fanout limit of 8. A register that the fix needs is a spare flop, joined
to a leaf net of its unit's own clock, and the ``[frozen]`` table's
``except`` (``spare_*_flop``, with its reason) covers it. Any other new
clock sink fails the table.
