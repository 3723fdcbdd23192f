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
