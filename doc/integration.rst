Tignish-TDI integration
=======================

The die ``tignish`` is a ring of 78 pad cells around one hardened partition,
``tdi_core`` (instance ``u_core``), which holds the logic, the nine SRAMs,
memory BIST and the scan chains. The die is square, with the edge that the
specification derives in its section Floorplan, and is assembled in a 100-lead
LQFP. The top holds no registers, and each pad connects to a partition
pin placed opposite it. Pins, protocols and registers are given in
"Tignish-TDI interface", the lead of each signal and supply in "Tignish-TDI bond
list", section Leads, and the processing in "Tignish-TDI specification".

Release 2.1 added the register ``RESTARTS`` inside the partition and changed
nothing that integration sees. The partition kept its pins, outline, supplies
and clock tree, and the chip top kept release 2.0's database. Both releases
build from commit 60c2e09, where ``make handoff-eco1`` writes release 2.1's
set and ``make handoff`` release 2.0's. ``RESTARTS`` is part of the RTL from
release 3.0 on, the 125 MHz grade, which keeps release 2.1's pins, outline,
pad ring, bond list and package (specification, section Speed grade). The
partition's table below gives release 3.0 (run closure-15) beside release
2.0, and the other figures are release 2.0's. Runs closure-14 and release-2.1
in ``runs/README.rst`` give release 2.1's, and closure-15 and release-3.0
release 3.0's.

Run closure-13, ``make signoff`` at commit d4a0a65 (release 2.0), passed the
sign-off of both levels and every own check of the project. It kept the layout
of run closure-12 (commit 9d22eb7), with the same GDS files and netlists, and
ran both sign-offs and the own checks anew. Release 1.2 (commit 94ea136, run
closure-9) also passed both levels. Each table of figures names in its source
the run that gave it, as recorded in Runs.

Supplies and pads
-----------------

The core runs from ``VDD`` at 1.2 V and the pad ring from ``IOVDD`` at 3.3 V.
Eight core supply pairs feed the TopMetal1 and TopMetal2 core ring from the
south, east and north edges, and eight I/O pairs supply the pad ring. The west
edge carries one I/O pair and no core supply.

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - pad cell
     - leads
   * - ``VDD``
     - 1.2 V
     - ``sg13g2_IOPadVdd``
     - 28, 34, 40, 46, 60, 64, 86, 90
   * - ``VSS``
     - 0 V
     - ``sg13g2_IOPadVss``
     - 29, 35, 41, 47, 61, 63, 87, 89
   * - ``IOVDD``
     - 3.3 V
     - ``sg13g2_IOPadIOVdd``
     - 24, 31, 37, 43, 54, 73, 79, 97
   * - ``IOVSS``
     - 0 V
     - ``sg13g2_IOPadIOVss``
     - 25, 32, 38, 44, 55, 72, 80, 96

The sign-off times three corners. The SRAM models of the fast corner are
characterized at -55 C.

.. list-table::
   :header-rows: 1

   * - corner
     - ``VDD``
     - ``IOVDD``
     - temperature
     - name in the views
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 3.0 V
     - 125 C
     - ``slow``
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 3.3 V
     - 25 C
     - ``typ``
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - 3.6 V
     - -40 C
     - ``fast``

The signal pads are of three types. Each signal and supply pad has a 70 um bond
pad (``bondpad_70x70``) outside it, 7 um off the pad cell's outer edge and
joined to its 70 um pad pin by a bridge on Metal2 to Metal5, and for a supply
pad also on TopMetal1 and TopMetal2. Each pad
opening keeps 15.1 um from the Activ of its pad cell and 28.7 um from the seal
ring, against the kit's recommended 11.2 um (``Pad.d1R``) and 25 um for wire
bonding (``Pad.dR``); the specification derives the gap in its section
Floorplan. The ring corners are ``sg13g2_Corner`` cells. The 22 leads marked NC in the bond list have no pad, and their slots hold
I/O filler cells.

.. list-table::
   :header-rows: 1

   * - pad cell
     - pads
     - pins
   * - ``sg13g2_IOPadIn``
     - 30
     - every input
   * - ``sg13g2_IOPadOut16mA``
     - 15
     - ``out_data``, ``out_clk``, ``out_line_start``, ``out_line_valid``,
       ``out_overflow``, ``bist_done``, ``bist_fail``, ``irq``
   * - ``sg13g2_IOPadTriOut16mA``
     - 1
     - ``spi_miso``, enabled while ``spi_cs_n`` is low

