Design review
=============

The plan was reviewed before design work, in three passes that each looked
for one kind of failure: ordinary operation, limits and mode changes, and
budgets. A second reading of the plan against the requirements added cases
C1 to C4. The change of the lag count (R10) was reviewed in the same way, by a
reader given only the requirements and the changed specification, and its
findings stand as R10.1 to R10.7. R12 was found from a survivor of the
chip's mutant draw. The power changes of release 2.0 (clock gates and skipped
SRAM accesses, specification section Power) were reviewed by a reader given
the requirements, that section and the RTL, who worked each case cycle by
cycle and ran the changed core beside release 1.2 in every testbench run,
comparing every output at every edge. Its findings are P1 to P6, and the cases
that it worked and found safe are S1 to S15 below the main table. T1 came from
the testbench work on the chip's surviving mutants of that release, and the
restart counts of release 2.1 were reviewed last, with findings E1 to E6 and
safe cases ES1 to ES14 after the tables of release 2.0. Each
finding is stated with its failing case and the fix that the specification now
carries. The last column names the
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
   * - R12
     - No testbench run had an estimate that the threshold compare alone
       rejects. Every rejected estimate had its peak at lag 0 or 31, so a
       peak test that always passes (``peak_ok`` stuck at 1, a survivor of
       the chip's control-logic mutant draw) left every run passing, and the
       held step of C1 was only seen after peaks outside the lag range.
     - medium
     - No change to the design. The specification rejects a peak with
       ``C(k*) <= T``, the threshold itself included. A rejected estimate
       leaves E unchanged, so the step stays ``STEP_DEFAULT`` before the
       first valid estimate after a clear and E after it, ``PEAK_LAG`` keeps
       the lag of the last valid estimate (0 before one), and ``LOCKED``
       stays as it was. The interface names no interrupt for a rejection,
       only the first lock after a clear, so none is expected. Neither
       document says anything of ``FRAME_COUNT`` or the other ``STATUS``
       bits for a rejection, which are checked as in every frame.
     - bench run ``correlator``: cases ``sweep_at_threshold`` (peaks at
       ``THRESHOLD`` and under it at lags 1 to 16, never valid) and
       ``held_below_threshold`` (peaks under ``THRESHOLD`` at lags 17 to 23
       after a lock), with ``STEP``, ``LOCKED`` and ``PEAK_LAG`` in every
       frame against the model, ``IRQ_STATUS`` and ``irq`` after each case,
       every line, and a check that the cases' expected data follow these
       rules. The model checks that the threshold alone rejects them
   * - P1
     - In the ``reset`` run from random starts 5 and 12 (of 24 tried), the
       core reset starts low and has no falling edge in the simulator, so a
       flop behind a closed gate never runs its reset branch. ``factor[0]``
       of the correlator held 0xd5, and the assertion that a closed factor
       gate holds zero stopped the run at 65 ns. The outputs were those of
       release 1.2, and the cells reset on the level.
     - medium
     - The correlator's chain, factor, product and sum gates are also open in
       the clear that follows every reset.
     - bench runs ``reset`` and ``stopped_clocks`` at random starts 1 to 24,
       and ``throughput``, ``workload`` and ``correlator`` at starts 1 to 6,
       all passing (commit cde74f9)
   * - P2
     - The chip's mutant draw on the first gated build caught 25 of 30 against
       the bar of 26. The new survivor is the correlator's product register
       without its reset: the product is loaded in the two cycles after each
       load, so a stale value is cleared before any estimate is taken, and no
       pin can show it. The sign-off runs mutants without the RTL assertions,
       which catch it in ``reset``.
     - medium
     - No change to the design. The survivor is listed with its analysis
       under Surviving mutants in "Chip testbench", and the draw of the
       release build is recorded.
     - sign-off mutants at both levels (record release-2.0)
   * - P3
     - With no history read in the clear, the history's read register and the
       operand chain stayed unknown in a four-state ``test_mode`` run until the
       first pass, and scan shift, which opens every gate, carried the unknown
       into the products and sums (13,824 assertion errors, no output
       affected).
     - low
     - The history is read in the clear again, and the chain gate is open in
       the clear, so the chain holds known zeros.
     - four-state ``test_mode`` run of the review, and the project's xstate
       check
   * - P4
     - The correlator's ``product`` and ``acc`` arrays were each written by
       four processes on different gated clocks, which SystemVerilog does not
       allow for a variable written in ``always_ff``.
     - low
     - Each group of eight lags has arrays of its own.
     - lint of the simulator and synthesis, commit cde74f9
   * - P5
     - Two-cycle forwarding (``far5``) never occurs in any bench run: a word
       shared by pairs two apart is always also held by the pair between
       them, so the one-cycle path takes it first. The stage-8 gate and
       ``sum8`` therefore carry no value that a bench run uses.
     - low
     - No change. The case is kept in the RTL, and a unit-level run of the
       review took the path about 15,600 times in each of four seeds with
       every output equal to release 1.2.
     - review's bank unit bench (not part of the project's benches)
   * - P6
     - The specification's scan figures (6,430 flops, chains of 803 and 804,
       11 lockup latches) and the SRAM clock lead of about 0.4 ns were those of
       release 1.2.
     - low
     - Section Scan and clock trees gives the figures of the release 2.0
       build.
     - own checks ``scan-chains`` and ``sram-paths``
   * - T1
     - The close before BIST and after ``SOFT_RESET`` waits for the FIFO's
       write-active level to fall, and gives up after 256 cycles. The write
       side is active from the first pixel edge after it has seen the port
       open, even with no frame sent, so a pixel clock that stops while the
       port is open lengthens BIST from 10,274 to 10,506 cycles (the test of
       ``stopped_clocks`` with five pixel edges in place of four), beyond
       the overhead of under 64 cycles that the
       specification gives (section Memory BIST) and within the 20,000 of
       the interface. Once the wait had given up, the clear of a soft reset,
       BIST or restart also reopened the port without the acknowledgement
       of the pixel domain. The write side, still running from before the
       stop, then wrote its last captured pair at the first pixel edge after
       the clock returned, and the core took a misplaced marker and lost
       the first frame.
     - medium
     - BIST still gives up its close after 256 cycles, so it does not wait
       for a stopped pixel clock, and section Memory BIST gives the longer
       case. After the clear the sequencer now waits (state ``S_WAIT``)
       until the write-active level, registered beside it, has been low for
       four cycles, so the port opens only once the write side has seen the
       close and gone idle, and the write side then takes nothing before a
       frame start. Pairs that it writes from its stale state are emptied
       by the flush, which lasts until the port opens (interface, section
       Resets).
     - bench run ``stopped_clocks``: the pixel clock held in mid-frame
       across a ``SOFT_RESET``, a ``BIST_START`` and a restart, with
       ``STATUS`` read while it is held, and ``bist_phases``. The five-edge
       case was simulated once and is not kept in a run

