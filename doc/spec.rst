Tignish-TDI specification
=========================

Tignish-TDI is a time-delay-integration accumulator for an imaging flow
cytometer. A 16-row by 128-column sensor with 10-bit pixels sends frames column
by column, two rows per pixel clock. Objects move across the rows, from row 0
toward row 15, at a speed that the chip measures. The chip sums each object line
over all 16 rows at that speed, normalizes the finished line to 8 bits and sends
it to the sort controller at a fixed latency. It is built in IHP SG13G2 at
125 MHz (release 3.0, section Speed grade; 115 MHz up to release 2.1), with
nine SRAMs, memory BIST and full scan, in a 100-lead LQFP with the previous
part's pinout. The ports, protocols and registers are given in
"Tignish-TDI interface".

Data flow
---------

The sensor clock (``pix_clk``, 100 MHz) writes pixel pairs into a 32-entry input
FIFO. The core (``core_clk``, 125 MHz) reads the FIFO one column (eight pairs)
at a time. For each pair the interpolator forms five line addends, which five of
the eight line banks add into their 28-bit partial sums. The addend of row 15
to the line that finishes in the frame also sends the sum to the normalizer and
writes zero back. The normalizer divides the sum by the line's weight,
multiplies by the gain, and the output port sends the 8-bit result. Beside this
path, the estimator bins rows 4 and 12, correlates them over ``LAGS`` frame
delays against a history SRAM, fits the peak and sets the step of the line
pointer.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input capture
     - ``pix_capture``
     - registers the pixel pins on ``pix_clk``
   * - input FIFO
     - ``pix_fifo``
     - 32 entries of a pixel pair and a frame-start bit, Gray pointers, overflow
   * - frame control
     - ``frame_ctrl``
     - column reads, pair and column count, marker check, line pointer and phase
   * - interpolator
     - ``interp``
     - coefficient table, two pixels by four taps, merge into five addends
   * - bank pipeline
     - ``line_bank`` (8)
     - read, add with forwarding, write, finished-column tap
   * - line weights
     - ``line_weight``
     - weight of each of the 32 lines, reciprocal for the finishing line
   * - normalizer
     - ``normalizer``
     - sum times reciprocal, rounded and saturated to 8 bits
   * - output port
     - ``out_port``
     - output registers, divider, line start and valid, overflow
   * - estimator
     - ``vel_bin``, ``vel_corr``, ``vel_peak``, ``vel_loop``
     - binning, ``LAGS`` correlations, parabolic peak fit, loop filter
   * - history
     - ``vel_history``
     - 512x64 history SRAM and its schedule
   * - host port
     - ``spi_slave``, ``reg_file``
     - SPI mode 0, register file in the core domain
   * - memory BIST
     - ``mbist_ctrl``, ``mbist_compare``
     - mode sequencer, March C- controller, one comparator per memory
   * - clock and reset
     - ``clk_rst``
     - test clock muxes, reset synchronizers, shift enable

Clock gates (``sg13g2_slgcp_1``), clock muxes, synchronizers, reset
synchronizers and the SRAMs are each behind a wrapper module
(``cell_clock_gate``, ``cell_clock_mux``, ``sync_bit``, ``sync_reset``,
``bank_ram``, ``history_ram``).

Geometry of the line pointer
----------------------------

Every frame f that the core accepts has a line pointer ``Q(f)``, an unsigned
number with 5 integer and 12 fractional bits that wraps at 32. Its integer part
is ``N(f)`` and its phase ``phi(f)`` is the top four fractional bits. The step
``s(f)`` (13 bits, 12 fractional, 615 to 4,096) moves the pointer to the next
frame::

   Q(f+1) = (Q(f) + s(f)) mod 2^17

``Q`` is 0 in the first frame after every clear. A pixel of row r in frame f
lies at line coordinate ``Q(f) - r``, which an object keeps while it moves at
``s`` rows per frame. Lines are numbered in the order that objects enter, so the
newest line is at row 0 and the line that finishes leaves at row 15. Line
indices are taken mod 32.

The interpolator spreads the pixel of row r over the four lines
``N - r - 1 + k`` (k = 0 to 3) with coefficients ``c_k(phi)`` that sum to 256.
The coefficients are the cubic B-spline at ``t = phi/16``, rounded, with the
remainder put on the largest coefficient:

.. list-table::
   :header-rows: 1

   * - phi
     - c0
     - c1
     - c2
     - c3
   * - 0
     - 43
     - 170
     - 43
     - 0
   * - 1
     - 35
     - 170
     - 51
     - 0
   * - 2
     - 29
     - 167
     - 60
     - 0
   * - 3
     - 23
     - 163
     - 70
     - 0
   * - 4
     - 18
     - 156
     - 81
     - 1
   * - 5
     - 14
     - 150
     - 91
     - 1
   * - 6
     - 10
     - 142
     - 102
     - 2
   * - 7
     - 8
     - 132
     - 112
     - 4
   * - 8
     - 5
     - 123
     - 123
     - 5
   * - 9
     - 4
     - 112
     - 132
     - 8
   * - 10
     - 2
     - 102
     - 142
     - 10
   * - 11
     - 1
     - 91
     - 150
     - 14
   * - 12
     - 1
     - 81
     - 156
     - 18
   * - 13
     - 0
     - 70
     - 163
     - 23
   * - 14
     - 0
     - 60
     - 167
     - 29
   * - 15
     - 0
     - 51
     - 170
     - 35

A pair p (rows r = 2p and r + 1, pixels ``p0`` and ``p1``) touches the five lines
``line(j) = (N - 2p - 2 + j) mod 32``, j = 0 to 4. Its merged addends are::

   a(j) = c_j * p1 + c_(j-1) * p0        with c_(-1) = c_4 = 0

Each addend goes to bank ``line(j) mod 8`` at address
``(line(j) div 8) * 128 + column``. Five consecutive lines fall in five
different banks. The next pair of the same column touches three of the same
words one cycle later and one two cycles later. No other pair of the frame
touches them.

A line finishes in frame f when ``N(f+1) != N(f)``. It is line
``F(f) = (N(f) - 16) mod 32``, whose only addend in frame f is ``a(0)`` of pair
7 (``c0 * p15``). In such a frame, that addend of every column adds, sends the
sum to the normalizer and writes zero back. Since ``s <= 1``, at most one line
finishes per frame and every line finishes exactly once.

The weight of line l in frame f is the sum of the coefficients that reach it::

   d = (N(f) - l) mod 32
   w_f(l) = sum over k = 0..3 with 0 <= d - 1 + k <= 15 (d taken in -2..29) of c_k(phi(f))

which is 256 for d = 1 to 13, ``c0 + c1 + c2`` for 14, ``c0 + c1`` for 15, ``c0``
for 16, ``c1 + c2 + c3`` for 0, ``c2 + c3`` for 31, ``c3`` for 30 and 0 otherwise.
The weight ``W(l)`` is the sum of ``w_f(l)`` over the accepted frames since the
clear or since the frame in which l last finished. The finishing line's weight
includes its finishing frame.

Word lengths
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - range and reason
   * - pixel
     - 10 unsigned
     - sensor
   * - coefficient
     - 8 unsigned
     - at most 170, and a phase sums to 256
   * - product
     - 18 unsigned
     - 1,023 x 170
   * - merged addend
     - 18 unsigned
     - at most 1,023 x 246 = 251,658
   * - partial sum
     - 28 unsigned, in a 32-bit word
     - at most 1,023 x 34,048, about 2^25.1, so 2.9 bits of margin
   * - line weight
     - 16 unsigned
     - 19 pointer positions, at most 7 frames each at 0.15, x 256 = 34,048
   * - reciprocal
     - 20 unsigned
     - ``min(floor(G * 2^24 / W), 2^20 - 1)``
   * - gain G
     - 8 unsigned, 6 fractional
     - 0.016 to 3.98
   * - output
     - 8 unsigned
     - rounded and saturated
   * - line pointer Q
     - 17 unsigned, 12 fractional
     - 32 lines
   * - step s
     - 13 unsigned, 12 fractional
     - 615 to 4,096, 0.150 to 1 row per frame
   * - bin
     - 12 unsigned
     - four pixels of a row
   * - gradient
     - 8 signed
     - ``(b[g] - b[g-1]) >> 4``, saturated
   * - correlation
     - 21 signed
     - 31 products of at most 2^14
   * - fitted speed v
     - 13 unsigned, 12 fractional
     - ``2^15 * den / D``

The partial sums keep every product bit, so summing is exact. The sensor's 10
bits carry to the output through the reciprocal at about 13 significant bits.
The estimator works on 8-bit gradients, because the correlation only has to
place its peak and the fit and loop filter average the quantization out. The choice of
word lengths by the task's precision, rather than by the widest operand, follows
the reasoning in "Du parallélisme connexionniste à une pratique de calcul
distribué numérique bio-inspiré" (Girau, 2007), section 2.1.1, "Détermination de
la précision", and appendix B.3.2.

Normalization
-------------

For the line F that finishes in frame f, with final weight W and gain G::

   R   = min(floor(G * 2^24 / W), 2^20 - 1)      (R = 2^20 - 1 when W = 0)
   out = min(255, floor((sum * R + 2^29) / 2^30))

With G = 16 (0.25), a line of constant pixel value x gives ``round(x / 4)``.
``R`` is computed during frame f-1, from ``GAIN`` as it stands when the
computation starts. ``W`` includes frame f, whose weights follow from ``Q(f)``,
and whether any line finishes in f follows from ``Q(f+1) = Q(f) + s(f)``, so
``s(f)`` must be known during frame f-1.

Lines are sent only from the first complete line on. ``Q`` is 0 in the first
frame after a clear, so line 2 is the first line that entered at row 0 after
the clear. A line that finishes in frame f is sent when ``N(f)``, counted
without wrapping since the clear, is 18 or more, so line 2 is the first line
sent. The beats of earlier lines are not sent, but their words are still zeroed
and their weights reset.

Velocity estimator
------------------