The static drop of the top was analysed by the sign-off with the partition's
power from its own run.

.. figures from run closure-13

.. list-table::
   :header-rows: 1

   * - static drop at the top
     - limit
     - measured
   * - ``VDD``
     - 1% of 1.2 V
     - 0.212%
   * - ``VSS``
     - 1% of 1.2 V
     - 0.190%

The partition's share of the drop and its power are given under Reuse of
tdi_core.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - lead
     - frequency
     - relation
     - enters ``tdi_core``
   * - ``core_clk``
     - 88, north
     - 125 MHz (8.0 ns), 25 MHz (40 ns) in ``shift``
     - clocks the core
     - middle of the north edge
   * - ``pix_clk``
     - 21, west
     - 100 MHz (10.0 ns)
     - asynchronous to ``core_clk``
     - west edge
   * - ``spi_sclk``
     - 95, north
     - 20 MHz (50 ns) at most
     - asynchronous to ``core_clk``
     - north edge
   * - ``out_clk``
     - 62, east, output
     - 62.5 MHz (16.0 ns)
     - ``core_clk`` divided by 2
     - leaves at the east edge

The board needs no phase relation between ``core_clk``, ``pix_clk`` and
``spi_sclk``, because each crossing between them passes a two-flop synchronizer
(specification, section Clocks and modes). ``out_clk`` is made by a divider flop
beside the east pads and forwarded with the sort controller's data, whose
sampling edge is given in the interface, section Sort controller port. The data
is launched at the core edge where ``out_clk`` falls, and by design
``out_clk`` leaves the chip about 4 ns after that data at the slow corner,
delayed by a chain of seven delay cells in the partition (specification,
section Forwarded clock budget). Against the board's 7.5 ns of setup and
1.5 ns of hold this leaves at least 2.0 ns of each at the pins at every
corner, the least being 2.07 ns of hold at the slow corner and 2.01 ns of
setup at the fast corner (run closure-13, ``make sort-port``).
``spi_sclk`` idles low between transfers. In ``test_mode`` the pixel and SPI
logic are clocked from ``core_clk`` through clock muxes inside the partition.

The board or tester drives the mode pins and clocks as follows. Memory BIST can
also be started in ``func`` by the register write given under Memory BIST.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - other inputs
   * - ``func``
     - 0
     - 0
     - ``core_clk`` at 125 MHz, ``pix_clk`` from the sensor, ``spi_sclk`` from
       the host
     - sensor port, SPI port, ``rst_n``
   * - ``bist``
     - 0
     - 1, whose rising edge starts BIST
     - as ``func``
     - as ``func``
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - ``core_clk`` at 25 MHz, with ``pix_clk`` and ``spi_sclk`` held low
     - scan inputs on ``pix_data[7:0]``, the other inputs held by the tester

Timing at the pins
------------------

The pin constraints assume a board load of 10 pF on each pin of the sort
controller's port (``out_*``) and on the status pins (``bist_done``,
``bist_fail``, ``irq``), and 5 pF on ``spi_miso``. Each input is taken as
driven by an ``sg13g2_buf_4``. Delays are derated by 5%, and each clock
carries 0.25 ns of setup and 0.05 ns of hold uncertainty.

The 10 pF lies above the output pads' ``max_capacitance`` of 2.1 pF but inside
their delay tables, which reach 15 pF, and the sign-off accepts it there. The
tables of the tri-state pad end at 10 pF including its own 0.25 pF pin, so a
MISO load above 9.75 pF cannot be timed with any tri-state pad of the kit.