The cases below were worked and found safe.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - id
     - case
     - why it is safe
   * - S1
     - bank stages 4 to 6, loaded with ``|hit``, ``valid4`` and ``valid5``
     - each stage's data is read only under the valid that opened its gate,
       and ``dp_reset`` clears only the valids
   * - S2
     - bank read capture (``read5`` or ``bist_en``) and the skipped read
     - a skipped read is always followed by one-cycle forwarding, unless
       ``dp_reset`` removes both words
   * - S3
     - bank stage 7 (``valid6`` or ``dp_clear``) in the first cycles after
       ``rst_n``
     - ``dp_clear`` resets to 1, so the gate is open from the first edge and
       the clear writes words 0 to 511 as before
   * - S4
     - bank stage 8 (``valid7``)
     - ``far5`` needs ``valid7`` in the same cycle, so ``sum8`` was loaded
   * - S5
     - skipped write
     - the word is written again in the next cycle; ``dp_reset`` and
       ``dp_clear`` force the write; an asynchronous reset in between is
       followed by the clear of every word; no read three cycles apart sees
       the skipped word
   * - S6
     - interpolator stages and a velocity change in mid-frame
     - ``coef`` stays on the free clock and stage 1 loads only with a valid
       pair
   * - S7
     - correlator gates with readout shifts and a restart
     - a load finds the chain refilled by 13 shifts, products are zero outside
       the two cycles after a load, and the sums equal release 1.2 in every
       cycle
   * - S8
     - ``shift`` mode
     - every gate's test enable is ``scan_en`` and ``test_mode``, and the scan
       shift simulation passes through all eight chains
   * - S9
     - ``bist``
     - the bank capture gate stays open while ``bist_en`` is high, and a fault
       injected before the last March read was flagged in the same cycle as in
       release 1.2
   * - S10
     - scan capture (``test_mode`` high, ``scan_en`` low)
     - gates follow their functional enables, and outputs matched release 1.2
       in a ``test_mode`` run
   * - S11
     - restarts and stalls
     - soft reset, overflow and marker error all pass through at least 14
       cycles of ``dp_reset``, and columns are read whole, so gaps fall only
       between columns
   * - S12
     - four-state behaviour in normal operation
     - no output is unknown after reset in any run, and the xstate check passes
   * - S13
     - clock gating checks at the slow corner
     - each gate sits five to eight buffer levels below the root, so its enable
       has nearly the whole period; the worst new setup slack on a gate enable
       was 3.547 ns and the worst hold 0.289 ns, in every mode at three
       corners, on the first gated build
   * - S14
     - SRAM select and enable pins after the skip logic
     - write enables kept 2.281 ns and read enables 3.958 ns of setup slack,
       and the SRAM path check passes against 0.4 ns
   * - S15
     - gates of the peak fit, loop filter, frame control, register file and
       BIST controller
     - each enable holds every load condition of its group, and no assertion
       fired in 48 runs from random starts