For each accepted frame f, rows 4 and 12 are binned into 32 groups of four
columns (``b[g]``, g = 0 to 31) and turned into gradients::

   e[0] = 0
   e[g] = clamp((b[g] - b[g-1]) >> 4, -128, 127)      (arithmetic shift)

The history holds ``e4`` of the last 64 accepted frames. Let ``n(f)`` be the
number of frames accepted since the clear, counting f, so the first frame has
n = 1. The correlation of frame f at lag k compares row 12 now with row 4 of
``d(k)`` frames ago::

   C(k) = sum over g = 1..31 of e12_f[g] * e4_(f-d(k))[g],     k = 0 .. LAGS-1

``LAGS`` is 32, and the delays are spaced by the table::

   d(k) = 7 + k       for k = 0 .. 14     (7 to 21 frames, one apart)
   d(k) = 2k - 7      for k = 15 .. 31    (23 to 55 frames, two apart)

An object at v rows per frame passes from row 4 to row 12 in 8 / v frames.
One frame of delay at 8 frames is 11% of the speed, but two frames at 54 are
under 4%, so the long delays are spaced by two frames. ``d(1) = 8`` keeps the
peak of 1 row per frame inside the table, and ``d(30) = 53`` that of 0.15 row
per frame (53.3 frames).

An estimate is made only when ``n(f) >= d(LAGS-1) + 2``, that is from the 57th
frame after the clear. The count n is kept apart from ``FRAME_COUNT``, which
wraps. It saturates at the start frame and restarts only at a clear. The peak
``k*`` of an estimate is the smallest k with the largest ``C(k)``. The
estimate is valid when all of these hold::

   1 <= k* <= LAGS - 2
   C(k*) > T                              (THRESHOLD, unsigned)
   den = 2 * (2*C(k*) - C(k*-1) - C(k*+1)) > 0