Delays below are in ns at the chip's pins, from the reference edge, as the
chip's constraints give them for ``func`` and ``bist``.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - input delay, min and max
     - output delay, min and max
   * - ``pix_data``, ``pix_valid``, ``pix_frame_start``
     - ``pix_clk`` rising
     - 1.0, 4.5
     -
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` falling
     - 0.0, 20.0
     -
   * - ``spi_miso``
     - ``spi_sclk`` rising
     -
     - 0.0, 22.0
   * - ``out_data``, ``out_line_start``, ``out_line_valid``, ``out_overflow``
     - ``out_clk`` rising, at its pin
     -
     - -1.5, 7.5
   * - ``bist_done``, ``bist_fail``, ``irq``
     - ``core_clk`` rising
     -
     - 0.0, 0.0

The status pins have no board budget and are meant to be read as levels. The
MISO pad enable follows ``spi_cs_n`` and has 16 periods of ``spi_sclk`` before
the host first samples MISO. ``rst_n`` is asynchronous, and only its minimum
length applies at the pin (Resets, below).

In ``shift`` the timed pins refer to ``core_clk`` at 25 MHz. ``test_mode`` is
static, and ``pix_clk`` and ``spi_sclk`` are held low.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - input delay, min and max
     - output delay, min and max
   * - ``pix_data``, ``pix_valid``, ``pix_frame_start``, ``spi_mosi``,
       ``spi_cs_n``, ``scan_en``
     - ``core_clk`` rising
     - 1.0, 4.5
     -
   * - ``out_data``, ``out_clk``, ``out_line_start``, ``out_line_valid``,
       ``out_overflow``, ``spi_miso``, ``bist_done``, ``bist_fail``, ``irq``
     - ``core_clk`` rising
     -
     - -1.5, 7.5

In run closure-1 the top missed output setup by 0.044 ns on
``out_line_valid``, before it buffered each partition output that drives a
pad. In run closure-4 it missed output setup by 0.051 ns on ``out_data[7]``,
which the partition's budget on the sort outputs and their port buffers now
cover (specification, section Partition budgets). In run closure-13 the top's
sign-off passed all 51 slack items. Its worst setup paths are the status
outputs at the slow corner, ``bist_done`` at +0.161 ns (+0.528 ns in
closure-11), ``bist_fail`` and ``irq``, which are timed to the next
``core_clk`` edge with no board budget. The core clock tree of closure-12 is
deeper (mean insertion 2.177 ns at the slow corner against 1.922 ns, ``make
clock-report``), and the partition's ``bist_done`` output now follows its
clock port by 3.07 ns instead of 2.71 ns. The sort outputs, worst in
closure-11 at +0.108 ns, have at least 2.0 ns because ``out_clk`` lags its
data by design (Clocks, above). The worst hold path is ``spi_miso`` in
``shift`` at the fast corner. The sign-off times
the top on the partition's Liberty views, and the flat timing of both levels
is the project's own check. The ``bist`` mode has the functional timing with
``scan_en`` held high, and its flat figures equal those of ``func``.

.. figures from run closure-13

.. list-table::
   :header-rows: 1

   * - timing
     - mode, corner
     - setup
     - hold
   * - top, on the partition's Liberty views
     - every mode and corner
     - +0.161 ns
     - +0.521 ns
   * - flat, both levels
     - ``func``, slow
     - +0.165 ns
     - +0.344 ns
   * - flat, both levels
     - ``func``, fast
     - +2.087 ns
     - +0.116 ns
   * - flat, both levels
     - ``shift``, slow
     - +2.429 ns
     - +0.344 ns
   * - flat, both levels
     - ``shift``, fast
     - +5.643 ns
     - +0.116 ns

Test
----

Scan
~~~~

Every flop of the partition is a scan flop, and the flops form eight chains.
Chain i shifts in at ``pix_data[i]`` and out at ``out_data[i]``, whose output
register is the last flop of the chain. Where a chain passes from one clock
branch to another, a lockup latch holds the bit for half a cycle and adds no
shift cycle.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in, lead
     - scan out, lead
     - flops
   * - 0
     - ``pix_data[0]``, 1
     - ``out_data[0]``, 56
     - 810
   * - 1
     - ``pix_data[1]``, 2
     - ``out_data[1]``, 57
     - 810
   * - 2
     - ``pix_data[2]``, 3
     - ``out_data[2]``, 58
     - 811
   * - 3
     - ``pix_data[3]``, 4
     - ``out_data[3]``, 59
     - 810
   * - 4
     - ``pix_data[4]``, 5
     - ``out_data[4]``, 65
     - 810
   * - 5
     - ``pix_data[5]``, 6
     - ``out_data[5]``, 66
     - 811
   * - 6
     - ``pix_data[6]``, 7
     - ``out_data[6]``, 67
     - 810
   * - 7
     - ``pix_data[7]``, 8
     - ``out_data[7]``, 68
     - 811

The chains were traced on the routed layout, where they hold the 6,483 flops
and 10 lockup latches in all, and a shift simulation of the routed chip passed
through every chain (run closure-16).

``test_mode`` must be raised before ``scan_en``, because a rising ``scan_en``
with ``test_mode`` low starts memory BIST. With both high the chains shift at
each rising edge of ``core_clk`` at 25 MHz, and 806 shift cycles load or unload
the longest chain (specification, section Scan and clock trees). Capture is
taken with ``scan_en`` low and ``test_mode`` high, on ``core_clk`` at 25 MHz, at
which every capture path is timed, including those between the three clock
domains. In ``test_mode`` every reset follows ``rst_n`` directly, and the clock
gates are open while the chains shift. ``rst_n`` is changed only while
``core_clk`` is held still.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all nine SRAMs at once at 125 MHz. It starts at a
rising edge of ``scan_en`` (lead 85) while ``test_mode`` is low, or by a write
of 1 to ``CTRL.BIST_START`` (interface, sections Memory BIST and Registers). The
chip closes the sensor port for the run and clears the memories after it.
``bist_done`` (lead 83) rises when all nine have finished and stays high until
the next start or reset. ``bist_fail`` (lead 82) is valid while ``bist_done`` is
high and is the OR of the nine fail flags, which ``BIST_FAIL`` gives one by one.
``BIST_INVERT`` inverts the expected data of each memory, so its fail path can
be shown on a sound part. A part passes when ``bist_done`` is high and
``bist_fail`` low.

.. figures from run closure-13

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - start to rising ``bist_done``
     - 20,000 core cycles (173.9 us)
     - 10,274 core cycles (89.3 us)

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n`` low
     - 40 ns
   * - ``SOFT_RESET``
     - 16 core cycles, set by the chip
   * - ``spi_cs_n`` high
     - 50 ns

What each reset clears, and when the ports open after it, is given in the
interface, sections Resets and Sensor port.

Reuse of tdi_core
-----------------

``tdi_core`` is a square block, with the edge given in the specification,
section Floorplan, and holds eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and one
``RM_IHPSG13_1P_512x64_c2_bm_bist``.
Its signal pins lie on Metal3 on the west and east edges and on Metal2 on the
north edge, each opposite its pad in this ring, and ``core_clk`` enters at the
middle of the north edge. Signals are routed on Metal1 to Metal5. The supply
pins are TopMetal1 straps, on which the top places TopMetal2 straps. The static
drop allowed per rail is shared as 2% in the partition and 1% at the top, and
the TopMetal2 spacing rule of the top is given in the specification, section
Power grid.

The port budgets are derived from this chip's pin budgets and pads in the
specification, section Partition budgets, where the input driver and output load
of every port are given as well. A chip with other pads or other pin budgets
must derive them again. Every budget counts from the clock edge at the
partition's clock port, and those of the sort outputs from the ``out_clk``
port, so the partition's own clock latency lies inside them.

The mode constraints are ``tdi_core.func.sdc``, ``tdi_core.bist.sdc`` and
``tdi_core.shift.sdc``. The views stage also writes the functional constraints
as the timer resolved them (``tdi_core.func.written.sdc``). The Liberty views
are written from the functional constraints without the input drivers, so they
model the functional mode, and ``shift`` across both levels is timed flat on the
netlists and SPEF of both levels. A top times its pins with the real latencies
that the Liberty views carry.

.. figures from run closure-15

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - closure-15 (release 3.0, 8.0 ns)
     - closure-13 (release 2.0, 8.695 ns)
   * - setup slack, ``func`` and ``bist``
     - 0 ns
     - slow +0.391, typ +1.685, fast +1.039 ns
     - slow +0.375, typ +1.641, fast +1.611 ns
   * - hold slack, ``func`` and ``bist``
     - 0 ns
     - slow +0.362, typ +0.216, fast +0.122 ns
     - slow +0.347, typ +0.200, fast +0.119 ns
   * - setup slack, ``shift``
     - 0 ns
     - slow +4.413, typ +5.737, fast +6.462 ns
     - slow +4.610, typ +5.779, fast +6.420 ns
   * - hold slack, ``shift``
     - 0 ns
     - slow +0.362, typ +0.216, fast +0.122 ns
     - slow +0.303, typ +0.199, fast +0.119 ns
   * - power at the workload, typical corner
     - goal 57.0 mW
     - 39.97 mW at 125 MHz
     - 36.4 mW at 115 MHz (67.4 mW at release 1.2)
   * - static drop
     - 2% of 1.2 V
     - 0.148%
     - ``VDD`` 0.120%, ``VSS`` 0.088%
   * - placed cells
     -
     - 43,597
     - 43,502

Release 2.0 changed no port, pin, outline or supply of the partition. Its
power fell by the clock gates and skipped SRAM accesses of the specification's
section Power, which change no output in any cycle. Release 3.0 changes none
either. Its core clock reaches the registers about 0.75 ns sooner at the slow
corner (mean insertion 1.42 ns against 2.18 ns), which its Liberty views
carry, and the ``out_clk`` port lags the sort outputs by a chain 0.23 ns longer
than release 2.1's (specification, section Forwarded clock budget). A top that
reuses release 2.1's clock budget around the partition must take the new
latencies from these views.

Hand-off set
------------

``make handoff``, run after ``make signoff``, writes the set into
``build/handoff`` from the build and the committed files. It fails when a file
is missing or empty, or when the partition's views do not hold its final layout
and netlist. Its ``MANIFEST`` gives the commit, and the size, SHA-256 and stage
of each file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - stage
   * - ``tignish/tignish.gds``
     - sealed and filled GDS of the die
     - ``make tignish-gds``
   * - ``tignish/tignish.v``
     - chip netlist with scan, the top followed by ``tdi_core``
     - layout export of the top's sign-off run, ``make views``
   * - ``tignish/tignish_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the top at the three corners
     - extraction of the top's sign-off run
   * - ``tignish/tignish.func.sdc``, ``.bist.sdc``, ``.shift.sdc``
     - pin constraints by mode
     - committed, ``constraints/``
   * - ``tignish/tignish.flat.sdc``
     - bounds of the crossings between ``core_clk``, ``pix_clk`` and
       ``spi_sclk``, which go with the flat chip netlist. Read it after each
       mode's file whenever ``tignish.v`` is timed as one netlist, since the
       mode files bound no crossing and would time every crossing as a
       synchronous path
     - committed, ``constraints/``
   * - ``tignish/bondpad_70x70.v``, ``.lib``
     - model and timing view of the bond pad, which the netlist instantiates
     - committed, ``flow/tignish/``
   * - ``tignish/bond_list.rst``
     - bond list
     - committed, ``doc/``
   * - ``tdi_core/tdi_core.gds``
     - GDS of the partition
     - ``make final`` or ``make eco``, copied by ``make views``
   * - ``tdi_core/tdi_core.lef``
     - abstract
     - ``make views``
   * - ``tdi_core/tdi_core_slow.lib``, ``_typ``, ``_fast``
     - timing models at the three corners
     - ``make views``
   * - ``tdi_core/tdi_core.v``
     - netlist with scan
     - ``make final`` or ``make eco``, copied by ``make views``
   * - ``tdi_core/tdi_core_slow.spef``, ``_typ``, ``_fast``
     - parasitics at the three corners
     - extraction of the partition's sign-off run
   * - ``tdi_core/tdi_core.func.sdc``, ``.bist.sdc``, ``.shift.sdc``
     - mode constraints
     - committed, ``constraints/``
   * - ``tdi_core/tdi_core.func.written.sdc``
     - functional constraints as resolved by the timer
     - ``make views``
   * - ``tdi_core/views.txt``
     - layout, parasitics and RTL digest that the views were written from
     - ``make views``

The SPEF of both levels is the extraction that the sign-off judged. The top's
netlist is the sign-off's export of the same layout, with the bond pads on the
pad nets as in its SPEF.

Known limits
------------

The limits that remain are those that the sign-off's notes and the project's
own checks show. The own checks of run closure-13 passed. The density of the
partition alone and of the top's own area is below the kit's floors on the
layers listed below, and the chip's sign-off DRC meets those floors over the
die.

.. figures from run closure-13

.. list-table::
   :header-rows: 1

   * - limit
     - figure
     - required
   * - Activ density of the partition alone
     - 32.89% global, 35.91% over the die
     - 35% global
   * - TopMetal2 density of the partition alone
     - 0%, because the top places the TopMetal2 straps (46.56% over the die)
     - 25% global
   * - GatPoly density of the top's own area, outside the partition
     - 7.36%, 15.20% over the die
     - 15%
   * - metal fill
     - placed in the GDS alone, so the extraction of both levels holds no fill
     -
   * - the kit's extra DRC rules, latch-up rules included, run by the project
       (``make drc-extra``, ``make tignish-drc-extra``)
     - partition: 4 markers (``M2.c1``) inside the kit's SRAM cell
       ``RM_IHPSG13_2P_ROWDEC7``, none from the latch-up rules (run
       extra-drc-12). Top: 580 markers, all inside kit cells: the
       partition's 4 ``M2.c1`` and 576 ``Pad.kR`` (TopVia2 under a pad) in
       ``bondpad_CDNS_701964819630`` of the kit's ``bondpad_70x70``, 144 in
       each of its four placements. ``Pad.d1R``, ``M1.d`` and the latch-up
       rules report none (run extra-drc-12, 130 minutes on six threads)
     - no marker outside the kit's cells
   * - mutants of the chip's draw over all modules
     - 26 of 30 caught, which meets the bar with no margin, and no pin shows
       the four survivors (below)
     - 26 of 30
   * - DRC and LVS inside the SRAMs, pad cells, I/O fillers, bond pads and
       corner cells
     - not checked, because the sign-off takes the kit's cells as black boxes
     -
   * - antenna at the inputs of ``bondpad_70x70``, ``sg13g2_IOPadOut16mA`` and
       ``sg13g2_IOPadTriOut16mA``
     - not checked by the sign-off, because the LEF gives them no gate area
     -
   * - equivalence of the partition
     - compared with ``scan_en`` at 0 only, and 528 of 22,141 compare points of
       the RTL check rest on 20,000 random cycles
     -
   * - RC corners of the extraction
     - nominal rules, with the maximum and minimum RC taken as 1.12 and 0.88
       times their capacitance
     -

The density over the die met the kit's rules in the top's sign-off, which ran
them with its DRC. The strict antenna deck, in which only a diode counts as
protection, found no marker on the top's GDS. Each level's sign-off draws its
own mutants, and the testbench catches the counts below.

.. figures from run closure-13

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
     - required
   * - ``tdi_core``
     - all modules
     - 28 of 30 (93.3%)
     - 85%
   * - ``tdi_core``
     - control logic
     - 18 of 20 (90.0%)
     - 70%
   * - ``tignish``
     - all modules
     - 26 of 30 (86.7%)
     - 85%
   * - ``tignish``
     - control logic
     - 17 of 20 (85.0%)
     - 70%

The chip's draw over all modules reaches its bar in release 2.0, against 25
of 30 in closure-11, and no item stands open in the pending list. Two checks
of the testbench catch what closure-11 missed: the pixel clock held across
``rst_n`` in ``stopped_clocks`` catches the pixel reset synchronizer's
``meta`` without its reset, and the threshold cases of ``correlator`` catch
``peak_ok`` of the peak fit stuck at 1.

No pin shows the surviving mutants, for the reasons given in "Chip testbench",
section Surviving mutants.

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - reason in short
   * - correlator, test enable of the product gate of lags 8 to 15 stuck at 0
     - ``tdi_core``
     - acts only in shift, and the partition's list of runs holds no shift
   * - peak search, ``dp_clear`` stuck at 0 in its hold
     - ``tdi_core``
     - ``dp_reset`` already holds the search in every clear but ``rst_n``
   * - loop filter, ``apply`` set while held
     - ``tdi_core``
     - latches ``STEP_DEFAULT`` again, which the clear has just loaded
   * - frame control, ``rd_pair`` loaded in every cycle
     - ``tdi_core``
     - every user of ``rd_pair`` qualifies it with ``rd_valid``
   * - correlator, sums of lags 8 to 15 never reset
     - ``tignish``
     - the clear after every reset shifts them out through lag 0, while the
       search's head register is held at zero
   * - ``pix_capture``, ``cap_start`` never reset
     - ``tignish``
     - used only with ``cap_valid``, which is reset
   * - compare of bank 6, bit 0 of the invert stuck at 0
     - ``tignish``
     - only a faulty macro would give another flag
   * - bank 1, two-cycle forwarding select stuck at 0
     - ``tignish``
     - the one-cycle select always takes the shared word first
   * - history, read enable stuck at 1, in two places
     - ``tignish``
     - the extra read reaches the correlator's operand chain after the load
       that uses it
   * - frame control, bit 10 of the frame count stuck at 0
     - ``tignish``
     - shows only after more frames than the bench runs