The restart counts of release 2.1 (register ``RESTARTS``, an ECO on the frozen
release 2.0) were reviewed by a reader given "Tignish-TDI specification",
"Tignish-TDI interface" (sections Sensor port, Registers, Where requests meet,
Resets and Memory BIST) and the RTL change with the frozen RTL around it, who
worked each case cycle by cycle. Where reasoning left a case open, a scratch
run of the review settled it, and none of these runs is part of the project's
benches. A unit bench ran the register file of release 2.1 beside that of
release 2.0 under random restart causes, SPI writes and reads and resets, and
compared every output in every cycle, in five seeds. A second bench joined the
BIST sequencer and the register file as the core joins them, with random
causes, ``SOFT_RESET``, ``BIST_START``, pin starts, clears and resets, for
about 24 million cycles in four seeds. A monitor beside the chip testbench
checked the counters against the sequencer's restart event in every core cycle
of the twelve runs on the patched RTL, in the four-state simulator and without
the random starts of ``reset`` and ``stopped_clocks``. All of these runs
passed, and no finding is an RTL fault. The fixes below are proposed for the
interface and the specification. The release 2.1 testbench checks were not
available to the review, so the last column describes the case that each
finding needs from them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The register table gives ``RESTARTS`` the access RO, which elsewhere in
       that table means that writes are ignored, while the paragraph under the
       table says that a write of any value clears both fields, as the RTL
       does at every write strobe to 0x0D. A host written from the table does
       not expect its write to clear the counts. Settled by reasoning.
     - low
     - The access of both fields is WC, which the paragraph under the table
       defines as read only, with every field cleared by a write of any value
       (interface, section Registers).
     - bench run ``overflow`` of release 2.1, clearing-write trials, with
       writes of 0x0000, 0xFFFF, 0x0001, 0x8000 and 0x5A5A to 0x0D, each read
       back as the interface requires
   * - E2
     - A misplaced marker read at edge R sets ``marker_bad`` between R and
       R + 1 and ``marker_error`` between R + 1 and R + 2. If ``soft_reset``
       (or a BIST start) is high between R and R + 1, the sequencer is in
       S_CLOSE when ``marker_error`` rises, so neither field counts and
       ``IRQ_STATUS`` bit 1 stays clear. The output port takes
       ``restart_req`` in any state, so ``out_overflow`` still rises and stays
       high until the next accepted frame. An overflow that reaches the core
       while the port is closed for ``SOFT_RESET``, BIST or the clear after
       reset behaves the same way. The new row speaks only of a restart under
       way, and section Sensor port calls either event a restart, so the pin
       and the count disagree under no stated rule. Settled by reasoning on
       the output port and the frame control, and by the second bench for the
       counts, in which causes in every closed state counted nothing.
     - low
     - Section Sensor port makes either event a restart only while the port
       is open. The row covers an overflow or misplaced marker while the port
       is closed (``STATUS.OPEN`` low) for a restart, ``SOFT_RESET``, BIST or
       the clear after reset. No restart is taken, neither field counts and
       ``IRQ_STATUS`` bit 1 is not set, and ``out_overflow`` may rise as in
       release 2.0 (interface, sections Sensor port and Where requests meet).
     - no test of the project. The release 2.1 testbench does not step
       ``SOFT_RESET`` or a BIST start across a restart, so the case rests on
       the review's scratch bench, which is not part of the project. The gap
       is listed in "Chip testbench", section Release 2.1
   * - E3
     - If ``soft_reset`` or a BIST start (register or pin) is high in the
       cycle that ``marker_error`` or ``fifo_overflow`` is high with the port
       open, the sequencer takes the restart, because ``evt_restart`` depends
       on the state and the request alone. The field counts, ``IRQ_STATUS``
       bit 1 is set, and the soft reset or BIST goes on as it would alone.
       Count and bit agree, but the interface gives no rule for this meeting.
       The second bench took 16 such restarts with ``SOFT_RESET``, 13 with
       ``BIST_START`` and 2 with the pin start in four seeds, each counted
       once and flagged.
     - low
     - A new row covers an overflow or misplaced marker in the cycle that
       ``SOFT_RESET`` or a BIST start takes effect. The restart is counted and
       ``IRQ_STATUS`` bit 1 is set, then the soft reset or BIST proceeds. A
       cause one cycle later falls under the row of E2, and which of the two
       a host sees is free (interface, section Where requests meet).
     - no test of the project, as for E2. The review's second bench, which
       is not part of the project, is the only run of the case
   * - E4
     - A clearing write does not read. A host that reads ``RESTARTS`` and then
       writes it to clear loses every restart counted after the read's
       snapshot (a core cycle between edges 8 and 16) and before the write
       takes effect, three core edges after edge 24 of the write. At 20 MHz
       with the least gaps the window is about 2.4 us, shorter than the 528
       core cycles (4.6 us) for which the port stays closed after a restart,
       so at most one restart is lost per read and clear at that rate, and
       ``IRQ_STATUS`` bit 1 still records it. The row on a write in the cycle
       of a count says that no restart is lost, which a reader may take to
       hold for the whole read and clear. Settled by reasoning.
     - low
     - No change to the RTL. The paragraph under the register table says that
       a write clears what the fields hold when it takes effect, so a restart
       counted between a read and a later clearing write is in neither value,
       and ``IRQ_STATUS`` bit 1 still records that a restart occurred
       (interface, section Registers).
     - interface, section Registers. No check is needed beyond those of E1
   * - E5
     - The 16 counter flops run on the ungated core clock, while the
       specification (section Power) puts the register file behind its own
       gates and gives about 4.7 uW for each flop whose clock pin toggles in
       every cycle. The fields change only at a restart or a clear, so they
       add about 75 uW, some 0.2% of the 36.43 mW of release 2.0, which
       section Power does not show. Settled by reasoning from that section's
       figure, not measured.
     - low
     - No change to the RTL, since a gate would add a cell to the routed
       clock tree and would need ``st_clearing`` in its enable for the reason
       of P1. The specification's section Release 2.1 names the 16 ungated
       flops and their cost.
     - run closure-14 (``make power-breakdown``): the flops of ``u_regs``
       draw 0.141 mW against 0.061 mW in release 2.0, the partition 36.419
       mW against 36.432 mW
   * - E6
     - The specification (section Scan and clock trees) says that every flop
       becomes its scan twin after the floorplan, and gives the 6,448 scan
       flops and eight chains of 806 of release 2.0. The ECO adds its 16 flops
       to the routed partition, and neither document says whether they become
       scan flops or which chain takes them. In one chain they make it 822
       flops, 2% longer than the others and within the 5% that the interface
       allows. Left out of the chains, they could be neither set nor observed
       by a scan test. Settled by reasoning. The ECO's netlist and layout
       were not read.
     - low
     - The specification's section Release 2.1 gives the flop count and
       chain lengths of the release 2.1 build and says where the 16 flops
       were stitched, two in each chain.
     - own checks ``scan-chains`` and ``scan-sim`` on the release 2.1 build
       (run closure-14): eight chains of 808 flops, shift through every chain