The parabolic fit places the peak at the vertex of the parabola through the
three delays ``d(k*-1)``, ``d(k*)`` and ``d(k*+1)``. With the spacings
``a = d(k*) - d(k*-1)`` and ``b = d(k*+1) - d(k*)``, the rise
``X = C(k*) - C(k*-1)`` and the fall ``Y = C(k*) - C(k*+1)``::

   den' = 2 * (b*X + a*Y)
   num' = b*b*X - a*a*Y
   D = d(k*) * den' + num'
   v = floor(2^15 * den' / D)

which is the speed in rows per frame with 12 fractional bits. Where the
spacings are equal (``a = b = s``), ``den' = s * den`` and ``num' = s*s * num``
with ``num = C(k*+1) - C(k*-1)``, so the hardware uses::

   k* <= 13:  D = d(k*) * den + num,       v = floor(2^15 * den / D)
   k* >= 15:  D = d(k*) * den + 2 * num,   v = floor(2^15 * den / D)
   k* = 14:   den' = 2 * (2X + Y),  num' = 4X - Y,  D = 21 * den' + num'

Lag 14 is the join, whose neighbours lie one frame below and two above. The
vertex moves the peak by at most half a spacing, so D is positive. At the join
it lies between 20.5 and 22 frames. ``C`` fits 21 bits, ``den'`` 23 bits, ``D``
stays below 2^28 and v below 2^13. The loop filter then sets its state E::

   first valid estimate after the clear:  E = clamp(v)
   later valid estimates:                 E = clamp(E + ((v - E) >>> 2))
   no valid estimate:                     E unchanged

where ``clamp`` limits to 615 to 4,096 and ``>>>`` is an arithmetic shift.
Until the first valid estimate after a clear, the step is ``STEP_DEFAULT``
(clamped). After it, the step is E, which holds its last value whenever the peak
is rejected. An isolated object after a gap is therefore summed at the tracked
speed and not at the default one. ``PEAK_LAG`` reads the lag index ``k*`` of
the last valid estimate, 1 to 30, and 0 until the first valid estimate after a
clear. Its delay is ``d(k*)``.

The estimate of frame f sets the step from frame f+2 to f+3::

   s(f+2) = E after the estimate of frame f, or STEP_DEFAULT before the first valid one
   s(0) = s(1) = STEP_DEFAULT

so each frame starts with its own step known, which fixes the line that finishes
in it, and the step after it is latched during the frame, once the estimate of
two frames earlier is done. That is in time for the reciprocal of the next
frame's finishing line, whose weight depends on it. The estimator finishes a
frame's estimate within 200 cycles of the frame's last read. A peak is
interior for true delays from 7.5 to 54 frames, 0.148 to 1.067 rows per frame,
which covers the clamp range of 615 to 4,096.

For each group of rows 4 and 12, the history is read newest frame first, one
word of four frames a cycle, 14 words from delay 7 on. The words fill a chain
of 52 gradients, delays 7 to 58 in order, and lag k multiplies chain position
``d(k) - 7``. The gradients of delays 56 to 58 are read but never used. The
pass of one group takes 17 cycles, within the 32 cycles between groups: 14
reads, the write of the current frame's row-4 gradient into its field of the
word (a bit-masked write, since the word also holds three other frames), and
two cycles in which the last word reaches the chain and the products are
accumulated.

Input timing
------------

The latency rule pins every step between the pixel pins and the read. Edges are
rising edges.

#. ``pix_capture`` samples ``pix_data``, ``pix_valid`` and ``pix_frame_start``
   at pixel edge P.
#. At pixel edge P+1 the pair is written into the FIFO and the write pointer
   (Gray code) advances.
#. The pointer crosses through two flip-flops clocked by ``core_clk``, at the
   first and second core edges after P+1 (C1 and C2).
#. A column starts at the first core edge S after C2 of its eighth pair at which
   ``out_clk`` rises, and no earlier than eight edges after the start of the
   column before. There is no gap at a frame boundary.
#. Pair j of the column is read (loaded from the FIFO into the datapath) at edge
   S + j.
#. The beat of the column, if its frame finishes a line, is loaded into the
   output registers at edge S + 7 + 12, an edge at which ``out_clk`` falls.

The chip testbench knows S without looking inside the chip. It drives the pixel
clock at the core clock's period with its rising edges in the middle of the core
cycle, records P for each pair, and takes the ``out_clk`` phase from the pin.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - S + j
     - FIFO read
     - west
   * - +1, +2
     - coefficient select, multiply
     - west
   * - +3
     - merge, bank and address
     - west
   * - +4
     - transport to the bank (read address register)
     - spine
   * - +5
     - SRAM read (the macro latches the address)
     - spine
   * - +6
     - read data captured beside the macro
     - spine
   * - +7
     - add and forwarding select (sum register, drives the write port)
     - spine
   * - +8
     - SRAM write (the macro latches the sum), transport to the east band
     - spine
   * - +9, +10
     - normalize
     - east
   * - +11
     - round, saturate
     - east
   * - +12
     - output register, on an edge where ``out_clk`` falls
     - east

A word is read at edge +5 and written at edge +8. The pair one cycle later
reads it at +6 and the pair two cycles later at +7, both before the write, so
the add stage takes the sum of the access one or two cycles earlier when the
address matches (the last two sums). Same-address accesses three cycles apart,
where a read would meet the write in one cycle, never occur, and an assertion
in ``line_bank`` checks it. The 12 cycles lie within the 17 allowed, which
leaves five in reserve.

Throughput
----------

A frame is 128 columns of eight reads, 1,024 cycles. A column waits at most one
cycle for the ``out_clk`` phase, so a frame from a sensor at 100 MHz takes about
1,178 core cycles of input, and the core reads it in at most 1,024 + 128 = 1,152
cycles in the worst phase case and 1,024 when the FIFO holds data, against the
1,150 required. The estimator and the weight unit work beside the datapath and
never stall it. Their per-frame work (peak search, fit, division, reciprocal)
takes under 200 cycles.

Clearing
--------

After reset, a soft reset, BIST or a restart, the banks, the history, the line
weights, the frame count and the estimator state are cleared in 512 cycles, one
address of every memory per cycle, before the port opens. ``Q`` and ``n`` start
at 0, the loop filter has no estimate, and the step is ``STEP_DEFAULT``.
``LOCKED`` and ``PEAK_LAG`` read 0 until the first valid estimate after the
clear.

Size
----

The requirements accept 32 to 56 lags after trial synthesis, the count that
comes nearest 31,000 placed cells. The first synthesis at 48 lags one frame
apart gave 41,042 cells, and placement 46,656, of which the correlator was
about 18,800, some 390 cells a lag (runs synth-1 and place-1). Every lag
below 48 moves the size toward 31,000, so ``LAGS`` is 32, the lower end of the
range, and the speed range of 0.15 to 1 row per frame is kept by spacing the
long delays (Velocity estimator). At 390 cells a lag the change saves about
6,200 cells, so the partition is expected near 40,000 placed cells, still
about 30% above the 31,000 that the requirements give as an estimate. No
function is cut and no logic is added to move the size further. The size at
32 lags is given in run synth-2.

RTL freeze
----------

The RTL was first frozen at commit 95d70b8, after the first full pass through
layout and sign-off. The freeze was lifted once, for the change to 32 lags
(finding R10 of the design review), and the RTL is frozen again at commit
f520cc3. A later change to ``rtl/`` needs a reason from a sign-off report, a
review finding or a failing test, named in its commit. The freeze was lifted a
second time for the changes of section Power alone, with the power report of
run power-1 as their reason, and a third time for release 3.0, whose changes
and freeze are given in section Speed grade, subsection RTL freeze of the
grade.

Release 2.1
-----------

Release 2.1 adds the register ``RESTARTS`` (interface, section Registers).
Two counters in ``reg_file`` count the restarts by cause, ``tdi_core`` passes
the sequencer's two causes to them while the port is open, and the read
multiplexer gains address 0x0D. The testbench's checks of the register are
described in "Chip testbench", section Release 2.1.

The release was built as an ECO on release 2.0's routed partition, so that
release 2.0's RTL, constraints, testbench and flow stayed as they were. Its
RTL and testbench changes were kept as patches on release 2.0 and signed off
in configurations of their own (``tdi_core_eco1`` and ``tignish_eco1``).
They are now part of ``rtl/`` and ``tb/``, where release 3.0 builds them
through the ordinary flow, so the steps below describe release 2.1's layout
alone. Releases 2.1 and 2.0 build from commit 60c2e09: ``make signoff`` builds
and signs off both, ``make handoff-eco1`` writes release 2.1's set and ``make
handoff`` release 2.0's.

The ECO worked on release 2.0's final partition in these steps. The figures
are those of run closure-14.

.. list-table::
   :header-rows: 1

   * - step
     - what was done
     - result
   * - synthesis
     - the changed RTL with the partition's own synthesis script
     - 35,762 cells against release 2.0's 35,742, ``u_regs`` 518 against 419
   * - cones
     - the fan-in cones of the changed registers (the 16 bits of
       ``u_regs.rd_hold``, whose read multiplexer gains address 0x0D, and the
       16 counter bits) were taken from the new netlist and copied into the
       database. A cone ends at a register, clock gate, macro or port, whose
       names the database shares, and passes through buffers.
     - 224 gates and 16 registers
   * - sweep
     - gates of the old cones whose outputs lost every load were removed
     - 139 cells, 131 of the old read multiplexer and 8 repair buffers on it
   * - taps
     - each net of the base that feeds the new cones does so through a buffer
       of its own beside its driver, on the copy of the signal where the old
       cone read it. Joined straight to the base's nets, the new cones took
       0.5 ns of setup from the ``bist_done`` output (run eco1-trials).
     - 139 buffers
   * - clock and placement
     - each new register joined the core clock leaf nearest its place, at
       most two on a leaf and never past the leaf's eight sinks, and was
       placed beside that leaf's nearest pin. The gates went to the mean place
       of the cells they join, and each new cell took a run of fill cells wide
       enough for it. The base's cells were locked while the placer legalized.
     - 483 fill cells taken out, 11.4 um largest move, no base cell moved
   * - scan
     - each new register was stitched ahead of a core clock chain flop near
       it, two in each chain, never between a synchronizer's two stages
     - eight chains of 808 flops, 10 lockup latches
   * - route and repair
     - the changed nets were routed again, then four rounds as in ``make
       eco`` (electrical limits, setup and hold in ``func``, setup and hold
       in ``shift``, setup in ``func``, a timing check in ``shift``), with
       the base's cells held in place and size
     - 19 buffers for fanout and capacitance, 61 hold buffers, 3 cells
       resized, all of them new

The frozen check of ``tdi_core_eco1`` counted 459 cells added, 139 removed,
none resized or moved, and 992 nets rerouted. Its exceptions listed the 139
removed cells, checked against the ECO's own list, and the 16 new registers,
which join the clock tree's leaves. The chip top kept release 2.0's database
and DEF byte for byte.

The 16 counter flops run on the free core clock, because in the ECO a clock
gate would have been a new cell of the routed tree. At the workload they draw
about 0.08 mW: the flops of ``u_regs`` take 0.141 mW against 0.061 mW in
release 2.0, and the partition 36.419 mW against 36.432 mW (run closure-14,
``make power-breakdown``). The two workloads differ a little, since release
2.1's testbench also reads ``RESTARTS`` in that run. The 6,464 scan flops of
release 2.1 form eight chains of 808.

Speed grade
-----------

Release 3.0 is release 2.1 at a faster grade. The core clock is timed at
8.0 ns (125 MHz) in ``func`` and ``bist`` at both levels, and the forwarded
clock follows it at half the rate. The function at the ports is release 2.1's,
``RESTARTS`` included, and the outline, pins, pad ring, bond list and package
are those of release 2.1, so the part fits the same boards. The uncertainties
(0.25 ns for setup, 0.05 ns for hold), the 5% OCV derate, the slow, typical
and fast corners and every board budget at the pins are kept.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` and ``bist``
     - ``shift``
   * - ``core_clk``
     - 8.0 ns
     - 40 ns
   * - ``out_clk``
     - 16.0 ns, ``core_clk`` divided by two and forwarded
     -
   * - ``pix_clk``
     - 10.0 ns, asynchronous
     -
   * - ``spi_sclk``
     - 50.0 ns, asynchronous
     -

The grade is held to these targets. The subsections below derive those that
change with the period.

.. list-table::
   :header-rows: 1

   * - target
     - required
   * - function at the ports
     - release 2.1's, ``RESTARTS`` included
   * - setup and hold, every mode, slow, typical and fast corners
     - slack >= 0 at both levels and flat, ``core_clk`` at 8.0 ns
   * - read-to-beat latency
     - 12 core cycles, spread 0
   * - frame period, sensor at 9.75 ns
     - at most 1,150 core cycles
   * - BIST of nine macros
     - at most 20,000 cycles
   * - scan
     - eight chains within 5%
   * - line and branch coverage
     - 90% at both levels
   * - mutants, all and control
     - 26 of 30 and 14 of 20 at both levels
   * - SRAM address, data and read pins, ``func`` slow
     - 0.4 ns setup slack at 8.0 ns, with the BIST logic in place
   * - sort port
     - as section Forwarded clock budget derives
   * - core clock tree at the slow corner (``make clock-report``)
     - as subsection Status outputs and the core clock tree derives
   * - crossings between ``core_clk``, ``pix_clk`` and ``spi_sclk``
     - bounded at 7.0 ns
   * - static IR drop
     - 2% at the partition, 1% at the top
   * - outline, pins, pad ring, bond list and package
     - release 2.1's
   * - starting utilization on that outline
     - reported against 52%. A growth of the cell area by more than one
       point is traced and recovered before the outline is changed.
   * - partition power at the workload, 125 MHz, typical corner
     - at most 57.0 mW

Testbench period and target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench keeps running at ``period_ns`` 8.695. Its throughput run drives
the sensor at a fixed 9.75 ns a pair, so a frame of 1,024 pairs lasts
9,984 ns, which is 1,248 cycles at 8.0 ns. At that period the run would
measure the sensor rather than the design. Latency, frame period and BIST
length are counted in core cycles and do not depend on the period, so the
bench checks them at 8.695 ns. Both design descriptions give ``core_clk`` a
``target_ns`` of 8.0, and both sign-off configurations have a goal of at most
8.0 ns on ``period_ns``, the period of the first clock of the design
description (``core_clk``). Timing is therefore judged at 8.0 ns and function
at 8.695 ns.

SRAM read budget at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read budget of section SRAM read budget, taken at 8.0 ns, leaves almost
nothing for wire and skew::

   6.93 (derated access) + 0.25 (uncertainty) + 0.35 (capture setup)
      + 0.4 (margin) = 7.93 ns,  so 8.0 - 7.93 = 0.07 ns

This budget uses the access time of the macro's Liberty at the slow corner.
The timer measures the arrival of the data at the capture flops, with each
pin's own load and slew and with the clock lead of the macro, the time by
which its clock comes ahead of the mean of its capture flops. The lead adds to
the read side (0.36 to 0.55 ns in run closure-11, section Scan and clock
trees). In run grade-1, which timed release 2.1's routed partition at 8.0 ns,
every read group (``B_DOUT`` of the banks, ``A_DOUT`` of the history) kept at
least 0.497 ns (bank 7), so the read side meets its margin with the leads of
release 2.1.

The lead moves slack between the two sides of a macro. A lead longer by dL
gives every read path dL and takes dL from every path into the macro on the
same clock: address, write data, byte mask, enables, and the BIST port, which
shares the macro's clock buffer. A shorter lead gives the input side setup
and takes the same from the input hold that the lead covers (0.85 to 1.03 ns
at the slow corner). Each macro's lead is therefore chosen from both sides of
``make sram-paths``, the read groups and the input groups, the history macro
included. The BIST port is not among the groups of ``make sram-paths``, so its
paths are read from the ``bist`` mode's timing.

In grade-1 the only SRAM pins under the margin were ``A_MEN`` and ``A_WEN`` of
banks 0 and 2, at -0.093 to -0.048 ns. They are driven from the BIST
sequencer's datapath reset ``u_mbist.dp_reset``, whose fan-out takes 2.9 ns of
buffering over 1.2 mm. These pins lack up to 0.49 ns, and the read side has at
most 0.097 ns to give, so they are fixed at their source (RTL changes of the
grade below) and not by the lead.

Sort port
~~~~~~~~~

The sort outputs are launched at the core edge where ``out_clk`` falls,
sampled one core period later, and their hold is checked against the edge one
core period before the launch. The core period therefore enters both checks,
and each loses 0.695 ns at 8.0 ns. From the slacks of run closure-14:

.. list-table::
   :header-rows: 1

   * - level, check
     - at 8.695 ns (closure-14)
     - at 8.0 ns, estimate
   * - partition, fast setup
     - 1.611 ns
     - about 0.92 ns
   * - partition, slow hold
     - 1.949 ns
     - about 1.25 ns
   * - chip, fast setup
     - 2.013 ns
     - about 1.32 ns
   * - chip, slow hold
     - 2.070 ns
     - about 1.38 ns

The ``out_clk`` lag chain is re-balanced on the least of these slacks, those
of the partition. With the model of section Forwarded clock budget, a lag
longer by D at the slow corner gives 0.916 + 0.45 D = 1.253 - D, so D = 0.23 ns
and both slacks are 1.02 ns (1.42 and 1.14 ns at the chip). A whole stage
(0.6 ns) overshoots, so a trim stage finer than a delay cell is added. It is
sized on the routed layout from the slow and fast slacks of ``make sort-port``,
because at a threshold of 1.0 ns D must lie within 0.19 to 0.25 ns, and in
closure-13 the model missed the chip's fast setup by 0.45 ns.

The threshold of ``make sort-port`` is derived again from what the check must
catch. At the balance a chain with half its delay leaves 0.03 ns of fast setup,
and data moved by 1 ns leaves 0.02 ns. The threshold lies above these and below
1.02 ns less the trim's measured error, and is entered here with that error.

Status outputs and the core clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bist_done``, ``bist_fail`` and ``irq`` have no board budget. The chip
constraints give them 0 ns outside the pads (section Partition budgets), so
each is timed against ``core_clk`` within one core period, from the clock pin
through the tree, the register and the output pad. At the top they had
+0.153 ns at 8.695 ns (closure-14), so at 8.0 ns they miss by about 0.54 ns,
with the clock reaching their registers after 2.18 ns (mean insertion
2.179 ns, ``make clock-report``).

A short clock branch for the three registers would clock them 0.54 ns ahead
of the tree's mean, and the sign-off holds registers at ports, and the macros,
within 500 ps of the mean. The whole core clock tree must therefore lose
depth instead. Its mean insertion must fall by 0.54 ns, from 2.18 to about
1.64 ns, which gives these targets at the slow corner:

* mean insertion at most 1.6 ns,
* skew over all registers at most 0.5 ns (0.497 ns in closure-14),
* at most 10 levels,
* the registers of the three status outputs at most 1.55 ns.

The last target is needed because the others allow a register 0.5 ns after a
mean of 1.6 ns, at 2.1 ns, where the status outputs would still miss by 0.34 to
0.54 ns. ``make clock-report`` measures the insertion and skew. It is to count
the levels, report the status registers and fail above each target, and
it does so from release 3.0 on.

Three trees were tried at the tree stage (runs cts-1 to cts-3). The tree
builder alone, given larger buffers, came to 10 levels and a mean of 1.97 ns
on the grade's placement. A trunk down the centre channel with one tap a band
spread the taps by 0.67 ns. The flow's own balanced tree of section Scan and
clock trees met every target, and on the routed partition of run closure-15
``make clock-report`` gives a mean insertion of 1.422 ns (1.228 to
1.667 ns), skew 0.440 ns and 10 levels at the slow corner, with the status
registers at 1.23 to 1.24 ns. The status outputs then keep +0.649 ns at the
top. With the tree of cts-1 they had kept +0.174 ns (run trial-1), because
repair at 8.0 ns also shortened their data paths, so the tree's targets hold
more than the status outputs need.

Crossings
~~~~~~~~~

Every crossing between ``core_clk``, ``pix_clk`` and ``spi_sclk`` passes a
two-flop synchronizer or holds its word behind one, and is bounded in delay,
without clock latency, rather than timed against a period. The FIFO's read
pointer steps on consecutive core edges as the FIFO nears full, and the write
side must never read a Gray code that the pointer did not hold. That holds
while every bit of the pointer reaches the far side within one core period
less the skew between the flops that launch it, since the bound leaves their
clock latency out.

The bound of 8.0 ns lay 0.695 ns under the core period of release 2.1, and
equals the period at 8.0 ns. The bound is therefore derived again from the
period::

   8.0 (core period) - 0.5 (skew of the launching tree) - 0.5 (margin) = 7.0 ns

The functional constraints of both modes bound every crossing at 7.0 ns. The
8.0 ns of the sign-off's locked limits is only the longest bound allowed.

Power at 125 MHz
~~~~~~~~~~~~~~~~

The sign-off's power check runs the core clock at the period of the ``func``
constraints, within 1%, so the power workload of both sign-off configurations
is the run ``test=workload`` at 8.0 ns (``[power]`` in the configurations).
That run keeps ``pix_clk`` at 10.0 ns, the sensor of the requirements, which
sends a frame every 1,280 core cycles at 125 MHz, so it is the workload at
125 MHz with that sensor. In run closure-15 the partition draws 39.97 mW at
the sign-off and 55.46 mW with each SRAM access at the energy of the kit's
typical-corner Liberty (``make power-breakdown``), against the goal of
57.0 mW, and the chip 49.88 mW. All are estimates at the typical corner.

A sensor fast enough to keep the core at its full rate, one frame every 1,148
cycles, would raise the activity per cycle. Scaled from the workload at
8.695 ns as run power-5 scaled release 2.1 (its ratios of 1.070 and 1.065
between that load and the run at 8.0 ns), the partition would draw about
42.7 mW at the sign-off and about 59.1 mW at the SRAM tables, 2.1 mW over the
goal. That
load is not the workload of the goal and was not simulated, and the figure is
an estimate.

Operation at 115 MHz
~~~~~~~~~~~~~~~~~~~~

The 115 MHz operating point follows from the sign-off at 125 MHz, which
times the same layout and parasitics with a shorter period, so no timing run
at 8.695 ns is needed. Each kind of check behaves as follows at 8.695 ns
against 8.0 ns.

.. list-table::
   :header-rows: 1

   * - check
     - at 8.695 ns
     - reason
   * - setup against ``core_clk`` in ``func`` and ``bist``
     - gains 0.695 ns at every corner
     - the capture edge comes 0.695 ns later on the same layout and
       parasitics
   * - hold
     - unchanged
     - a hold check compares launch and capture at the same edge, which does
       not depend on the period
   * - sort port, setup
     - gains 0.695 ns
     - the capture is one core period after the launch
   * - sort port, hold
     - gains 0.695 ns
     - the launch is one core period after the hold's reference edge
   * - status outputs
     - gain 0.695 ns
     - timed within one core period
   * - crossings
     - the 7.0 ns bound holds on the same paths
     - the bound does not depend on the period, and the Gray-code condition
       is looser at the longer period
   * - SRAM margin
     - setup gains 0.695 ns, input hold unchanged
     - as for setup and hold
   * - ``shift``
     - unchanged
     - 40 ns in both grades
   * - cycle figures of the testbench
     - the same
     - counted in core cycles, and run at 8.695 ns

First timing at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~

Every internal path with less than 0.695 ns of slack at 8.695 ns fails at
8.0 ns. Run grade-1 timed release 2.1's routed partition at 8.0 ns with its
own sign-off parasitics. At the slow corner in ``func`` it found a worst slack
of -0.363 ns, a total of -1.736 ns and 9 failing endpoints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack
     - path
   * - ``bist_fail``
     - -0.363 ns
     - status output, 2.1 to 2.3 ns of clock insertion at its register
   * - ``irq``
     - -0.326 ns
     - as ``bist_fail``
   * - ``bist_done``
     - -0.314 ns
     - as ``bist_fail``
   * - ``u_weight.weight_target[15]``
     - -0.212 ns
     - 7.2 ns of logic from ``u_weight.index`` through the ring's adder, with
       0.41 ns of clock skew against it
   * - ``u_weight.weight[15]``
     - -0.027 ns
     - as ``weight_target[15]``
   * - ``g_bank[0]`` ``A_MEN``
     - -0.093 ns
     - from ``u_mbist.dp_reset``, 2.9 ns of buffering over 1.2 mm
   * - ``g_bank[0]`` ``A_WEN``
     - -0.085 ns
     - as ``A_MEN``
   * - ``g_bank[2]`` ``A_MEN``
     - -0.055 ns
     - as ``A_MEN`` of bank 0
   * - ``g_bank[2]`` ``A_WEN``
     - -0.048 ns
     - as ``A_MEN`` of bank 0

The fast corner and hold are clean, with fast setup at +0.916 ns and hold at
+0.346 ns (slow) and +0.119 ns (fast). Synthesis at 8.0 ns gave
35,785 cells and 1,957,836 um2 of cells and macros, against 1,957,469 um2 for
release 2.1 (+0.02%). Over the core of release 2.1's outline
(3,738,303 um2, as ``make check-floorplan`` counts it) that is a starting
utilization of 52.37% against 52.36%, well inside one point (about
37,400 um2). With the per-bank copies the grade's RTL gives 1,959,163 um2,
52.41% (run closure-15), against the 52% of the requirements.

RTL changes of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL changes only where a path of the grade needs it.

.. list-table::
   :header-rows: 1

   * - change
     - path
     - grade-1
   * - ``mbist_ctrl`` keeps a registered copy of the datapath reset
       ``dp_reset`` and of ``dp_clear`` for each bank, with the same
       next-state logic as the original, so that each bank's port A select
       and write enable are fed from flops of their own
     - ``A_MEN`` and ``A_WEN`` of banks 0 and 2
     - -0.093 to -0.048 ns

The copies hold the original's value in every cycle, so no output changes.
They add two flops a bank, which join the scan chains. The status outputs are
left to the shallower clock tree and take no RTL change. The paths into
``u_weight``, the banks' add and forward, the correlator's accumulate and the
BIST compare took none either: none failed at placement (run place-3.0), and
in run closure-15 the worst setup path of the partition at the slow corner,
+0.391 ns, runs from a write-pointer synchronizer of the FIFO into the BIST
sequencer's March address. A further change is made only where a report, a
review finding or a failing test asks for it, and is entered in this table
with its path.

RTL freeze of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The freeze of section RTL freeze was lifted for the change above. The RTL of
the grade is frozen at commit 51b66e2, because placed timing at the slow
corner met the rule of being within about 5% of 8.0 ns (run place-3.0,
``make placed-timing`` with ideal clocks). Every register-to-register and
SRAM path kept at least +0.50 ns there, and ``u_weight`` did not appear among
the worst paths, so it takes no RTL change. The only failing endpoints were
the eleven sort outputs against ``out_clk`` (-1.35 ns), whose lag comes from
the delay chain on the forwarded clock and counts only once clocks are
propagated behind the tree. After the freeze a change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its
commit.

Release 3.0 against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's figures are those of run closure-15, timed at 8.0 ns, and
release 2.1's those of run closure-14, at 8.695 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (closure-15)
     - release 2.1 (closure-14)
   * - partition setup, ``func`` and ``bist``: slow, typical, fast
     - +0.391, +1.685, +1.039 ns
     - +0.332, +1.631, +1.611 ns
   * - partition setup, ``shift``: slow, typical, fast
     - +4.413, +5.737, +6.462 ns
     - +4.586, +5.764, +6.411 ns
   * - partition hold, ``func`` and ``bist``: slow, typical, fast
     - +0.362, +0.216, +0.122 ns
     - +0.346, +0.199, +0.119 ns
   * - partition hold, ``shift``: slow, typical, fast
     - +0.362, +0.216, +0.122 ns
     - +0.303, +0.199, +0.119 ns
   * - top setup, ``func`` and ``bist``: slow, typical, fast
     - +0.649, +1.995, +1.458 ns
     - +0.153, +2.484, +2.013 ns
   * - top setup, ``shift``: slow, typical, fast
     - +6.902, +7.308, +7.549 ns
     - +6.864, +7.281, +7.529 ns
   * - top hold, ``func`` and ``bist``: slow, typical, fast; ``shift`` fast
     - +0.832, +0.862, +0.894; +0.548 ns
     - +1.246, +1.118, +1.074; +0.521 ns
   * - flat timing, setup and hold, every mode and corner
     - +0.631, +0.127 ns
     - +0.157, +0.116 ns
   * - sort port at the chip, setup and hold: slow, typical, fast
     - 2.992 and 1.570, 1.995 and 3.197, 1.458 and 4.109 ns
     - 3.343 and 2.070, 2.484 and 3.768, 2.013 and 4.732 ns
   * - sort port at the partition, setup and hold: slow, typical, fast
     - 3.043 and 1.380, 1.744 and 2.977, 1.038 and 3.848 ns
     - 3.421 and 1.949, 2.245 and 3.614, 1.611 and 4.521 ns
   * - SRAM paths, ``func`` slow: least read group, leads
     - 0.786 ns (bank 0), leads 0.343 to 0.496 ns
     - every pin group keeps 0.4 ns
   * - core clock at the slow corner: insertion min, mean, max; skew; levels
     - 1.228, 1.422, 1.667 ns; 0.440 ns; 10
     - 2.056, 2.177, 2.553 ns; 0.497 ns; 12
   * - status registers' clock at the slow corner
     - 1.23 to 1.24 ns
     - 2.1 to 2.3 ns (grade-1)
   * - static drop, partition and top
     - 0.148%, 0.233%
     - 0.120%, 0.212%
   * - power at the workload, partition: sign-off, SRAM table energy
     - 39.97 mW, 55.46 mW (125 MHz)
     - 36.42 mW, 51.45 mW (115 MHz)
   * - power at the workload, chip
     - 49.88 mW (125 MHz)
     - 45.72 mW (115 MHz)
   * - cells, synthesized and placed
     - 35,815 and 43,597
     - 35,753 and 43,822
   * - starting utilization, placed utilization
     - 52.41% and 57.28%
     - 52.36% and 56.92%
   * - mutants, partition and chip, all and control
     - 28 and 18, 26 and 17
     - 28 and 18, 26 and 16

The partition's fast setup is its sort port, whose lag the chain now sets
0.23 ns longer. The core clock tree of release 3.0 draws 11.54 mW at the
partition against 8.14 mW in release 2.1 at 115 MHz, most of the rise in the
larger buffers of its upper levels.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - ``core_clk``
     - pad, north
     - 8.0 ns, 40 ns in ``shift``
     - datapath, estimator, BIST, register file
   * - ``pix_clk``
     - pad, west
     - 10.0 ns, asynchronous
     - input capture, FIFO write side
   * - ``spi_sclk``
     - pad, north
     - 50.0 ns, asynchronous
     - SPI shift register
   * - ``out_clk``
     - divider flop, east
     - 16.0 ns
     - forwarded to the sort controller

These are the periods of release 3.0 (section Speed grade). Release 2.1 ran
``core_clk`` at 8.695 ns and ``out_clk`` at 17.39 ns, and the testbench still
runs the core clock at 8.695 ns.

The FIFO's Gray pointers and its port-open, write-active and overflow levels
cross between ``pix_clk`` and ``core_clk``, and the SPI request toggles with
their held words cross between ``spi_sclk`` and ``core_clk``. Each level and
toggle passes a two-flop synchronizer, and the words it qualifies are stable
while it crosses.

In ``test_mode`` the pixel and SPI logic take ``core_clk`` through clock muxes
and every reset follows ``rst_n``. The ``shift`` constraints fix only
``test_mode``, so both shift and capture paths, including those between the
three clock domains, are timed at 25 MHz.

Memory BIST
-----------

March C- is {w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); r0},
ten operations a word. With one operation per cycle on all nine macros at once,
two backgrounds take 2 x 10 x 512 = 10,240 cycles. The start synchronizer, the
drain of the 20-cycle pipeline, the FIFO flush and the idle cycles around both
BIST_EN edges add under 64, so ``bist_done`` rises about 10,300 cycles after the
start, against 20,000 allowed. The clear of 512 cycles follows ``bist_done``.
These figures hold while the pixel clock runs. If it stops while the port is
open, the FIFO's write side stays active, the close before BIST waits out its
limit of 256 cycles, and ``bist_done`` comes about 230 cycles later (10,506
cycles in the testbench), still within the 20,000 allowed (design review T1).
The clear after BIST, a soft reset or a restart then runs without the pixel
domain, but the port opens only once the FIFO's write-active level has been
low for four cycles. With the pixel clock stopped that is after the clock
returns, when the write side has seen the port closed and gone idle. Pairs
that it took at its first edges from its state before the stop are emptied by
the flush, which lasts until the port opens.

History capacity
----------------

The history holds 64 frames of 32 gradients, 16 bits a gradient, 512 words of
64 bits, each word holding one group of four consecutive frames. A field
holds the 8-bit gradient in its low byte and zero above. The oldest
frame that a correlation needs lies ``d(31) = 55`` frames back. A pass reads
whole words, which by the slot alignment reach up to 62 frames back, and never
the word of the current frame, which is written after the reads.

SRAM read budget
----------------

The read data leaves a macro 6.6 ns after its clock at the slow corner, 6.93 ns
with the 5% derate. A period of 8.695 ns less 0.25 ns of uncertainty, 0.35 ns
of capture setup and the 0.4 ns margin that the functional read paths keep
leaves 0.76 ns for wire and skew. The capture flops therefore sit within about
50 um of the DOUT pins, and each macro has its own clock sub-tree that clocks
it about 0.4 ns ahead of its capture flops. The offset also covers the macros'
input hold of 0.85 to 1.03 ns at the slow corner.

Forwarded clock budget
----------------------

The east data is launched at the core edge where ``out_clk`` falls and is
sampled at the next rising edge of ``out_clk``, one core period later. Data
and clock leave through the same output pad. Hold is checked against the
rising edge one core period before the launch, because data never changes at
an edge where ``out_clk`` rises. A testbench assertion checks that in every
run, and the constraints carry it as a written hold exception.

If ``out_clk`` reaches its pin a time L after the data that it samples, the
board's setup of 7.5 ns and hold of 1.5 ns leave these slacks, with the core
period P = 8.0 ns, the uncertainties of 0.25 ns (setup) and 0.05 ns (hold),
and d for the 5% derate of the two pad paths::

    setup = P - 7.5 - 0.25 + L - d = 0.25 + L - d
    hold  = P - 1.5 - 0.05 - L - d = 6.45 - L - d

The two are equal at L = (7.5 - 1.5 + 0.25 - 0.05) / 2 = 3.1 ns, where each
is about 3.35 ns less the derate. P enters both slacks, so each loses 0.695 ns
against the 8.695 ns of release 2.1. A lag built of cells cannot stay at
3.1 ns at every corner, because a cell's delay at the fast corner is about
0.45 of its delay at the slow corner (0.45 to 0.47 for the kit's delay cells
and about 0.5 for ``sg13g2_buf_1``, from the kit's Liberty). The lag is
therefore a chain of delay cells whose length balances the least slacks.

The chain is sized on the slacks of release 2.1's sign-off (run closure-14),
each lowered by 0.695 ns:

.. list-table:: Expected sort-port slacks at P = 8.0 ns with release 2.1's chain of 4.17 ns
   :header-rows: 1

   * - level, corner
     - setup
     - hold
   * - chip, slow
     - 2.648 ns
     - 1.375 ns
   * - chip, typical
     - 1.789 ns
     - 3.073 ns
   * - chip, fast
     - 1.318 ns
     - 4.037 ns
   * - partition, slow
     - 2.726 ns
     - 1.254 ns
   * - partition, typical
     - 1.550 ns
     - 2.919 ns
   * - partition, fast
     - 0.916 ns
     - 3.826 ns

The timer gives the effect of the chain's delay D, as the flow measures it at
the slow corner (late arrival), on the placed partition (run sort-trial):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - +0.905 D
     - -1.00 D
   * - typical
     - +0.58 D
     - -0.63 D
   * - fast
     - +0.40 D
     - -0.44 D

Setup gains less than hold loses because the capture clock is derated early
(0.95) for setup and late (1.05) for hold. The least of all twelve slacks is
largest where the partition's slow hold equals its fast setup::

    1.254 - D' = 0.916 + 0.40 D',  so D' = 0.24 ns

The chain's target is therefore 4.17 + 0.24 = 4.4 ns (flow setting
``OUT_CLK_CHAIN_NS``). It leaves 1.01 ns of slow hold and fast setup at the
partition, and 1.13 ns of slow hold and 1.41 ns of fast setup at the chip,
whose own balance would lie only 0.04 ns above release 2.1's chain. The
partition therefore sets the target.

The partition places the chain between the ``out_clk`` divider and its port
buffer. The flow adds whole stages of ``sg13g2_dlygate4sd3_1``, about 0.6 ns
each, while one more stays within the target. It then inserts one trim stage,
tries ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1`` in its place, and keeps the cell that brings the
chain nearest the target, or no trim stage if the whole stages are nearest.
Every stage is measured by the timer at the slow corner. In run sort-trial
the trims measured 0.104, 0.211, 0.292 and 0.590 ns, and the chain came to
4.358 ns with seven whole stages and ``sg13g2_buf_1``. The widest step, from
``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd3_1``, bounds the chain's error
at about 0.15 ns. The chain is kept from sizing and removal by repair. The
output registers, the divider and the chain share one leaf cluster beside the
east pads, and no logic follows the output registers, so the lag comes from
the chain and not from repair.

The sort-port check (``make sort-port``) asks for at least 1.0 ns of setup
and hold at every corner at both levels. The check must fail a chain with half
its delay and data moved by 1 ns, and pass the balanced chain. At the target,
these faults leave the following least slacks:

.. list-table::
   :header-rows: 1

   * - fault
     - partition
     - chip
   * - chain of 2.2 ns, fast setup
     - 0.14 ns
     - 0.54 ns
   * - data 1 ns later, fast setup
     - 0.01 ns
     - 0.41 ns
   * - data 1 ns earlier, slow hold
     - 0.01 ns
     - 0.13 ns

Each fault fails at both levels for any threshold above 0.54 ns, and the
balanced chain passes up to about 1.01 ns by this estimate. The check keeps
the 1.0 ns of the earlier releases, which lies inside that range. The routed
chain of release 3.0 meets it, with 1.038 ns of fast setup at the partition
and 1.458 ns at the chip (run closure-15), but with little to spare: a trim
stage that lands 0.15 ns off its target can take the partition under it, and
the check then fails rather than the threshold moving.

At placement, with ideal clocks and the path from the divider to the
``out_clk`` pin added as a tree without skew would add it, the chain of
4.358 ns leaves 0.869 ns of slow hold and 1.156 ns of fast setup (run
sort-trial). By that estimate the balance would lie near 4.2 ns. The sign-off
at 8.0 ns decided between the two estimates: with the chain at 4.398 ns, run
closure-15 gives the partition 1.380 ns of slow hold and 1.038 ns of fast
setup, and the chip 1.570 and 1.458 ns, close to the balance of the estimate
from release 2.1's sign-off.

Release 2.1's sign-off (run closure-14) gave these slacks at 8.695 ns, with
the chain of seven stages of ``sg13g2_dlygate4sd3_1``, 4.17 ns as the flow
measured it at placement (``make sort-port``):

.. list-table::
   :header-rows: 1

   * - level, corner
     - setup
     - hold
   * - chip, slow
     - 3.343 ns
     - 2.070 ns
   * - chip, typical
     - 2.484 ns
     - 3.768 ns
   * - chip, fast
     - 2.013 ns
     - 4.732 ns
   * - partition, slow
     - 3.421 ns
     - 1.949 ns
   * - partition, typical
     - 2.245 ns
     - 3.614 ns
   * - partition, fast
     - 1.611 ns
     - 4.521 ns

The figures at 8.0 ns follow from the next sign-off.

Floorplan
---------

The partition holds eight 2P 512x32 banks (685.49 x 219.77 um, 0.151 mm2
each), the 1P 512x64 history, and about 0.70 mm2 of standard cells. At 52%
starting utilization the partition is about 1.99 mm square. Data flows from
west to east.

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - west, about 260 um
     - capture, FIFO, frame control, interpolator
   * - row A
     - banks 0 and 1, R0, pins down
   * - spine 1, about 180 um
     - bank pipelines 0 to 3
   * - row B
     - banks 2 and 3, MX, pins up
   * - row C
     - banks 4 and 5, R0, pins down
   * - spine 2, about 180 um
     - bank pipelines 4 to 7
   * - row D
     - banks 6 and 7, MX, pins up
   * - south
     - estimator, history SRAM flush with the edge, MX, pins up
   * - north
     - SPI, register file, BIST controller, clock and reset
   * - east, about 260 um
     - normalizer, output port

A 40 um channel between the two bank columns carries the clock trunk, the BIST
bus and the register bus. Across the width, 1,990 um less two banks and the
channel leaves 579 um for both bands and the 20 um halos. The four rows, two
spines and the history take about 1,430 um of the height, which leaves about
560 um for the north and south bands.

The die is square. Its edge is the partition's edge from its LEF plus, on each
side, a 60 um ring channel, the 180 um pad cells and a 140 um band of bond
pads and seal ring, rounded up to a whole micron, unless the pad ring needs
more. Each edge has 25 pad slots on a whole-micron pitch, and every slot of the
full west edge holds an 80 um pad and at least the kit's 1 um I/O filler,
because some of the kit's supply pads break its rules where they abut another
pad. For a partition edge P in micrometres the die edge is::

   E = max(ceil(P + 760), 2,665) um
   slot pitch = floor((E - 640) / 25) um

so the pad ring sets the edge only for a partition under 1,905 um, and the die
stays within the goal of 7.40 mm2 for a partition of up to 1,960 um. The
partition's outline comes from 52% starting utilization of its synthesized
area. At 32 lags its edge is 1,943.985 um, which gives a 2,704 um die
(7.312 mm2) with an 82 um slot pitch (run closure-8).

Each 70 um bond pad stands off the outer edge of its pad cell by a gap g and
is joined to the cell's 70 by 3 um pad pin by a bridge as wide as the pin. The
part is wire-bonded, and the kit recommends 11.2 um from a pad opening to
Activ inside the chip (``Pad.d1R``) and 25 um from it to the seal ring for wire
bonding (``Pad.dR``). Both keep a further 3 um here. The pad cells' Activ begins
6.0 um inside their outer edge, the opening of ``bondpad_70x70`` lies 2.135 um
inside its outline, and the kit's seal ring ends 36.4 um inside the die edge.
So, in whole microns::

   g = ceil(11.2 + 3 - 6.0 - 2.135) = 7 um
   band = ceil(36.4 + 25 + 3 - 2.135 + 70 + g) = 140 um

The opening then lies 15.135 um from the pad cell's Activ and 28.735 um from
the seal ring. Before release 1.2 the bond pads abutted their pad cells, 8.135
um from the Activ, in the same 140 um band, so the band and the die edge stay
as they were. The bridge is drawn on the metals that both the pad pin and the
bond pad carry: Metal2 to TopMetal2 for a supply pad, and Metal2 to Metal5 for
a signal pad, whose wiring stays on the routing layers. At the kit's current
densities (2 mA per um on Metal2 to Metal5, 15 mA per um on TopMetal1) the 70
um bridge carries about 0.56 A on the four lower metals and 1 A more on
TopMetal1, far above the 16 mA drivers and the supply pads' share of the
chip's current. Outside the pad opening it is 10 um
deep (gap and pin), under the 30 um width above which the kit asks for slits
(``Slt.c``). Neighbouring bridges lie 12 um apart and run side by side for 10
um only, so the TopMetal2 spacing below holds.

Power
-----

The partition's power is taken at the workload, the testbench run
``test=workload``, on the final netlist with its extracted parasitics at the
typical corner (1.2 V, 25 C). Release 1.2 drew 67.41 mW there and the chip
76.71 mW (run closure-9). The goal for the partition is 57.0 mW, 15% less, with
every other figure of release 1.2 held.

Run power-1 splits the 67.41 mW of release 1.2 by unit. The clock network is the
tree's buffers, all of them placed at the top level of the partition.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - registers mW
     - macros mW
     - total mW
   * - banks (8)
     - 1,520
     - 9.96
     - 21.68
     - 32.75
   * - clock network and repair buffers
     - 10
     - 0.01
     -
     - 12.16
   * - correlator
     - 1,636
     - 7.67
     -
     - 7.99
   * - interpolator
     - 580
     - 3.77
     -
     - 4.63
   * - history
     - 151
     - 0.74
     - 1.26
     - 2.01
   * - FIFO
     - 773
     - 1.95
     -
     - 2.00
   * - peak fit, loop filter, frame control, register file, BIST
     - 633
     - 2.92
     -
     - 3.02
   * - the rest
     - 1,137
     - 2.72
     -
     - 2.85

A flop that never changes still costs about 4.7 uW, the register file's 90
flops at 0.44 mW, because its clock pin toggles in every cycle. Most of the
sequential power is therefore clock, and a register group saves in proportion
to the share of cycles in which a gate keeps its clock off.

The SRAM figures rest on the kit's typical-corner Liberty of each macro
(1.2 V, 25 C), which gives a fixed energy for each clock edge by the state of
the select, write and read pins: 42.3 pJ for a write and 36.0 pJ for a read on a
bank's port, 80.0 pJ and 68.9 pJ on the history macro, and nearly nothing with
the select low. The power analysis weights each state by the product of its
pins' duties, as if the pins were independent. A port whose select and write
enable come from one net at duty d is therefore counted at d squared rather
than d, so the macro figures of both releases lie below the energy that the
tables give for the accesses made, about 2.7 mW a bank against 4.8 mW at
release 1.2. The saving of a skipped access is counted the same way.

In the workload each bank's write port is selected in 54.0% of the cycles and
its read port in 53.5%, and in 28.2% of the cycles a bank forwards the sum of
the word it wrote one cycle before in place of the read. That read is not
used, and the write before it is overwritten in the next cycle before any read
can reach the word. The correlator takes a load in 32 of the 1,148 cycles of a
frame, and its operand chain is only needed during the 17 cycles of each
history pass (44% of the cycles).

.. list-table::
   :header-rows: 1

   * - change
     - registers or pins
     - open share
     - estimated saving
   * - bank read skipped where the sum is forwarded
     - port B select and read enable
     - 53.5% to 25.3%
     - 7.4 mW
   * - bank write skipped where the word is written again next cycle
     - port A select and write enable
     - 54.0% to 25.8%
     - 8.8 mW
   * - correlator chain clocked in history passes
     - 416 flops
     - 44%
     - 1.1 mW
   * - correlator factors, products and sums clocked after a load and in shifts
     - 1,195 flops
     - about 6%
     - 5.3 mW
   * - bank stages 4 to 8 and the read capture loaded with their valid
     - 178 flops a bank
     - 53.5%, capture 25.3%
     - 3.5 mW
   * - interpolator stages loaded with their valid
     - 542 flops
     - 85.6%
     - 0.4 mW
   * - peak fit, loop filter, frame control, register file and BIST controller
       behind their own gates
     - about 500 flops
     - under 5%
     - 2 mW

The estimates add up to about 29 mW, less the clock gates' own power of about
2 uW each, and the tree below a closed gate saves a further share of the
clock network that is not counted here. The memory figures follow the
analysis's way of counting the tables, described above.

Run closure-11, the build of release 2.0, measured 35.95 mW for the partition
and 45.25 mW for the chip. The bank macros fell by 16.3 mW, the correlator by
5.9 mW, the bank registers by 3.6 mW, the five frame-rate units by 2.3 mW and the
interpolator by 0.3 mW, each near its estimate. The clock network and the
repair buffers at the partition's top level, which the estimates leave out,
fell by 3.0 mW, because the tree below a closed gate idles and the tree has a
third fewer buffers.

Because of the way the analysis counts the RAM states, ``make power-breakdown``
states the partition's power twice from the same sign-off folder. The sign-off
figure is the analysis's own. The table-based figure replaces the analysis's
figure for each macro with the macro's accesses at the energy that the kit's
typical-corner SRAM Liberty gives for them, plus the cell's leakage, and keeps
every other instance as it is. The reads, writes and combined read-writes per
second of each port are the share of cycles in that state of its select, write
enable and read enable, from the workload's pin duties, times the 115 MHz core
clock. Where the select and the enables come from separate nets, as at the
history macro, the select is taken to be high exactly when an enable is, as the
RTL drives them. The energy of an access is the internal power of the port's
clock pin in that state, rise and fall together. The kit gives it as a single
value, so no slew or load point is chosen. Both figures are estimates on the
kit's typical-corner SRAM Liberty.

.. list-table::
   :header-rows: 1

   * - partition at the workload
     - run closure-11
     - run closure-13
   * - sign-off figure
     - 35.95 mW
     - 36.43 mW
   * - table-based figure
     - 51.01 mW
     - 51.50 mW

The partition's goal is judged on the sign-off figure, which meets it. The
table-based figure does not exceed the goal either, and lies 5.50 mW below it
in closure-13. The macros are the same in both runs (6.62 mW at the sign-off,
21.69 mW at the tables); closure-13 adds the ``out_clk`` lag chain and a
clock tree with 43 more buffers (section Forwarded clock budget). It leaves out the energy of the macros' address, data, mask and
enable pins and the switching of their output nets, which the sign-off figure
holds.

At the 125 MHz grade the partition's power is stated with the core clock at
8.0 ns under the sustained load of one frame per 1,150 core cycles. The
testbench's workload feeds its sensor at a fixed 10 ns, so run at 8.0 ns it
spreads the same frames over more core cycles (104,456 against 96,104) and
gives a lighter load. The goal is therefore judged on the workload's activity
per cycle at the bench's 8.696 ns, with the core clock's internal and
switching power and its macros' accesses multiplied by 8.696/8.0 = 1.087.
Leakage and the pixel and SPI domains are kept as measured. ``make
power-breakdown`` gives both figures at 8.0 ns when the design description
states the core clock's ``target_ns``. A register, clock gate or macro takes
the clock that its clock pin traces back to, and any other cell the clocks of
the registers that its output reaches. The sign-off's own power check must
run the workload at the constrained period, so its configurations pass
``+period_ns=8.0`` to the workload, and its figure is that of the lighter
load.

.. list-table:: Partition power of release 2.1 (run power-5)
   :header-rows: 1

   * - figure
     - 115 MHz, workload
     - 125 MHz, sustained
     - 125 MHz, workload at 8.0 ns
   * - sign-off figure
     - 36.42 mW
     - 39.37 mW
     - 36.81 mW
   * - table-based figure
     - 51.45 mW
     - 55.71 mW
     - 52.30 mW

The table-based figure at 125 MHz under the sustained load, 55.71 mW, lies
1.29 mW below the goal of 57.0 mW. Of the partition's internal and switching
power, 2.43 mW is on the pixel clock and 0.08 mW on the SPI clock, and these
are not scaled.

Every gate is an instance of the clock gate wrapper, a latch-based gate
(``sg13g2_slgcp_1``) whose test enable is ``scan_shift``, so every gate is open
in ``shift`` and follows its enable in ``func``, ``bist`` and scan capture. A
gate's enable is the OR of every condition under which its group loads,
synchronous clears included. The correlator's gates are also open in the clear
that follows every reset, so that a reset that a simulation starts without an
edge still reaches their registers through the clock, and the history is read
while it is cleared, as before, so that the chain holds known zeros. Each gated group has an assertion in the RTL that
its gate never closes in a cycle whose new value is used. For a pipeline stage
this reads that a stage in use was loaded through an open gate. For the
correlator's factors, products and sums it reads that a closed gate holds the
value that the free clock would have loaded (zero products, no shift), and for
the chain that a load finds it shifted in each of the 13 cycles before. The
skipped bank accesses have assertions that a skipped read is never taken and
that a skipped write is made again to the same word in the next cycle, unless a
reset in between has started the clear. The testbench runs them all.

The clock tree is built with the gates as its branch points. The gate cells are
placed with their flop groups by the placer, and the clock gating checks of
the gates are timed in every mode at the slow and fast corners.

Power grid
----------

``VDD`` is 1.2 V. The partition has Metal1 rails, Metal5 straps across the
SRAMs' Metal4 supply pins and the rows, and TopMetal1 straps that are its supply
pins. The chip has a TopMetal1 and TopMetal2 core ring fed by the eight core
supply pairs and TopMetal2 straps on the partition's TopMetal1 pins. The
drops of the two levels add, so the 3% static drop allowed per rail is split
into 2% in the partition and 1% at the top. TopMetal2 lines wider than 5 um
keep 5 um apart where they run side by side for over 50 um.

Scan and clock trees
--------------------

Every flop of ``tdi_core`` becomes its scan twin (``sg13g2_sdfrbpq``) after the
floorplan, except the SPI arming flop, which the RTL instantiates as the kit's
scan flop with set and reset (``sg13g2_sdfbbp_1``). The 6,483 scan flops of
release 3.1 form eight chains, stitched by location after the first global
placement, of 810 or 811 flops, with 10 lockup latches in all (run
closure-16). Chain i shifts in at
``pix_data[i]`` and out at ``out_data[i]``. The output register of
``out_data[i]`` is the last flop of the chain, so no scan mux follows the
output registers. The shift enable is the ``scan_shift`` net of ``clk_rst``
(``scan_en`` and ``test_mode``), which also opens the clock gates in shift. The
flow buffers it as a tree of its own with at most eight loads a net.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
   * - 0
     - ``pix_data[0]``
     - ``out_data[0]``
   * - 1
     - ``pix_data[1]``
     - ``out_data[1]``
   * - 2
     - ``pix_data[2]``
     - ``out_data[2]``
   * - 3
     - ``pix_data[3]``
     - ``out_data[3]``
   * - 4
     - ``pix_data[4]``
     - ``out_data[4]``
   * - 5
     - ``pix_data[5]``
     - ``out_data[5]``
   * - 6
     - ``pix_data[6]``
     - ``out_data[6]``
   * - 7
     - ``pix_data[7]``
     - ``out_data[7]``

Each chain starts at the pixel-clock flop nearest its scan input. In
functional mode that path is then timed against ``pix_clk`` with the sensor's
budget, and not by the crossing bound into ``core_clk``, so it has room for
the hold padding that the scan input needs in shift mode. The rest of the flops
are cut into eight horizontal stripes of equal count, from north to south, and
each stripe is swept west to east in 60 um columns that run alternately down and
up, the pixel branch first, then the SPI branch, then the core. A
synchronizer's two stages stay next to each other, first stage first, and no
chain ends on one. Where a chain passes from one clock branch to another (the
outputs of the pixel and SPI clock muxes, and ``core_clk``) a lockup latch
(``sg13g2_dllrq_1``, reset tied high) clocked by the launching flop's clock
holds the bit for half a cycle. The chains are traced and checked on the saved
layout by ``make scan-chains``.

``core_clk`` enters at the middle of the north edge. From release 3.0 the top
of the core tree is the flow's own (``flow/tdi_core/clock_htree.tcl``), built
from ``sg13g2_buf_16`` before the tree builder runs. Two root buffers stand at
the pin. One drives a node where the centre channel meets spine 1, and the
other, alone on its 1,100 um net so that its slew stays near 0.2 ns, a node
where the channel meets spine 2. Each node drives two band nodes (the north
band and spine 1, spine 2 and the south band), and each band node four taps at
the quarter points of its band, 484 um apart, so every tap is the fourth
buffer from the pin. Each clock gate hangs on the tap nearest it, and the free
registers of a tap's region on a buffer of the tap's own. The tree builder
then builds the trees behind the gates first and the free registers' trees
next, with the buffer list ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``. The hook then times every branch. A gate whose branch ends
more than 0.2 ns after the median moves up to its band node, and a branch that
ends more than 0.42 ns before the latest gets ``sg13g2_buf_16`` stages in
front of it, 0.136 ns each. Nets from the taps down keep to eight loads and
band nets to four, by copies of their driver. Leaves drive at most eight
sinks, the kit's fanout limit. ``pix_clk`` and ``spi_sclk`` get trees of their
own behind their clock muxes, built last. Before the tree is built, each gate
is moved beside the register nearest the middle of those that it clocks.
Release 2.1's tree, built by the tree builder alone from a trunk down the
centre channel, had 12 levels and a mean insertion of 2.18 ns at the slow
corner (runs cts-1 to cts-3 compare the three trees tried for the grade).
The muxes' test inputs, which take ``core_clk`` in test mode, are held out of
the build and then hung on the core tree at the point where the core clock
reaches the pixel and SPI registers at about the mean time of the core
registers, so that shift and capture run with a common clock. Each has a
buffer of its own beside the upper root. Behind the shallower tree of release
3.0 their targets lie earlier than any point of the tree reaches them: the
pixel mux's input is reached 0.46 ns and the SPI mux's 0.14 ns after its
target at the tree stage, so in ``shift`` the pixel and SPI registers are
clocked that much after the core registers, which the ``shift`` mode's hold
repair and sign-off timing cover. The output
registers and the ``out_clk`` divider stand in one block beside the ``out_clk``
pin, on two leaf buffers of one net.

Each SRAM macro has a sub-tree of its own, one buffer that drives its clock and
BIST clock pins. It is hung on the core tree where the macro is clocked about
0.4 ns ahead of the mean of its capture flops (0.36 to 0.55 ns in run
closure-11, where the capture flops sit behind their bank's capture gate), which
gives the read path that time and covers most of the macros' input hold.
``make sram-paths`` reports the lead and the setup slack of every address, data and read pin group against the
0.4 ns margin, and fails where one is under.

After the tree the functional constraints are read again, and setup and hold
are repaired with a hold margin of 0.1 ns. Shift mode is then repaired in a
session of its own with a margin of 0.05 ns, because the sort outputs' hold in
shift and their setup against ``out_clk`` in func share one path. The routed
layout gets one more round of each, timed on its own extraction (``make eco``).
Setup is repaired there to a 0.5 ns margin, because that extraction read the
reset fan-out of the BIST sequencer into the peak search 0.45 ns faster than
the sign-off's. A last func round then repairs setup to a 0.15 ns margin by
sizing cells only, with the hold cells of the shift round kept, because new
buffers on the scan inputs' capture paths took shift hold under its margin. A
last shift round only times the layout and stops the build on a miss.

The port budgets count from the partition's clock ports (section Partition
budgets), so the latency of each tree lies inside them. The chip top times its
pins with the partition's real latencies, which its timing views carry.

Rows B and C stand one row height (3.78 um) apart, because the banks' Metal2 and
n-wells at a shared edge break the kit's spacing rules, and the router keeps 0.3
um more from the top and bottom edges of every macro on Metal1 than the LEF asks
(rule M1.e). The TopMetal1 straps stand in VSS and VDD pairs whose offset is
taken from the placed banks, so that the centre channel lies midway between two
pairs, and the rows in the channel are cut away, because the vias of rails under
a strap cut the channel's vertical tracks, and global routing overflowed there.
The rails join TopMetal1 through three cuts in each via stack, which leaves
Metal2 and Metal4 tracks free under every strap.

.. figure:: ../runs/tdi_core_clocks.png
   :width: 60%

   Clock nets and clock buffers of the routed partition, with the trunk down the
   centre channel (``make picture-routed`` on the layout that the sign-off run
   of this section judged).

Test scenes
-----------

The chip testbench and the reference model build the test frames from one
formula, so no pixel file is exchanged. Every quantity is a 32-bit word and
arithmetic is mod 2^32. ``>>`` is a logical shift and ``^`` is exclusive or.

A scene has a kind, a 16-bit seed and an object offset ``Y(f)`` in units of
1/4096 row for every frame f that the chip accepts. The test case gives ``Y(0)``
and the speed ``V(f)``, and ``Y(f+1) = Y(f) + V(f)``. Frames are counted over the
whole run, restarts included. The pixel of row r and column c shows object line::

   m = (4096 * r - Y(f)) >>> 12

with the difference read as a signed word and ``>>>`` an arithmetic shift, so m
is the floor of ``r - Y(f) / 4096``. The hash of line m (as its two's-complement
word), column c and the seed is::

   h = m * 0x9E3779B1
   h = h ^ (c * 0x85EBCA77) ^ (seed * 0xC2B2AE3D)
   h = h ^ (h >> 16)
   h = h * 0x7FEB352D
   h = h ^ (h >> 15)
   h = h * 0x846CA68B
   h = h ^ (h >> 16)

.. list-table::
   :header-rows: 1

   * - kind
     - scene
     - pixel
   * - 0
     - texture
     - ``(h >> 8) & 1023``
   * - 1
     - sparse objects
     - ``(h >> 8) & 1023`` where ``(m & 63) < 6``, else 64
   * - 2
     - flat
     - ``64 + c`` in every row and frame

A texture with ``V = 0`` and the flat scene give the same ``C(k)`` at every lag,
so their peak is ``k* = 0`` and never valid.

Partition budgets
-----------------

The partition ``tdi_core`` is timed alone, against budgets at its ports. The
budgets follow from the chip's pin budgets (input delay 4.5 ns max and 1.0 ns
min on the sensor, 7.5 ns and -1.5 ns on the sort controller against
``out_clk``, 20 ns on the SPI inputs after the falling edge of ``spi_sclk``,
22 ns on ``spi_miso``, and the shift mode's pin timing against ``core_clk``)
and from the pads between each chip pin and the partition port. A partition
that meets them lets the chip meet its own. Each budget counts from the clock
edge at the partition's clock port (for the sort outputs the ``out_clk`` port,
where ``out_clk`` is a generated clock), which is how the chip times the
partition through its timing model. The partition's own clock latency lies
inside every budget and takes no allowance.

The pad delays are read from the kit's Liberty, with ``sg13g2_buf_4`` driving
each input pad and 10 pF on each output pad:

.. list-table::
   :header-rows: 1

   * - pad and arc
     - slow rise
     - slow fall
     - fast rise
     - fast fall
   * - ``sg13g2_IOPadIn``, pad to ``p2c``
     - 0.10 ns
     - 0.74 ns
     - 0.04 ns
     - 0.31 ns
   * - ``sg13g2_IOPadOut16mA``, ``c2p`` to pad
     - 4.29 ns
     - 4.05 ns
     - 1.83 ns
     - 1.49 ns
   * - ``sg13g2_IOPadTriOut16mA``, ``c2p_en`` to pad
     - 2.53 ns
     - 2.66 ns
     - 1.00 ns
     - 0.88 ns

Every pad delay takes the 5% derate, late (x1.05) or early (x0.95) as the
check needs. A clock reaches the partition through an input pad, so an input
budget is the chip's delay plus the data pad, less the clock pad.

Budgets that counted from the mean clock arrival at the registers had to take
the slow corner's latency from each minimum (2.1 ns for ``core_clk``). At the
fast corner, where the trees are about 0.8 ns, that asked some 1.2 ns more
hold delay on every input than the chip needs. On ``spi_mosi`` the hold cells
for it took setup at the slow corner to -0.10 ns (closure-5), so the budgets
count from the clock port instead.

.. list-table::
   :header-rows: 1

   * - budget
     - derivation
   * - input, max
     - chip max + data pad late - clock pad early
   * - input, min
     - chip min + data pad early - clock pad late
   * - output to a port clock, max
     - chip max + output pad late + clock pad late
   * - output to a port clock, min
     - chip min + output pad early + clock pad early
   * - output to ``out_clk``, max
     - chip max + data pad late - clock pad early + D + C
   * - output to ``out_clk``, min
     - chip min - clock pad late + data pad early

Between the partition's pin and its pad, each sort output and ``out_clk``
passes one ``sg13g2_buf_4`` that the chip places beside the pin. D = 0.15 ns
allows for the difference of these pad drivers, data late against clock early,
whose wires and input slews are not alike. Run closure-4 gave 0.31 ns for
``out_data[7]`` against 0.18 ns for ``out_clk``. C = 0.15 ns allows for the
common clock path that the partition's own timing credits between a data
register and the ``out_clk`` divider. The chip reads the partition as a timing
model, in which only the clock pad is common, and closure-4 credited 0.17 ns
inside the partition against 0.10 ns at the chip. Without D and C the budget of
8.0 ns left the chip 0.05 to 0.16 ns, and closure-4 missed by 0.051 ns.

Maxima are rounded up to 0.1 ns and minima down to 0.05 ns, so that every
budget is at least as strict as its derivation.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - chip (min, max)
     - derivation of min
     - derivation of max
     - partition (min, max)
   * - ``pix_data``, ``pix_valid``, ``pix_frame_start``
     - func, bist
     - ``pix_clk``
     - 1.0, 4.5
     - 1.0 - 0.01
     - 4.5 + 0.78 - 0.10
     - 0.95, 5.2
   * - ``spi_mosi``, ``spi_cs_n``
     - func, bist
     - ``spi_sclk``, falling
     - 0.0, 20.0
     - 0.0 - 0.01
     - 20.0 + 0.78 - 0.10
     - -0.05, 20.7
   * - ``spi_miso``, ``spi_miso_en``
     - func, bist
     - ``spi_sclk``
     - 0.0, 22.0
     - 0.0 (stricter than +1.46)
     - 22.0 + 4.51 + 0.11
     - 0.0, 26.7
   * - ``out_data``, ``out_line_start``, ``out_line_valid``, ``out_overflow``
     - func, bist
     - ``out_clk``
     - -1.5, 7.5
     - -1.5 - 4.51 + 3.85
     - 7.5 + 4.51 - 4.08 + 0.15 + 0.15
     - -2.2, 8.3
   * - ``bist_done``, ``bist_fail``, ``irq``
     - func, bist
     - ``core_clk``
     - 0.0, 0.0
     - 0.0 (stricter than +1.46)
     - 0.0 + 4.51 + 0.11
     - 0.0, 4.7
   * - every input but the clocks, ``rst_n`` and ``test_mode``
     - shift
     - ``core_clk``
     - 1.0, 4.5
     - 1.0 - 0.01
     - 4.5 + 0.78 - 0.10
     - 0.95, 5.2
   * - every output
     - shift
     - ``core_clk``
     - -1.5, 7.5
     - -1.5 + 1.42 + 0.04
     - 7.5 + 4.51 + 0.11
     - -0.05, 12.2

The chip's status pins have no budget of their own, and the chip constraints
give them 0 ns outside the pads. The MISO enable follows ``spi_cs_n``, which
falls before rising edge 1, and the host first samples MISO at edge 17, so the
path from ``spi_cs_n`` to ``spi_miso_en`` has 16 periods of ``spi_sclk``.
``rst_n`` has no budget, because it is asynchronous and bounded to 8 ns.
Every crossing between ``core_clk``, ``pix_clk`` and ``spi_sclk`` is bounded
to 7.0 ns (section Speed grade).

Each input port is driven by ``sg13g2_buf_4``, as the chip's pins are, and each
output port carries 80 fF, which stands for the output pad's ``c2p`` pin (at
most 0.05 pF) and about 150 um of wire to it. The port buffer of each sort
output is ``sg13g2_buf_8``: the output registers stand in one block beside the
``out_clk`` pin, up to 470 um from the sort outputs' pins, and the smallest
buffer left 0.71 ns of slew at such a pin (closure-4).
