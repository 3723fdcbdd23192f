Design review
=============

The plan was reviewed before design work, in three passes that each looked
for one kind of failure: ordinary operation, limits and mode changes, and
budgets. A second reading of the plan against the requirements added cases
C1 to C4. The change of the lag count (R10) was reviewed in the same way, by a
reader given only the requirements and the changed specification, and its
findings stand as R10.1 to R10.7. Each finding is stated with its failing case
and the fix that the specification now carries. The last column names the
testbench run or check that covers it. The runs are described in "Chip
testbench", section Runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The estimate of frame f was applied at f+2, but the line finishing in
       f+1 depends on the step from f+1 to f+2, needed at column 0 of f+1. With
       a fraction of 0.70 and a step moving from 0.28 to 0.32, a line is never
       sent or zeroed and later corrupts line l+32.
     - high
     - The estimate of frame f sets the step from f+2 to f+3, and the
       reciprocal is computed a frame ahead (specification, sections Velocity
       estimator and Normalization).
     - bench runs ``latency`` (step ramp) and ``estimator``, with every line
       sent once in 128 beats and equal to the model, and the ``line_bank``
       assertion on the zero write-back
   * - R2
     - No frame marker crossed the FIFO, so after the 512-cycle clear the port
       opened mid-frame and column 56 was counted as column 0 for ever.
     - high
     - The FIFO carries a frame-start bit, and the write side waits for a
       frame start after every clear. A misplaced marker restarts the core.
     - bench runs ``reset`` and ``overflow`` (reset and soft reset mid-frame,
       frame start mid-column and with ``pix_valid`` low)
   * - R3
     - BIST entered and left mid-traffic, with accesses around BIST_EN edges,
       FIFO overflow during the run and March data on the east pads.
     - high
     - A mode sequencer closes the port, drains with ``out_line_valid`` low,
       flushes the FIFO, idles every MEN around each BIST_EN edge, and clears
       and reopens after the run.
     - bench run ``bist`` (pin and SPI start mid-traffic, back to traffic) and
       the assertion in ``mbist_ctrl`` on MEN around BIST_EN edges
   * - R4
     - The lag window missed both ends of the speed range, and the history
       was undefined after reset and BIST.
     - high
     - The table of 32 delays (R10) holds the peaks of 1 and 0.15 row per
       frame in its second and second-last entries. The history is cleared
       with the banks. The default step holds until ``d(31) + 2`` frames and
       an interior peak above the threshold, and the step is clamped to 0.15
       to 1.
     - bench run ``estimator`` at 1.0, 0.96, 0.5, the join, 0.167 and 0.15
       rows per frame, flat scene and after BIST, and the four-state
       simulation of the control outputs
   * - R5
     - The SPI reset was released by a synchronizer on a stopped clock, so
       the first two bits of the first transfer after reset were lost.
     - high
     - Asynchronous reset while ``rst_n`` is low or ``spi_cs_n`` is high,
       released by the falling ``spi_cs_n``. The received word is kept outside
       that reset.
     - bench run ``spi`` (first transfer after each reset, back-to-back
       transfers, ``spi_cs_n`` rising right after a write)
   * - R6
     - MISO launched on the falling edge has 2.75 ns against 4.35 ns of pad
       delay.
     - high
     - MISO is launched at the rising edge and sampled a period later. Reads
       have a dummy byte and a holding register.
     - sign-off timing of ``spi_miso`` in ``func``, and bench run ``spi``,
       which samples MISO a full period after launch
   * - R7
     - The forwarded clock leaves about 0.3 ns of skew budget, and the
       same-edge hold check on the east outputs fails by about 2 ns.
     - medium
     - No scan mux follows the output registers, which stand with the divider
       in one cluster at the east pads. The hold exception rests on the
       assertion that east outputs change only where ``out_clk`` falls.
     - sign-off timing of the east ports, and the bench assertions
       ``east_launch_check`` and ``east_launch_phase`` in every run
   * - R8
     - The SRAM read path has 0.74 ns for wire and skew, and 32 capture flops
       cannot share a macro's leaf net.
     - medium
     - Each macro gets its own sub-tree, clocked about 0.4 ns ahead of its
       capture flops, with skew within 0.2 ns of that offset.
     - ``make sram-paths``, the setup slack of every SRAM path in ``func`` at
       the slow corner against 0.4 ns, at least 1.31 ns with the macros 0.41
       to 0.60 ns ahead (run full4)
   * - R9
     - The bands did not fit the partition width (2,001 um against 1,990).
     - medium
     - Band widths follow from the outline, about 260 um each, with 20 um
       halos.
     - ``make check-floorplan`` in CI and the placed layout picture
   * - C1
     - After a lock, a gap in the flow drops the peak below the threshold and
       the step returned to the default. The next lone cell was smeared over
       12 of its 16 rows before it could be correlated.
     - high
     - The default step is used only until the first valid estimate after a
       clear. Later rejected peaks hold the last filtered step.
     - model case ``sparse`` and bench run ``estimator`` (sparse objects after
       a lock)
   * - C2
     - A cut or dropped frame after column 49 left half-finished sums and
       weights that corrupt the lines reusing those words.
     - high
     - An overflow or misplaced marker is a restart. Output stops, the banks,
       history, weights, frame count and estimator are cleared, and the port
       reopens at the next frame start.
     - bench run ``overflow`` (lines equal to the model after the restart)
   * - C3
     - Scan capture between the pixel, SPI and core logic, all on
       ``core_clk`` in test mode, was timed in no mode, because ``shift`` fixed
       ``scan_en`` at 1.
     - medium
     - The ``shift`` constraints fix only ``test_mode``, so capture paths,
       including those between domains, are timed at 25 MHz.
     - sign-off timing in ``shift``, with setup +2.607 ns and hold +0.086 ns
       on the routed partition (run full4)
   * - C4
     - After a clear, the first lines had missed rows and the first one had
       a zero weight, yet were sent as valid. After BIST the weights were not
       cleared.
     - high
     - Weights are cleared with the banks, and no line is sent until the first
       line that entered at row 0 after the clear has finished.
     - model, and every bench run compares the first line after each clear
   * - R10
     - At 48 lags one frame apart the partition placed 46,656 cells against
       the 31,000 that the size rule aims at, while the requirements accept
       32 lags. The plan had read the range as 48 to 56.
     - medium
     - 32 lags at the delays 7 to 21 and 23 to 55 by two, which keep the peaks
       of 1 and 0.15 row per frame inside the table (specification, sections
       Velocity estimator and Size).
     - model self-checks of the table and the fit, and bench run ``estimator``
       at 1.0, 0.96, 0.5, 0.364, 0.368, 0.167 and 0.15 rows per frame
   * - R10.1
     - At the join, lag 14 has neighbours one frame below and two above. A fit
       that treats them as equally spaced gives 1,582 for a peak at exactly
       21 frames (true 1,560) and 1,560 for one at 21.5 (true 1,524), up to
       2.4% fast.
     - medium
     - The fit is the vertex of the parabola through the three delays, and at
       lag 14 it uses ``den' = 2(2X + Y)`` and ``num' = 4X - Y``.
     - model check against the exact vertex (3,000 random cases a table), and
       bench cases ``estimator_0p364`` and ``estimator_0p368``
   * - R10.2
     - At about 390 cells a lag, 32 lags still leave the partition near 40,000
       placed cells, about 30% above 31,000, and 32 is the smallest count
       accepted.
     - medium
     - The size and the deviation are stated in the specification, section
       Size. Nothing is cut or added to move it.
     - runs synth-2 and the closure run's placement
   * - R10.3
     - The speed range was given as 0.151 to 1 row per frame, which leaves out
       the required 0.15, although its peak (53.3 frames) is interior.
     - low
     - The range is stated as true delays of 7.5 to 54 frames
       (specification, section Velocity estimator), which covers the clamp
       range.
     - model check of interior peaks at 1.0 and 0.15 rows per frame
   * - R10.4
     - If the start rule used ``FRAME_COUNT``, which wraps at 65,536, 57
       frames would pass without an estimate after every wrap.
     - low
     - The count n is separate and saturates at the start frame.
     - bench run ``workload`` (lock held past the start frame)
   * - R10.5
     - The pass length of 17 cycles was not derived, and the write of one
       field into a word that holds three other frames was not stated.
     - low
     - The specification gives the cycles and the bit-masked write.
     - ``vel_history`` assertion that no pass overlaps the next group, and
       every estimator case equal to the model
   * - R10.6
     - The history field was given as 16 bits, the gradient as 8.
     - low
     - The field holds the gradient in its low byte and zero above.
     - specification, section History capacity
   * - R10.7
     - ``PEAK_LAG`` was given as 0 to 31, but a valid estimate has 1 to 30.
     - low
     - The register reads 1 to 30, and 0 until the first valid estimate. The
       field stays six bits wide.
     - bench runs ``estimator`` and ``reset`` (``PEAK_LAG`` after each clear)
   * - R11
     - The limits gave ``spi_miso`` the 10 pF board load of the sort
       controller's port, and with the pad's own 0.25 pF pin that lies beyond
       the 10 pF at which every tri-state pad table of the kit ends.
     - medium
     - The host's MISO input and trace are taken as 5 pF, and the chip
       constraints set that load on ``spi_miso`` in every mode.
     - sign-off electrical (capacitance and slew) and timing of ``spi_miso``
       at the top