The cases below were worked for release 2.1 and found safe.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - id
     - case
     - why it is safe
   * - ES1
     - SPI write to ``RESTARTS`` in the cycle that a restart is counted
     - ``restarts_clear`` loads each field with its own cause of that cycle,
       so the cause's field reads 1 and the other 0, or both read 1 when both
       causes meet. In the unit bench 358 clears met a count in the first
       seed, all equal to the model.
   * - ES2
     - overflow and misplaced marker in one cycle
     - both count enables are high, and ``evt_restart`` is registered once
       from their OR, so each field counts once and ``IRQ_STATUS`` bit 1 is
       set once. The second bench took 284 such restarts in four seeds.
   * - ES3
     - overflow or misplaced marker while a restart is under way, including
       an overflow flag still crossing its synchronizer when a marker restart
       starts
     - ``port_open`` falls at the edge that takes the restart. The write
       side's overflow flag can rise no later than the second pixel edge
       after that, and reaches the core within three core edges, about six
       core cycles after the restart in all, inside the close wait of at
       least 14 cycles. ``st_open`` is low there, so nothing counts. A second
       cycle of ``marker_error`` also finds the port closed. Settled by
       reasoning, and in the second bench causes in every closed state
       counted nothing. No chip run produced the crossing.
   * - ES4
     - SPI read of ``RESTARTS`` that meets a count
     - the hold register loads all 16 bits at one core edge from two fields
       that change at the same edges, so both come from one cycle, before the
       count, and the next read shows it. In the unit bench 1,036 reads of
       0x0D met a count or a clear in the first seed, each equal to the
       model's value before that edge.
   * - ES5
     - every restart that sets ``IRQ_STATUS`` bit 1 counts exactly once, in
       the field of its cause
     - ``port_open`` is registered from ``state_next == S_OPEN`` beside
       ``state``, with the same reset, so ``st_open`` equals
       ``state == S_OPEN`` in every functional cycle, and ``evt_restart`` is
       registered from that and the OR of the two causes. A request in S_OPEN
       always moves the sequencer to S_CLOSE, so a restart has one counting
       cycle. The monitor checked both in all 2,559,467 core cycles of the
       twelve chip runs, with nine restarts (seven by marker, two by
       overflow), and the second bench in 19,105 restarts.
   * - ES6
     - BIST start, ``SOFT_RESET``, ``rst_n`` and the clear after reset
     - none of them is counted, since each closes the port or holds it
       closed and a count needs the port open. ``rst_n`` resets the fields,
       and the clear after it starts in S_CLEAR with the port closed. In its
       first seed the second bench counted nothing for causes in 215,064
       cycles of S_CLEAR, 14,454 of S_CLOSE, 1,564 of S_FLUSH and 124,875 of
       the BIST states.
   * - ES7
     - saturation at 255 and the clear
     - each field holds at 255, and a clear there gives 0, or 1 with a count
       in that cycle. In the unit bench's first seed 12,265 counts met a
       field at 255 and 31 clears found one there.
   * - ES8
     - fields kept through ``SOFT_RESET``, BIST and a restart, cleared by
       ``rst_n``, also in ``test_mode``, and scan shift
     - only the core reset clears the fields. ``SOFT_RESET``, BIST and a
       restart never assert it, and in ``test_mode`` it follows ``rst_n``
       directly. The second bench kept the fields through 23,691 soft resets
       and 13,154 BIST start requests in four seeds, and both benches found
       them at 0 after every reset. Scan shift replaces their contents as it
       does every register's, and the interface keeps no register through it.
       Scan shift was not simulated.
   * - ES9
     - the read path and the reset values
     - 0x0D reads ``MARKERS`` in bits 15:8 and ``OVERFLOWS`` in bits 7:0,
       0x0E to 0x7F read 0, and both fields reset to 0. The unit bench
       compared every other read and every output of the register file with
       release 2.0 in every cycle, and release 2.0 read 0 at 0x0D. The chip
       run ``spi`` read 0 at 0x0D after reset and after a write. That run
       checks 0x0D as an unused address, which passes only because no restart
       comes before it, so the release 2.1 bench is expected to take 0x0D out
       of that list.
   * - ES10
     - clocking, the reset synchronizer and the host clock gate
     - the fields sit on the ungated core clock with the asynchronous core
       reset, so they also take their reset at any clock edge while the reset
       is low, and the case of P1 cannot arise. They are not behind the host
       gate. A write to 0x0D opens that gate with its write strobe but loads
       no host register, so the gate's assertion holds as before. In the
       four-state chip runs the monitor found both fields known and equal to
       the model from the first cycle after each reset.
   * - ES11
     - the count enables and the overflow synchronizer
     - ``marker_error``, ``port_open`` and both flops of the overflow edge
       detector are registers of the core domain, so the enables cannot
       glitch. The new load on the overflow synchronizer is on its second
       flop, which leaves the settling time of the first as in release 2.0.
       Settled by reasoning.
   * - ES12
     - ``IRQ_STATUS`` bit 1 one cycle after the count
     - the fields load at the edge that ends the cycle of the restart,
       ``evt_restart`` at the same edge and ``IRQ_STATUS`` one edge later, so
       a host that sees bit 1 set always reads the count with it. The second
       bench, with the sequencer of the core, checked the bit one edge after
       every count was loaded.
   * - ES13
     - a pixel clock that stops with the write side running (the case of T1)
     - the port stays closed after the clear until the clock has returned
       and the write side has gone idle (T1). Pairs that the write side
       writes at its first edges from its stale state, and an overflow that
       it may flag there with the FIFO full, meet the closed port and its
       flush, so no restart is taken or counted (``out_overflow`` may rise,
       as the interface allows while the port is closed), and the first
       frame after the clock returns is taken. The mid-frame case is run
       in ``stopped_clocks``. The full FIFO is settled by reasoning, not
       simulated.
   * - ES14
     - the release 2.0 chip testbench on release 2.1
     - all twelve runs pass on the patched RTL with the monitor beside them.
       No run produced two causes in one cycle, a clear meeting a count or a
       cause while the port was closed, which is why the two scratch benches
       were needed.

The review of release 2.1 did not check the timing of the new paths in the
routed partition, the ECO's netlist, layout and equivalence, the mutant draw on
the new logic, scan shift through the new flops, or the power of the release
2.1 build. Release 2.0 behaviour around the changed logic was read only where a
case of the change depends on it.

The 125 MHz grade of release 3.0 (specification, section Speed grade) was
reviewed by a reader given the requirements, that section and the sections
that it relies on (Clocks and modes, SRAM read budget, Forwarded clock budget,
Scan and clock trees, Power and Partition budgets), and the functional and BIST
constraints of both levels and the flat crossings. Each case was worked by hand
from the figures of runs closure-13, closure-14 and grade-1 and from the
sign-off's description of its own checks. No layout was built or timed and no
testbench was run for the review. S1 to S5 in the table below belong to this
section and were raised when the grade was planned. G1 to G7 are the findings
of the review. Runs closure-15 and release-3.0 have not been made, so the last
column names the target or check that is to cover each case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The sort port loses the 0.695 ns in setup and in hold. At the
       partition fast setup falls from 1.611 to 0.916 ns and slow hold from
       1.948 to 1.253 ns, both under the 1.0 ns of ``make sort-port``. At the
       chip they fall to 1.318 and 1.375 ns.
     - high
     - The lag chain is re-balanced on the least slacks of both levels with a
       trim stage finer than a delay cell, and the check's threshold is
       derived again from what it must catch (specification, section Speed
       grade, subsection Sort port).
     - ``make sort-port`` at the slow, typical and fast corners at both
       levels, and ``make sort-port-bad``, in closure-15 and release-3.0
   * - S2
     - At 8.0 ns the read side keeps 0.497 ns (bank 7), 0.097 ns above the
       margin, while ``A_MEN`` and ``A_WEN`` of banks 0 and 2 lack 0.448 to
       0.493 ns (grade-1). A longer lead moves slack from the input pins and
       the BIST port to the read pins, a shorter one takes it from the input
       hold (0.85 to 1.03 ns at the slow corner).
     - medium
     - Each lead is chosen from both sides of ``make sram-paths``, the
       history macro included, and the BIST port from the ``bist`` timing.
       The write enables are fixed at their source by a flop for each bank.
     - ``make sram-paths`` at 8.0 ns and ``make sram-paths-bad``. The check
       reports setup only, so the input hold that a lead gives up is read
       from sign-off timing (hold) at the slow and fast corners in ``func``
       and ``bist``, where the BIST port is timed as well
   * - S3
     - ``bist_done``, ``bist_fail`` and ``irq`` have +0.153 ns at the chip at
       8.695 ns (closure-14) and so -0.542 ns at 8.0 ns. A short branch for
       their registers would clock them 0.54 ns ahead of the mean and break
       the sign-off's 500 ps bound on registers at ports.
     - high
     - The whole core clock tree loses depth: mean insertion at most 1.6 ns,
       skew at most 0.5 ns and at most 10 levels at the slow corner.
     - ``make clock-report``, and sign-off clocks and timing (setup of the
       three status outputs at the top in ``func`` and ``bist``), in
       closure-15
   * - S4
     - The sign-off's workload runs at 8.695 ns, so its power figure is one
       at 115 MHz, and the table-energy figure of ``make power-breakdown``
       takes the clock rate of the same run.
     - medium
     - A power run at 8.0 ns (G5), with release 2.1's figures scaled by
       125/115 as an upper bound until then (39.6 mW at the sign-off and
       55.9 mW at the tables, goal 57.0 mW).
     - ``make power-breakdown`` and sign-off power, in closure-15
   * - S5
     - The crossing bound of 8.0 ns equals the new core period, so a bit of
       the FIFO's read pointer launched at one core edge may arrive after a
       bit launched at the next, and the write side can read a Gray code
       that the pointer never held.
     - high
     - The bound is derived again as 8.0 - 0.5 (skew) - 0.5 (margin) =
       7.0 ns and stands in the functional and BIST constraints of the
       partition and in the flat crossings.
     - sign-off crossings and timing (max delay of every crossing) with the
       7.0 ns bound, flat timing (``make flat-timing``), and the testbench's
       FIFO near-full runs (``throughput`` and ``overflow``), in closure-15
   * - G1
     - Balanced on the partition, the lag grows by D = 0.232 ns at the slow
       corner (0.916 + 0.45 D = 1.253 - D), and both slacks are 1.021 ns
       (1.423 and 1.143 ns at the chip). Against a threshold of 1.0 ns, D
       must lie between 0.187 and 0.253 ns, a window of 66 ps. The plan sizes
       the chain at placement from a model that missed by far more: in
       closure-13 it predicted 0.582 + 0.45 x 4.17 = 2.46 ns of fast setup at
       the chip, and the sign-off gave 2.013 ns. One whole stage (0.596 ns)
       leaves slow hold at 0.657 ns.
     - high
     - The trim stage is sized on the routed layout from the slow and fast
       slacks of ``make sort-port``. The threshold is derived from the faults
       that the check must catch. At the balance a chain with half its delay
       leaves 0.03 ns of fast setup and data moved by 1 ns leaves 0.02 ns,
       so the threshold lies above these and below 1.02 ns less the trim's
       measured error (specification, section Speed grade, subsection Sort
       port).
     - ``make sort-port`` and ``make sort-port-bad`` in closure-15, with
       the trim's error recorded in the run
   * - G2
     - The tree's targets bound the mean, not the status registers. A tree
       with mean 1.6 ns and skew 0.5 ns can clock a register at 2.1 ns, the
       earliest of the three in grade-1 (2.1 to 2.3 ns), and within the
       sign-off's 500 ps. The status outputs then keep -0.34 to -0.54 ns at
       the chip.
     - medium
     - A fourth target: each of the three status registers is clocked at
       most 1.55 ns at the slow corner, 2.1 ns less the 0.54 ns needed
       (specification, section Speed grade, subsection Status outputs and
       the core clock tree).
     - sign-off timing of the three status outputs at the top, and
       ``make clock-report`` once it reports these registers, in closure-15
   * - G3
     - ``make clock-report`` prints the insertion (least, mean, most) and the
       skew at the slow and typical corners. It counts no levels, although
       the plan says that it measures all three targets, and it fails on none
       of them, so a tree at 2.18 ns passes it. Its bad case only takes away
       the parasitics.
     - low
     - The report is to count the levels from the root to every register
       and fail above each target, with a bad case that exceeds one. The
       specification states what it measures today.
     - ``make clock-report`` and ``make clock-report-bad``, and sign-off
       clocks, in closure-15
   * - G4
     - ``u_weight.weight_target[15]`` has -0.212 ns at 8.0 ns with 0.41 ns of
       skew against it (grade-1), so it needs that skew at most 0.198 ns. No
       target asks for it (skew up to 0.5 ns over the tree). If the skew
       shrinks with the mean insertion (1.6 against 2.18 ns) it is 0.30 ns,
       and the path keeps -0.10 ns.
     - medium
     - Placed timing of the grade decides between a skew of at most 0.15 ns
       on these paths and an RTL change entered in the table of RTL changes
       (specification, section Speed grade, subsection RTL changes of the
       grade).
     - ``make placed-timing`` before the freeze of the grade, and sign-off
       timing (setup, ``func``, slow) in closure-15
   * - G5
     - The sign-off's power check runs the clock with the most registers at
       the period of the power mode's constraints, within 1%. The workload
       runs at the 8.695 ns of the design description and the ``func``
       constraints give 8.0 ns, 8.7% apart, so sign-off power fails at
       closure-15 as configured. In closure-14 both were 8.695 ns. Settled by
       the sign-off's description of the check, not run.
     - high
     - The power workload of both sign-off configurations is the run
       ``test=workload`` with the core clock at 8.0 ns. The run keeps
       ``pix_clk`` at 10.0 ns, so its frame timing does not depend on the
       core period, and both figures of ``make power-breakdown`` are then at
       125 MHz. The run at 8.0 ns has not been simulated.
     - sign-off power and goals, and ``make power-breakdown``, in closure-15
   * - G6
     - "Tignish-TDI interface" still gives ``core_clk`` as the 115 MHz core
       clock and memory BIST at 115 MHz, so a board built from it for release
       3.0 has no stated clock.
     - low
     - The interface gives 125 MHz for release 3.0 (115 MHz covered by the
       same sign-off, as section Speed grade derives).
     - the interface, sections Ports and Modes. No check
   * - G7
     - Section Speed grade sends the reader to section Forwarded clock budget
       for the re-balance and the threshold, and to section Power for the
       method and figure at 125 MHz. Neither section gives them.
     - low
     - Section Speed grade gives both itself (with G1 and G5).
     - specification, section Speed grade. No check

Run closure-15, one ``make signoff`` of commit cde550d from a clean
checkout, gave these results for the rows above. S1 and G1: the chain of
seven ``sg13g2_dlygate4sd3_1`` and a ``sg13g2_dlygate4sd1_1`` trim measured
4.398 ns against 4.4 ns at placement, and ``make sort-port`` found at least
1.038 ns at the partition (fast setup) and 1.458 ns at the chip, so the check
keeps its 1.0 ns threshold and ``make sort-port-bad`` still fails. S2: every
SRAM group kept at least 0.786 ns (``B_DOUT`` of bank 0), the write enables
of banks 0 and 2 at least 5.33 ns, with leads of 0.343 to 0.496 ns, and hold
at the partition was +0.122 ns. S3 and G2: the tree of cts-3 gave a mean
insertion of 1.422 ns, skew 0.440 ns, 10 levels and the status registers at
1.24 ns at the slow corner (``make clock-report``), and the status outputs
held +0.649 ns at the top. G3: ``make clock-report`` counts the levels,
reports the status registers and fails above each target, and
``make clock-report-tight`` fails all four. S4 and G5: sign-off power passed
with the workload at 8.0 ns, 39.97 mW at the partition and 55.46 mW at the SRAM
tables. S5: crossings and timing passed at both levels with the 7.0 ns
bound, flat timing at +0.631 ns, and every testbench run passed at both levels. G4: the
``u_weight`` paths kept their slack behind the shallower tree and took no RTL
change (partition setup +0.391 ns over all paths). G6 and G7 are mended in the
interface and the specification.

The cases below were worked for the grade and found safe.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - id
     - case
     - why it is safe
   * - GS1
     - sort port at the typical corner, slow setup and fast hold
     - at 8.0 ns before the re-balance the partition keeps 1.550 and 2.919 ns
       at the typical corner, 2.726 ns of slow setup and 3.826 ns of fast
       hold, and the chip 1.789, 3.073, 2.648 and 4.037 ns. The lag of G1
       adds 0.23 ns to slow setup and takes about 0.10 ns from fast hold.
   * - GS2
     - the sign-off's 500 ps bound on registers at ports
     - a skew of at most 0.5 ns over all registers holds every register
       within 0.5 ns of their mean, so the tree's skew target implies the
       bound (3% of 8.0 ns is 0.24 ns, under the 500 ps).
   * - GS3
     - crossings at 7.0 ns
     - a pointer bit takes at most 7.0 ns after its launching flop's clock,
       and those flops lie within 0.5 ns, so 7.5 ns is under the 8.0 ns
       between two steps. The write pointer steps at most every 10.0 ns. The
       FIFO words and the SPI words are read at least one synchronized step
       after they are written, that is after at least one further period of
       the reading clock.
   * - GS4
     - 115 MHz taken from the 125 MHz sign-off
     - with the same layout and parasitics, setup, recovery, clock gating
       setup, pulse width, the SRAM setup, the status outputs and both sides
       of the sort port gain 0.695 ns, and hold and removal do not depend on
       the period. The crossing bound holds as it is, and ``shift`` keeps
       40 ns. The balanced sort port then has 1.72 ns.
   * - GS5
     - reset at 8.0 ns
     - the 40 ns of ``rst_n`` are five core periods (4.6 at 8.695 ns), and
       the reset is asynchronous. The register file leaves reset two core
       cycles (16 ns) after the release, against at least 375 ns to SPI edge
       8. ``SOFT_RESET`` and the clear are counted in cycles.
   * - GS6
     - BIST at 125 MHz
     - 10,274 cycles (82.2 us), or 10,506 with a stopped pixel clock, against
       20,000. The close before BIST waits at most 256 cycles (2.05 us),
       while the write side's level falls within a few pixel periods of
       10 ns. ``bist`` is timed at 8.0 ns like ``func``.
   * - GS7
     - shift at 40 ns with a shallower tree
     - the period is unchanged. At the fast corner the tree's insertion
       falls by about 0.45 x 0.58 = 0.26 ns, which takes that much at most
       from output hold at the top (+0.521 ns in ``shift``, +1.074 ns in
       ``func`` and ``bist``, closure-14) and adds to input hold. An estimate
       on the tree's ratio of fast to slow delay.
   * - GS8
     - latency and throughput in cycles
     - the latency of 12 cycles, spread 0, is set by the pipeline registers.
       A sensor at 100 MHz sends a frame every 1,280 cycles at 8.0 ns
       (1,178 at 8.695 ns), and the core reads one in at most 1,152, so the
       FIFO fills less than at 115 MHz. The testbench's 1,148 cycles at
       8.695 ns still test the 1,150 that the requirements give.
   * - GS9
     - the bank reset copies through synthesis
     - the synthesis script keeps every register as written, so the eight
       copies of ``dp_reset`` and ``dp_clear``, whose inputs are equal, are
       not merged back into one flop.
   * - GS10
     - starting utilization at 8.0 ns
     - synthesis at 8.0 ns gave 367 um2 more than release 2.1 (52.37%
       against 52.36% of the core), against a point of about 37,400 um2.

The review of the grade did not time any layout at 8.0 ns beyond the figures
of grade-1, did not simulate the testbench at 8.0 ns, and did not read the
BIST port's timing, for which grade-1 gives no figure in ``bist``. The
fast-to-slow delay ratio of 0.45 is taken from section Forwarded clock budget
and was not measured again.
