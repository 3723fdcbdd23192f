Runs
====

One row for each run that decided something. Slack in ns at the slow corner
in ``func`` (hold at the fast corner unless noted); area is the partition's
core area. Records of the runs follow the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synth-1
     - b4f530d
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 41,042 cells, 2.03 mm2 with macros
   * - synth-2
     - f520cc3
     - synthesis, 32 lags at spaced delays
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 35,327 cells
   * - place-1
     - e3a751d
     - detailed placement, ideal clocks
     - -0.073
     - -0.702
     - -0.539 (slow), -0.219 (fast)
     - 0.099 (placer)
     - not routed
     - 1,975.7 x 1,969.4 um, 46,656 cells, 56.3%
   * - route-1
     - de88796 (earlier settings)
     - routed, no ECO
     - +0.562
     - 0
     - -0.480 (shift, fast)
     - 2 tracks
     - router 0
     - 3.89 mm2 core
   * - full1
     - de88796 (earlier settings)
     - routed, ECO, sign-off stopped in DRC
     - +0.441
     - 0
     - +0.118
     - 3 to 4 tracks
     - KLayout 2,083 (M2.b 2,071, NW.b1 8, M1.e 4)
     - 852,000 um2 of cells
   * - full2
     - de88796 (earlier settings)
     - routed, ECO, whole sign-off
     - +0.011
     - 0
     - +0.068
     - 12 tracks
     - 0
     - 852,000 um2 of cells
   * - full4
     - de88796
     - routed, ECO, whole sign-off, SIGNOFF OPEN
     - +0.431
     - 0
     - +0.086 (shift, fast)
     - 10 tracks on 10 gcell edges
     - 0 (main rules)
     - 849,620 um2 of cells, 49,070 cells, 56.7%
   * - top-place-1
     - a57265e
     - top floorplan and placement
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - die 2,750 x 2,750 um
   * - top-signoff-1
     - 211c3e4
     - top routed, sealed and filled; whole sign-off not finished
     - +0.341 (top, rebuilt on the final views)
     - 0
     - +0.935
     - 0
     - router 0; density M1 33.1%, M2 28.7% (35% needed)
     - die 2,750 x 2,750 um
   * - route-2
     - 0d9b378
     - routed, ECO, sign-off slack and electrical (32 lags)
     - +0.150
     - 0
     - +0.096
     - 0
     - 0 (main rules, before the ECO margin change)
     - 3.78 mm2 die, 752,680 um2 of cells
   * - top-2
     - bb6307d
     - top rebuilt to GDS on the full4 views, electrical and slack groups
     - +0.340
     - 0
     - +0.936
     - 0
     - router 0; density M1 33.3%, M2 32.1% (partition without fill)
     - die 2,745 x 2,745 um
   * - closure-1
     - 41d4f2c
     - ``make signoff`` from a clean checkout, both levels and own checks
     - -0.167 (partition), -0.044 (top)
     - -0.238
     - +0.012
     - 0
     - 0 (main rules and density, both levels)
     - die 2,705 x 2,705 um, 35,273 synthesized cells
   * - closure-2
     - fa6866e
     - ``make signoff``, stopped in the partition's sign-off after its slack group
     - +0.111
     - 0
     - -0.029 (shift, fast)
     - 0
     - 0 (main rules)
     - as closure-1
   * - closure-3
     - 1b1149c
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels
     - +0.049 (partition), +0.158 (top)
     - 0
     - +0.042 (shift, fast)
     - 0
     - 0 (main rules and density, both levels)
     - partition 1,944.2 um square, 43,327 placed cells; die 2,705 um
   * - release-1.0
     - 1b1149c
     - ``signoff run --release`` at both levels on the closure-3 build
     - +0.049 (partition), +0.158 (top)
     - 0
     - +0.042 (shift, fast)
     - 0
     - 0
     - as closure-3
   * - closure-4
     - f3e6e30
     - ``make signoff`` from a clean checkout, after release 1.0
     - +0.023 (partition), -0.051 (top)
     - -0.116 (top)
     - +0.110
     - 0
     - see record
     - as closure-3
   * - closure-5
     - e72baf6
     - ``make signoff`` from a clean checkout, stopped after the partition's
       sign-off
     - -0.103 (partition)
     - -0.334 (partition)
     - n/a
     - 0
     - 0 (partition)
     - as closure-3
   * - closure-6
     - 58d9fcb
     - ``make signoff`` from a clean checkout
     - +0.268 (partition, fast), +0.457 (top)
     - 0
     - +0.083 (shift, fast)
     - 0
     - 0 (main rules and density, both levels)
     - partition 1,943.985 um square, 42,742 placed cells; die 2,704 um
   * - closure-7
     - 9576903
     - ``make signoff`` from a clean checkout, stopped in the own checks
     - as closure-6
     - 0
     - as closure-6
     - 0
     - 0
     - as closure-6
   * - closure-8
     - 7095a0f
     - ``make signoff`` from a clean checkout, with the own checks
     - +0.268 (partition, fast), +0.457 (top)
     - 0
     - +0.083 (shift, fast)
     - 0
     - 0 (main rules and density, both levels)
     - partition 1,943.985 um square, 42,742 placed cells; die 2,704 um
   * - release-1.1
     - 7095a0f
     - ``signoff run --release`` at both levels on the closure-8 build
     - +0.268 (partition, fast), +0.457 (top)
     - 0
     - +0.083 (shift, fast)
     - 0
     - 0
     - as closure-8
   * - ring-1
     - 7ba8ea5 to 94ea136
     - chip top alone on the closure-8 partition, bond pads set off with
       bridges, then the top's sign-off
     - +0.457 (top)
     - 0
     - +0.680 (top)
     - 0
     - 0 (top)
     - die 2,704 um
   * - closure-9
     - 94ea136
     - ``make signoff`` from a clean checkout, with the own checks
     - +0.268 (partition, fast), +0.457 (top)
     - 0
     - +0.083 (shift, fast)
     - 0
     - 0 (main rules and density, both levels)
     - partition 1,943.985 um square, 42,742 placed cells; die 2,704 um
   * - release-1.2
     - 94ea136
     - ``signoff run --release`` at both levels on the closure-9 build
     - +0.268 (partition, fast), +0.457 (top)
     - 0
     - +0.083 (shift, fast)
     - 0
     - 0
     - as closure-9
   * - extra-drc-9
     - 94ea136
     - the kit's whole extra deck, latch-up included, on the closure-9 GDS;
       stopped on the top
     - n/a
     - n/a
     - n/a
     - n/a
     - partition 4 (inside a kit SRAM cell); top no result
     - as closure-9
   * - extra-drc-10
     - 4030f9d
     - the kit's whole extra deck, latch-up included, on the release 1.2
       chip GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - top 580, all inside kit cells (4 ``M2.c1``, 576 ``Pad.kR``); 0
       ``Pad.d1R``, latch-up 0; the same in a second whole run
     - as closure-9

synth-1
-------

The first synthesis of the full partition, at ``LAGS`` = 48, gave 41,042
cells, 7,006 of them registers. The correlator alone is 18,799 cells, about
390 a lag, against a plan of 31,000 placed cells for the whole die. A larger
``LAGS`` only adds cells, so 48 is the nearest to the planned size and was
kept; the planned size is corrected in the specification, section Size. The
cell area (0.67 mm2 of standard cells) is close to the plan's 0.70 mm2, because
the correlator is made of small cells, so the outline derived from 52%
utilization still holds.

synth-2
-------

The size rule asks for the lag count nearest 31,000 placed cells within the
accepted 32 to 56, and synth-1 showed about 390 cells a lag, so the count went
to 32 (finding R10 of the design review). The delays are spaced, 7 to 21 one
apart and 23 to 55 two apart, which keeps the peaks of 1 and 0.15 row per frame
inside the table. The fit takes the vertex of the parabola through the three
delays, exact at the join, where a fit in equal steps was up to 2.4% fast
(finding R10.1).

Synthesis of the partition before and after, from ``make synth``:

.. code-block:: text

   module       48 lags one apart   32 lags spaced
   u_corr              18,789           12,814
   u_peak               1,760            1,994
   u_history              481              492
   total               41,042           35,327
   registers            7,006            6,430

``u_peak`` grew by the rise and fall subtractors and the join's terms. The
estimate's error against the true speed, from
``python3 model/tdi_model.py --estimates`` (E is the filtered step after the
last of 70 frames, v the mean of the raw estimates):

.. code-block:: text

   case              speed   lags  E error   v error
   estimator_1p0     1.0000  48    -0.54%    +0.04%
                             32    -0.54%    +0.15%
   estimator_0p96    0.9600  48    +3.59%    +1.36%
                             32    +3.61%    +2.01%
   estimator_0p5     0.5000  48    +0.49%    +0.28%
                             32    +0.39%    +0.07%
   estimator_0p368   0.3677  48    +2.46%    +2.26%
                             32    +1.53%    +0.73%
   estimator_0p364   0.3635  48    +2.28%    +1.85%
                             32    +1.28%    +0.84%
   estimator_0p167   0.1667  48    +4.54%    +4.58%
                             32    +2.20%    +2.15%
   estimator_0p15    0.1501  48    +5.37%    +5.26%
                             32    +3.09%    +3.09%

The errors lean fast in both tables. In the test scene an object line stays in
row 4 for 1 / v frames, so ``C(k)`` is flat over a run of lags and the
smallest-lag rule picks the shortest delay of the run; the wider steps at long
delays make that run shorter, which is why 32 lags are closer at 0.15 to
0.167. At 0.96 the raw estimates beat with a period of about 25 frames in both
tables, and 70 frames end near the top of that beat.

place-1
-------

Floorplan, grid, pins, scan flops in place, global and detailed placement of
the full partition. Starting utilization is 52.2%, 56.3% after scan flops,
ties and repair. Timing with ideal clocks and placement parasitics
(``make placed-timing``):

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   func   slow       -0.073     -0.702     -0.539    -74.925
   func   fast        0.224      0.000     -0.219    -32.653
   bist   slow       -0.073     -0.702     -0.539    -74.925
   bist   fast        0.224      0.000     -0.219    -32.653
   shift  slow        0.328      0.000     -0.540    -78.878
   shift  fast        4.656      0.000     -0.432    -43.455

The only failing setup paths are the sort outputs against ``out_clk``: with
ideal clocks the forwarded clock gets no credit for its own path through the
divider and six buffers, so this is pessimistic until the tree is built. The
worst internal path has +1.20 ns (SRAM read data into the capture flops), and
``make sram-paths`` passes the 0.4 ns margin on every SRAM pin group. Every
hold miss is at an SRAM input (0.85 to 1.03 ns of macro hold), which the
planned early macro clocks and hold repair answer. The func goal of this pass,
worst slack at least -0.43 ns, is met. Not checked here: scan chains (flops
swapped, not stitched), clock trees, routing.

top-place-1
-----------

The pad ring in bond-list order (25 slots per edge at 84 um), corners,
fillers, bond pads, the partition placed from its placed abstract in the
middle with a 62.9 um ring channel, and the TopMetal1/TopMetal2 ring and
straps. The top has no standard cells, so placement had nothing to move;
``check_power_grid`` found every supply shape connected, and the TopMetal2
spacing check passed on 152 shapes.

route-1 and full1
-----------------

Scan chains, clock trees with each SRAM on its own sub-tree, repair, global and
detailed routing. Timing held after routing (+0.562 ns setup) but the shift
hold at the fast corner missed by 0.480 ns on the scan inputs, so an ECO round
repairs func and shift hold on the routed database, each timed on its own
extraction. The first whole sign-off (full1) then found 2,083 KLayout markers
that the router's checker does not see: rows B and C of banks, abutted, broke
M2.b between the macros (2,071) and NW.b1 (8), and routing along the macro
edges broke the wide-metal rule M1.e (4). Rows B and C were set 3.78 um apart
and a 0.3 um Metal1 strip was blocked along the top and bottom of every macro.

full2
-----

The gap and the strips cleared DRC (0 markers, LVS clean), and the TopMetal1
straps were moved out of the centre channel, which had left 206 tracks of
global-route overflow. Setup fell to +0.011 ns on ``out_overflow`` against
``out_clk``: the shift hold repair, at a 0.1 ns margin, padded the east output
registers' paths. The shift repair margin went to 0.05 ns.

full4
-----

The delivered partition layout. ``signoff run signoff/tdi_core.toml`` gives
SIGNOFF OPEN: 27 checks pass, among them slack (60 of 60), clocks, electrical,
routing, antenna, DRC (main rules), LVS, gatesim, equiv and rtl; mutants (25 of
30, bar 26) and the run record are open. Excerpt in ``tdi_core_signoff.txt``.

.. code-block:: text

   setup func/bist: slow 0.431, typ 0.594, fast 0.529    shift: slow 2.607, typ 4.478, fast 5.464
   hold  func/bist: slow 0.348, typ 0.199, fast 0.112    shift: slow 0.319, typ 0.170, fast 0.086
   power 71.8 mW, IR drop 0.054%, 49,070 placed cells, cell area 849,620 um2

Each SRAM's clock leads its capture flops by 0.409 to 0.595 ns after
extraction at the slow corner, and every SRAM address, data and read path keeps
at least 1.31 ns of setup slack against the 0.4 ns margin
(``make sram-paths``). Not met: global routing ends with 10 tracks of overflow
on 10 gcell edges in the centre channel (Metal4 9, Metal2 1), although detailed
routing ends with no violation; and the clock latencies (``core_clk`` 1.53 to
1.62 ns, ``pix_clk`` 1.18 to 1.21 ns, ``spi_sclk`` 1.10 to 1.12 ns) exceed the
allowances of 1.5 and 0.5 ns that the partition budgets assumed, although the
port budgets themselves pass. The kit's extra DRC rules and density were not
run on the partition.

top-signoff-1
-------------

The chip top routed with no router violation: the pad pins reach the
partition's pins on Metal1 to Metal5, with an antenna cell beside each
partition input and each pad gate that the partition drives. The seal ring and
an own tiled fill are in the top cell. A whole ``signoff run`` of the top was
started on the partition's views of 02:47 and had not finished its decks when
this record was written (excerpt in ``tignish_signoff.txt``). It passed slack
(51 of 51), routing, antenna, grid, clocks, sdc, exceptions, constrained,
crossings, equiv, rtl, coverage, bench, macros and power. It failed:

- electrical: ``u_pad_spi_miso/pad`` drives 10.25 pF against the 10 pF at
  which the tables of every tri-state pad of the kit end, and
  ``u_pad_test_mode/p2c`` had a slew of 1.327 ns against 1.2 ns. The flow now
  buffers the pad nets after placing the antenna cells, which cleared the slew
  in a rebuild; the MISO load cannot be met by any pad of the kit.
- lvs: the partition's GDS was replaced after the top had merged it.
- drc: Metal1 (33.1%) and Metal2 (28.7%) global density under 35%, with two
  and five 800 um windows under 25%; the partition's rows hold most of both
  layers, so the partition's own layout must add fill there.

A rebuild on the partition's final views (layout and timing groups only) gave
setup +0.341 ns and hold +0.935 ns at the top and a static drop of 0.42% on
VDD and 0.35% on VSS against the top's 1% share. Flat timing across both
levels (``make tignish-flat-timing``): func slow +0.323/+0.348 ns, func fast
+0.827/+0.113 ns, shift slow +0.848/+0.319 ns, shift fast +4.873/+0.088 ns
(setup/hold). Not run: the stricter antenna deck on the top's GDS, and the
kit's extra DRC rules and density on the partition alone.

record-1
--------

A whole ``signoff run signoff/tdi_core.toml --record`` on the full4 layout with
the final testbench (ten runs): 27 checks pass, gatesim now 18 of 18, mutants
25 of 30 (bar 26), and the figures were written to ``runs/signoff.csv``. With
the record row removed from the pending list, the partition's verdict is
SIGNOFF OPEN on mutants alone. The added estimator case at 0.167 rows per
frame did not catch the surviving inverted bit of ``u_corr.acc``.

route-2
-------

Three faults of full4 were taken up at their causes, on both the 48-lag and the
32-lag netlists, each from a clean build.

Global routing overflowed by 10 to 11 tracks on 10 to 11 gcell edges of the
centre channel. A routed cut across the channel crossed 84 vertical segments
(39 on Metal2, 45 on Metal4), mostly the normalizer's and the banks' pipeline
nets, none of BIST or the register bus. The cause was the power grid: the fixed
TopMetal1 offset put a VDD strap inside the channel (x = 989.3 um, channel
972.1 to 1,011.8 um), and a VSS strap joined it for the channel's own rails.
Their via stacks at every rail left 8 of 15 vertical tracks in each gcell under
them. The straps now stand in pairs whose offset follows from the placed banks,
the rows in the channel are cut, and the rail vias take three cuts, which raised
the Metal2 capacity from 384,610 to 422,468 tracks and Metal4 from 598,982 to
658,598. Global routing then ends with no overflow at 48 and at 32 lags, also
after the repairs; detailed routing ends with no violation. Keeping the channel
rows left 1 to 4 tracks.

The partition carried no metal fill, so the chip missed the kit's density
rules over it. A fill stage now writes bars along each layer's routing
direction into the final GDS, 0.5 to 0.6 um from drawn metal, clear of the
SRAMs on Metal1 to Metal4. The kit's density deck on the partition's GDS:

.. code-block:: text

   layer      before (full4)   after (32 lags)
   Metal1         27.03%          43.43%
   Metal2         17.87%          39.19%
   Metal3         20.90%          40.12%
   Metal4         18.67%          41.05%
   Metal5         11.70%          40.46%
   TopMetal1      10.50%          41.37%

55 density markers before, none on a metal after; Activ (32.8%) and TopMetal2
are left to the chip, whose own area brings them. DRC with the main rules and
LVS passed on the filled GDS. The fill is not in the extraction.

The clock trees were longer than the allowances of the partition budgets, and
cutting the channel rows lengthened the core tree further (mean arrival at the
slow corner after extraction: ``core_clk`` 2.01 ns, ``pix_clk`` 1.33 ns,
``spi_sclk`` 1.05 ns at 32 lags). The pixel and SPI clock muxes stand far from
their pins. The budgets were derived again from the built trees (specification,
Partition budgets), with L of 2.1, 1.4 and 1.1 ns. At 32 lags the longer tree
left the reset fan-out of ``u_mbist.dp_reset`` into ``u_peak`` at -0.328 ns in
sign-off, which the ECO's own extraction read 0.45 ns better, so the ECO now
repairs setup to a 0.5 ns margin; sign-off then read +0.150 ns setup and
+0.096 ns hold, and every electrical item passed. Not done here: DRC and LVS
after the margin change (checked in the closure run), and the clock muxes
placed at their pins.

top-2
-----

The chip top rebuilt on the full4 partition views with the changes of this
pass. The die follows from the partition's LEF (specification, Floorplan):
2,745 um for the 1,984.5 um partition, 7.535 mm2 against the 7.57 mm2 goal.
``spi_miso`` carries the 5 pF of the limits. The pad nets are repaired after
the antenna cells, which took ``u_pad_test_mode/p2c`` from 1.327 ns to 0.220 ns
at the slow corner. Sign-off's electrical and slack groups passed every item
(setup +0.340 ns, hold +0.936 ns); grid, IR (0.42% VDD, 0.35% VSS), routing,
antenna and macros passed too. The strict antenna deck found no marker on the
top's GDS (16 minutes on one core). The kit's main rules with its extra
options found 1,072 recommended pad exit-length markers, each 145 um from the
die edge where the kit's bond pad meets its I/O cell, and 8 off-grid Metal1
pins inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``; the extra rule deck
did not finish. With the partition still unfilled, the die read Metal1 33.3%
and Metal2 32.1%, and GatPoly 15.5% against 15%: the top's own area holds
7.4% GatPoly, in the pad cells, and passes only with the partition's share.

closure-1
---------

The first ``make signoff`` of the 32-lag design from a clean checkout, with the
flow of route-2 and top-2. The partition reached SIGNOFF FAIL with 25 checks
passing, mutants among them (tignish 26 of 30 and 17 of 20, tdi_core 28 of 30
and 18 of 20):

.. code-block:: text

   FAIL  parasitics  2 of 43674 loaded nets have no or partial parasitics: pix_data[0], pix_data_0__buffered10817
   FAIL  slack       setup/func/slow_1p08V_125C: -0.16677 ns, spi_mosi to u_spi.cmd_addr[0]$_DFFE_PN0P_/D; 4 of 13905 endpoints miss
   FAIL  power, ir   the parasitics do not fit the layout (instance pix_data\[0\]_input10817:A not found)

The input buffer that the flow adds beside ``pix_data[0]`` kept the port's
brackets in its instance name, which the parasitics' name map cannot carry;
the flow now names these buffers with underscores. The ``spi_mosi`` path into
``u_spi`` holds the delay cells that shift-mode capture needs (its hold at the
fast corner was +0.10 to +0.15 ns), and the last ECO round, in shift mode,
added two of them after the func round had closed setup. A last func round now
follows the shift round, repairing setup only with every hold cell kept.

The chip top passed 29 checks, among them DRC with density (the partition's
fill brought Metal1 and Metal2 over 35%), LVS, electrical, gatesim, mutants and
the goals (die 7.317 mm2). It failed levels, since the partition's report said
FAIL, and output setup by 0.044 ns on ``out_line_valid``: the partition's
output drove 100 fF of top wire at 0.63 ns of slew, and its pad came 0.6 ns
later than that of ``out_clk``. The top now buffers each partition output that
drives a pad; on the same views its slack group then passed with +0.158 ns
setup and +1.029 ns hold.

The own checks passed on this build: floorplan and utilization (52.13%), SRAM
paths (every group keeps 0.4 ns), four-state outputs, scan shift through all
eight chains (803 and 804 flops, 11 lockup latches), TopMetal2 spacing (152
shapes), the bond list (78 pads), and flat timing (func and bist +0.122 ns
setup and +0.123 ns hold at the fast corner, shift +2.464 ns and +0.123 ns).
The IR split failed, since the partition's report had no drop figure.

closure-2
---------

The fixes of closure-1 in a second clean ``make signoff``. The partition's
parasitics, power and IR passed with the renamed input buffers, and func setup
passed (+0.111 ns, ``spi_cs_n`` into ``u_spi.shift_in``), but shift hold at the
fast corner missed on three scan and capture inputs:

.. code-block:: text

   FAIL  slack  hold/shift/fast_1p32V_m40C: -0.029434 ns, pix_data[1] to u_fifo.g_entry[6].word[13]$_DFF_P_/SCD; 3 of 20365 endpoints miss

The last func round had added buffers on input paths that shift capture shares
(82 to 103 of them in trials), and they sped those paths up at the fast corner
too. The round now only sizes cells, to a 0.15 ns margin, and a last shift
round times the layout and stops the build on a miss. On the closure-1 layout
that gave func setup +0.049 ns and shift hold +0.042 ns in sign-off's slack
group, with parasitics, electrical, routing, DRC, LVS and antenna passing. The
run was stopped after the slack group to make room for closure-3.

closure-3
---------

The delivered layout. One ``make signoff`` from a clean checkout at commit
1b1149c, in 68 minutes on eight threads, gave SIGNOFF PASS at ``tdi_core`` (29
checks) and at ``tignish`` (31 checks, levels among them), and wrote
``runs/signoff.csv`` with ``--record``. Excerpts are in
``tdi_core_signoff.txt`` and ``tignish_signoff.txt``.

.. code-block:: text

   partition  setup func/bist: slow +0.049, typ +0.371, fast +0.393   shift: slow +4.189, typ +5.532, fast +6.242
              hold  func/bist: slow +0.364, typ +0.207, fast +0.121   shift: slow +0.364, typ +0.200, fast +0.042
              67.4 mW, IR 0.116% VDD and 0.125% VSS, mutants 28 of 30 and 18 of 20, coverage 100% and 100%
   top        setup +0.158, hold +1.029; 76.7 mW; IR 0.393% VDD and 0.352% VSS; mutants 26 of 30 and 17 of 20
   clocks     mean arrival at the slow corner: core_clk 1.91 ns, pix_clk 1.22 ns, spi_sclk 1.68 ns

The own checks of the run: floorplan and utilization (52.13%), SRAM paths
(every pin group keeps 0.4 ns, macro clocks 0.40 to 0.61 ns ahead), four-state
outputs, scan shift through all eight chains (803 and 804 flops), TopMetal2
spacing (152 shapes, none too close), bond list (78 pads), IR split (0.125% and
0.393%, 0.518% together against 3%), partition report against the merged GDS,
and flat timing:

.. code-block:: text

   flat func  slow setup 0.321 ns  hold 0.361 ns     flat func  fast setup 0.680 ns  hold 0.123 ns
   flat shift slow setup 2.464 ns  hold 0.361 ns     flat shift fast setup 5.642 ns  hold 0.123 ns

Two own density checks failed in this run on criteria beyond the kit's rules.
The partition's own deck run flagged AFil.g (Activ 32.8% under its cells) and
TM2.c (it has no TopMetal2), and the top's split flagged GatPoly at 7.19% of the
top's own area, in the pad cells. The chip's sign-off DRC, which runs the same
density rules over the whole die, passed them (Activ 36.1%, GatPoly 15.1%). The
checks now leave those rules to the chip (commit 24a5446) and pass on this
run's GDS; no whole ``make signoff`` has run since. The SPI clock arrived 1.68
ns after its pin, over the 1.1 ns that the partition budgets allowed, so the
allowance became 1.7 ns (commit 4de63b8); the partition's slack, sdc,
constrained and exceptions groups passed again on this layout with the new
constraints, the SPI ports keeping over 19 ns.

``signoff run --release`` at both levels on this build: see release-1.0.

release-1.0
-----------

``signoff run --release`` on the closure-3 build, with ``signoff/pending``
empty, at both levels:

.. code-block:: text

   SIGNOFF PASS tdi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tignish: 32 passed; not applicable: frozen, rebuilt

Both runs compared their figures with ``runs/signoff.csv`` (record passed) and
left out the kit's extra DRC rules, as a release of over 10,000 cells does.
``make handoff`` on the same build wrote 25 files with their digests, among
them the sealed and filled chip GDS (144.2 MB), the partition's GDS (84.8 MB),
LEF, Liberty and SPEF at three corners, both netlists and the SDC of every
mode. Release 1.0 is commit 1b1149c.

The kit's DRC deck with its extra options, run alone on the partition's final
GDS, found 8 ``metal1_pin_Offgrid`` markers, all inside the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV`` of the history macro; its extra rule table had not
finished when this was written. On the top, top-2 records the same deck's
main table; its extra rule table was not run to the end.

closure-4
---------

A clean ``make signoff`` at commit f3e6e30, which carries the SPI allowance of
1.7 ns and the narrowed density checks. The partition's constraints changed,
so synthesis and layout ran anew. ``tdi_core`` gave SIGNOFF PASS (29 checks,
setup +0.023 ns, hold +0.110 ns, 67.5 mW). At the top:

.. code-block:: text

   FAIL  slack  output_setup/func/slow_1p08V_125C: -0.051298 ns, u_core/out_data[7] to out_data[7]; 4 of 15 endpoints miss, by 0.1155 ns in all

The partition meets its 8.0 ns budget on the sort outputs, yet the top, timed
with the real pad nets, had +0.158 ns in closure-3 and -0.051 ns here. The
budget's derivation takes the data and ``out_clk`` pads under the same
conditions, while their input slews and the partition's clock-to-output arcs
differ by output. The next step is a margin on that budget for the top's pad
nets, and a new run; the miss is listed in ``signoff/pending``. The rest of the
run was still going when this was written.

closure-5
---------

A clean ``make signoff`` at commit e72baf6. The sort outputs' port buffers were
``sg13g2_buf_1``, which left 0.71 ns of slew at a pin up to 470 um from the
register block beside ``out_clk``. They are now ``sg13g2_buf_8``, and the
budget on the sort outputs went from 8.0 to 8.3 ns, with allowances for the
chip's pad drivers and for the common clock credit that the partition takes and
the chip's timing model cannot (specification, Partition budgets). The
partition then failed one group of its sign-off:

.. code-block:: text

   FAIL  slack  setup/func/slow_1p08V_125C: -0.10259 ns (at least 0), spi_mosi to u_spi.cmd_addr[0]$_DFFE_PN0P_/D; 4 of 13905 endpoints miss, by 0.3342 ns in all

Five delay cells stood on that path, 3.4 ns at the slow corner, put there for
hold. The budgets counted from the mean clock arrival at the registers and took
the slow corner's latency L from each minimum (``spi_*`` -1.75 ns, shift
-1.15 ns). At the fast corner the trees are about 0.8 ns, so every input was
asked some 1.2 ns more hold delay than the chip needs, and that delay, about
2.5 ns at the slow corner, came out of the SPI inputs' setup. The ECO's last
setup round, which only sizes cells, took its own extraction from -0.661 ns to
-0.049 ns and could go no further.

Commit 58d9fcb makes every budget count from the clock port, as the chip sees
the partition through its timing model, and derives them again without L:
sensor inputs 0.95 to 5.2 ns, SPI inputs -0.05 to 20.7 ns, ``spi_miso`` 0.0
to 26.7 ns, status outputs 0.0 to 4.7 ns, and in shift 0.95 to 5.2 ns on the
inputs and -0.05 to 12.2 ns on the outputs. The run was stopped after the
partition's sign-off, so the top was not built on these views.

closure-6
---------

A clean ``make signoff`` at commit 58d9fcb, with the budgets counted from the
clock ports. Without the needless hold delay the partition met setup before
its ECO: the first func round found +0.288 ns of setup slack on its own
extraction, and the delay cells fell from 503 (closure-5) to 284.
``tdi_core`` gave SIGNOFF PASS (29 checks) with setup +0.268 ns, at the fast
corner, and +0.547 ns at the slow corner, hold +0.083 ns in shift at the fast
corner, and 67.4 mW. At the top the sort outputs now keep their margin:

.. code-block:: text

   out_data[7]  slow, func  -0.051 ns (closure-4)  ->  +0.485 ns
                partition arc 2.50 ns -> 2.28 ns, against 2.31 ns for out_clk
                pad driver    0.31 ns -> 0.21 ns, against 0.18 ns for out_clk

The top passed every group but slack, which failed only because the pending
row of closure-4 matched nothing any more (``nothing fails under the pending
row tignish:slack:output_setup/*: remove the row``). Its setup slack was
+0.457 ns and its hold slack +0.680 ns. Every own check passed but ``make
density``, which stopped at the exit status of the kit's runner. The runner
exits 1 on any marker, the two rules left to the chip included, so the
summary that judges the partition was never reached. Commit 7095a0f lets the
summary judge once the log shows the end of the deck. Run by hand on the same
GDS, the check then passed (``AFil.g`` and ``TM2.c`` judged on the chip).

closure-7
---------

A clean ``make signoff`` at commit 9576903, which empties ``signoff/pending``.
``tdi_core`` and ``tignish`` both gave SIGNOFF PASS (29 and 31 checks). The
layout equals that of closure-6: the DEF and netlist are the same byte for
byte, and the GDS differ only in their time stamps. The run was stopped in the
own checks, whose density check would have failed as in closure-6, to start
closure-8 at commit 7095a0f.

closure-8
---------

A clean ``make signoff`` at commit 7095a0f, 58 minutes on eight pinned
threads, with ``--record`` at both levels. It gave SIGNOFF PASS at
``tdi_core`` (29 checks) and at ``tignish`` (31 checks, levels included), and
every own check passed. ``runs/signoff.csv`` and the excerpts
``runs/tdi_core_signoff.txt`` and ``runs/tignish_signoff.txt`` come from this
run, and so do the layout pictures. The layout equals that of closure-6 and
closure-7.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-3 (release 1.0)
     - closure-8
   * - partition setup, worst corner
     - +0.049 ns (slow)
     - +0.268 ns (fast), +0.547 ns at slow
   * - partition hold
     - +0.042 ns
     - +0.083 ns
   * - top setup and hold
     - +0.158 ns, +1.029 ns
     - +0.457 ns, +0.680 ns
   * - flat timing, worst setup and hold
     - +0.321 ns, +0.123 ns
     - +0.493 ns, +0.112 ns
   * - delay cells in the partition
     - 503 (closure-5)
     - 284
   * - placed cells
     - 43,327
     - 42,742
   * - static drop, partition and top
     - 0.125%, 0.393%
     - 0.113%, 0.393%
   * - power, partition and chip
     - 67.4 mW, 76.7 mW
     - 67.4 mW, 76.7 mW
   * - mutants, partition and top
     - 28 and 18, 26 and 17
     - 28 and 18, 26 and 17

The own checks on this layout: flat timing in every mode at both corners,
static drop shares 0.113% and 0.393% (0.505% together), TopMetal2 spacing,
scan shift through eight chains of 803 and 804 flops with 10 lockup latches,
four-state outputs after reset, every SRAM pin group at 0.4 ns, starting
utilization 52.13%, the pin sides, the bond list, the die and the partition
report, the partition's density with ``AFil.g`` and ``TM2.c`` judged on the
chip, the top's density split and the strict antenna deck. Each also rejected
its spoiled input.

release-1.1
-----------

``signoff run --release`` on the closure-8 build, with ``signoff/pending``
empty, at both levels:

.. code-block:: text

   SIGNOFF PASS tdi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tignish: 32 passed; not applicable: frozen, rebuilt

Both compared their figures with ``runs/signoff.csv`` of closure-8. ``make
handoff`` on the same build, at commit f33001d, wrote the 25 files of the set,
among them the chip GDS (144.7 MB) and the partition's GDS (85.4 MB). The
commits after 7095a0f change documents, run records and the extra DRC target
only, so the committed constraints and bond list in the set equal those of
7095a0f. Release 1.1 is commit 7095a0f.

extra-drc-8
-----------

The kit's extra rule deck (``make drc-extra``, ``make tignish-drc-extra``) on
the final GDS of closure-8, in deep mode. The first runs left the latch-up
rules (``LU.*``) out with ``DRC_EXTRA_LATCHUP=false``, because a whole run on
the closure-3 partition had gone through every other rule in 61 minutes on 15
threads and was still in the latch-up rules when it was stopped.

On the partition the deck ran 267 rules in 36 minutes on eight threads and
reported:

.. code-block:: text

   M2.c1: 4
   4 markers in 1 categories
   REPORT FAIL

All four lie inside the kit's SRAM cell ``RM_IHPSG13_2P_ROWDEC7`` of the bank
macros, two in each of its placements (Metal2 endcap enclosure of Via1, rule
M2.c1), where the layout cannot change. The same four were found on the
closure-3 GDS.

On the chip top the deck ran the same rules in 77 minutes on seven threads:

.. code-block:: text

   M2.c1: 4
   Pad.d1R: 30
   Pad.kR: 576
   610 markers in 3 categories
   REPORT FAIL

``M2.c1`` holds the partition's four. ``Pad.kR`` (TopVia2 under a pad, a
recommended rule) marks the TopVia2 arrays inside the kit's bond pad cell, 144
in each of its four placements. ``Pad.d1R`` (recommended pad to Activ space of
11.2 um) marks every bond pad against the Activ of the kit I/O cell that it
abuts, 8.14 um away. The deck reports the west edge's 27 in the top cell and
one for each orientation of the other edges. Moving each bond pad 3.1 um
outward, with a Metal bridge to its I/O cell, would clear it. That change to
the pad ring and a new whole run did not fit into the session, so the 30
markers stand, as do the 576 inside the kit's cell.

The whole deck, latch-up rules included, then ran on the partition in 65
minutes on eight threads. ``LU.a``, ``LU.c``, ``LU.c1``, ``LU.d`` and
``LU.d1`` found nothing, and the report held the same four ``M2.c1`` markers
alone. The latch-up rules were not run on the chip top, whose run without them
took 77 minutes.


ring-1
------

The chip top alone, rebuilt on the closure-8 partition's views after the pad
ring change, in its own build, with the top's sign-off after each layout. The
bond pads stand 7 um off their pad cells, with a bridge to each pad pin
(specification, section Floorplan). Each layout taught one thing:

- With the bridge on Metal2 as well and drawn in the floorplan, detailed
  routing left 78 ``Max Width`` markers on Metal2: the router counts the bond
  pad's Metal2 with the bridge as one shape over the layer's 30 um maximum
  width, which the kit's rule (``Slt.c.M2``) does not, since it leaves out the
  pad. Without Metal2, the flow's own extraction rejected the 46 signal pad
  nets as metal that reaches no pin. The bridges are now drawn after detailed
  routing, before the final report.
- Without a bond pad from the flow's own command, the supply ports lost their
  pins; the bond list check found 32 leads without a supply port on their
  bond pad. The pad ring now gives each supply its port with a pin on each of
  its bond pads, as before.
- Fill that kept 10 um inside the seal ring left GatPoly at 14.99% of the die
  (``make tignish-density``), since the bond pads took 7 um of the band
  between them and the seal ring. It now keeps 5 um: 15.25%.
- The top's sign-off (commit 7ba8ea5's layout, bridges on every pad metal)
  failed only ``routing``: 46 signal nets had wiring above Metal5, the bridges'
  TopMetal1 and TopMetal2. A signal pad's bridge now stays on Metal2 to Metal5,
  and the flow's final report estimates the top's parasitics, since its
  extraction does not join bridge layers that have no via between them. The
  top's sign-off extracts on its own.

The top's sign-off at commit 94ea136 then gave SIGNOFF PASS (32 checks), with
the timing and static drop of closure-8 (setup +0.457 ns, hold +0.680 ns, VDD
0.393%).

closure-9
---------

A clean ``make signoff`` at commit 94ea136, 56 minutes on eight pinned threads
(cores 7 to 14, while the kit's extra deck ran on the others), with
``--record`` at both levels. It gave SIGNOFF PASS at ``tdi_core`` (29 checks)
and at ``tignish`` (31 checks, levels included), and every own check passed,
each also rejecting its spoiled input. ``runs/tdi_core_signoff.txt``,
``runs/tignish_signoff.txt``, ``runs/tignish_routed.png`` and
``runs/tignish_bond_pad.png`` come from this run; the record found every
figure equal to ``runs/signoff.csv``. The partition's GDS holds the same
layout as closure-8's (``strmcmp``, exit 0; it exits 1 on closure-8's top
against this one), and its DEF is identical.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-8 (release 1.1)
     - closure-9 (release 1.2)
   * - die edge and area
     - 2,704 um, 7.3116 mm2
     - 2,704 um, 7.3116 mm2
   * - bond pad off its pad cell
     - 0 (abutting)
     - 7 um, with a bridge
   * - pad opening to the pad cell's Activ (``Pad.d1R``, 11.2 um)
     - 8.135 um
     - 15.135 um
   * - pad opening to the seal ring (``Pad.dR``, 25 um)
     - 35.735 um
     - 28.735 um
   * - ``Pad.d1R`` markers of the kit's extra deck on the top
     - 30 (extra-drc-8)
     - 0 (extra-drc-10)
   * - latch-up rules of the kit's extra deck
     - partition clean, top not run
     - partition clean (extra-drc-9), top clean (extra-drc-10)
   * - top setup and hold, every mode and corner
     - +0.457 ns, +0.680 ns
     - +0.457 ns, +0.680 ns
   * - flat timing, worst setup and hold
     - +0.493 ns, +0.112 ns
     - +0.493 ns, +0.112 ns
   * - top static drop, VDD and VSS
     - 0.393%, 0.351%
     - 0.393%, 0.352%
   * - Activ and GatPoly over the die
     - 35.99%, 15.16%
     - 35.86%, 15.25%
   * - power, partition and chip
     - 67.4 mW, 76.7 mW
     - 67.4 mW, 76.7 mW
   * - mutants, partition and top
     - 28 and 18, 26 and 17
     - 28 and 18, 26 and 17

The pad nets' bridges are special wiring, which the sign-off's extraction
leaves out as it left out the abutting bond pads before, so the top's timing
is unchanged to the picosecond. Each bridge is a 70 by 10 um plate, whose
capacitance (not extracted) is small against the board's 10 pF. The own
checks on this layout are those of closure-8, and the bond list check now also
holds each bond pad 7 um outside its pad cell and its bridge on each metal.
The fill keeps out of the bridge gaps by closing the pad ring's outlines over
gaps up to 8 um, which leaves the 12 um between neighbouring bond pads open; a
larger bond pad gap would need that closing raised.

release-1.2
-----------

``signoff run --release`` on the closure-9 build, with ``signoff/pending``
empty, at both levels, pinned to six cores:

.. code-block:: text

   SIGNOFF PASS tdi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tignish: 32 passed; not applicable: frozen, rebuilt

Both compared their figures with ``runs/signoff.csv``. ``make handoff`` on the
same build wrote the 25 files of the set, with the manifest at commit
94ea136, among them the chip GDS (145.0 MB) and the partition's GDS (85.4
MB). Release 1.2 is commit 94ea136.

extra-drc-9
-----------

The kit's whole extra rule deck (``make drc-extra``, ``make
tignish-drc-extra``), latch-up rules included, in deep mode, on the final GDS
of release 1.2.

On the partition (closure-9's GDS) it ran 276 rule categories in 64 minutes on
eight threads (cores 7 to 14) and reported:

.. code-block:: text

   Rule LU.a: 0 error(s)
   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Rule LU.d: 0 error(s)
   Rule LU.d1: 0 error(s)
   Rule M2.c1: 4 error(s)
   KLayout DRC run for maximum ruleSet completed in 3828.26 seconds
   M2.c1: 4
   4 markers in 1 categories

The four ``M2.c1`` markers lie in the kit's SRAM cell ``RM_IHPSG13_2P_ROWDEC7``,
two in each of its two placements (``r0`` and ``m90``), as on the closure-3
and closure-8 GDS. No other rule reports anything.

On the chip top (closure-9's GDS, the same layout as the run's input by
``strmcmp``) the whole deck gave no result. It ran from 19:49 to 00:09, 4 hours
20 minutes on seven threads (cores 0 to 6, about one core busy most of the
time), and was stopped to land. KLayout buffers the deck's output, so no rule
line reached the log. A Ruby backtrace taken from the running process just
before the stop showed it in rule ``M2.c1`` (line 2331 of the kit's
``sg13g2_maximal.drc``), about a third of the way through its rules. The
closure-8 top, whose bond pads abutted their pad cells, had run every rule but
the latch-up ones in 77 minutes. The Metal2 bridges now join each bond pad's
Metal2 to its pad cell's as shapes of the top cell, which may make the deck's
deep mode work out each pad cell's Metal2 in its own surroundings; that cause
was not checked. So neither ``Pad.d1R`` nor the latch-up rules have a verdict
from the kit's deck on the release 1.2 top.

In its place, the own check ``make tignish-pad-spaces``
(``scripts/check_pad_spaces.py``), written after the stop from the script that
first measured them by hand, gives the spaces from the 78 pad openings
(``Passiv`` and ``dfpad``) to drawn Activ on both GDS files. It fails on the
closure-8 GDS and on the layout of ``tests/cases/pad_spaces_bad.py``:

.. list-table::
   :header-rows: 1

   * - GDS
     - opening to Activ, least
     - openings within 11.2 um of Activ (edge pairs)
     - opening to the seal ring's Activ, least
   * - closure-8
     - 8.14 um
     - 80
     - 35.735 um
   * - closure-9
     - 15.14 um
     - 0
     - 28.735 um

The top's verdict came from a new whole run, record extra-drc-10. That run
and the shorter runs beside it also showed that the suspected cause was
wrong: the deck
went through the closure-8 and the closure-9 tops at the same pace, and
``M2.c1`` took seconds on both.

extra-drc-10
------------

The kit's whole extra rule deck, latch-up rules included, on the release 1.2
chip GDS: ``make tignish-drc-extra`` at commit 4030f9d, deep mode, seven
threads pinned to cores 8 to 14, on closure-9's ``tignish.gds``. That file is
byte for byte the hand-off's (``cmp``; SHA-256 ``ebebeb46...`` in the
manifest). Commit 4030f9d loads ``scripts/deck_progress.rb`` before the deck.
The module writes each rule's line to ``run.log`` as soon as it is written,
with the time. It changes no rule.

The deck ran 272 rule categories in 115 minutes (00:57 to 02:52, ``completed
in 6913.98 seconds``). The lines of its log that decide it:

.. code-block:: text

   Rule M1.d: 0 error(s)
   Rule M2.c1: 4 error(s)
   Rule Pad.d1R: 0 error(s)
   Rule Pad.kR: 576 error(s)
   Rule LU.a: 0 error(s)
   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Rule LU.d: 0 error(s)
   Rule LU.d1: 0 error(s)
   Number of DRC errors for maximum rule set: 580
   KLayout DRC run for maximum ruleSet completed in 6913.98 seconds
   M2.c1: 4
   Pad.kR: 576
   580 markers in 2 categories
   REPORT FAIL

Every marker lies inside a kit cell:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - kit cell (placement)
   * - ``M2.c1``, Metal2 endcap enclosure of Via1
     - 4
     - ``RM_IHPSG13_2P_ROWDEC7`` of the SRAM macros (2 in ``r0``, 2 in
       ``m90``), the partition's four of extra-drc-9
   * - ``Pad.kR``, TopVia2 under a pad (recommended)
     - 576
     - ``bondpad_CDNS_701964819630`` inside the kit's ``bondpad_70x70``, 144
       in each of its placements ``r0``, ``r90``, ``m0`` and ``m45``

A second whole run with the same settings on cores 0 to 6 (04:02, ``completed
in 6920.07 seconds``) wrote the same rule lines and the same 580 markers at
the same places.

``Pad.d1R`` reports nothing: the 7 um bond pad gap clears the 11.2 um. On the
closure-8 top this rule marked 30 bond pads (extra-drc-8). The latch-up rules
report nothing on the top. They took 45 of the 115 minutes: ``LU.d`` 15
minutes, ``LU.a`` 12, ``LU.d1`` 10 and ``LU.c`` 8. So the aim of no marker
outside the kit's own cells holds at both levels of release 1.2.

Three more runs of the deck compared its pace on the two tops. Each left the
latch-up rules out and ran on four threads. The first two loaded an earlier
form of the progress module, which was not committed but wrote the same
lines; the third ran the committed target:

.. list-table::
   :header-rows: 1

   * - GDS
     - time
     - markers
   * - closure-8 top (release 1.1)
     - 4,213 s
     - ``M2.c1`` 4, ``Pad.d1R`` 30, ``Pad.kR`` 576 (as extra-drc-8)
   * - closure-9 top (release 1.2)
     - 4,219 s
     - ``M1.d`` 3, ``M2.c1`` 4, ``Pad.kR`` 576
   * - closure-9 top again, ``make tignish-drc-extra DRC_EXTRA_LATCHUP=false
       TIGNISH_CORES=4`` at commit b62d597
     - 4,213 s
     - ``M2.c1`` 4, ``Pad.kR`` 576 (the whole run's markers)

The first two logs wrote each of their 287 rule lines within 12 seconds of
each other, and ``M2.c1`` took 5 seconds in both (7 seconds in the whole run
above). So the bridges do not slow the deck. It is not known why the run of
extra-drc-9 stayed in ``M2.c1`` for hours. That run had the same GDS and deck,
on seven threads, beside a ``make signoff`` and the partition's deck.

The first closure-9 run on four threads also differs from the whole run in
another way. It reported three ``M1.d`` markers (Metal1 area under 0.09 um2) in
``tdi_core``. Each is the 0.21 by 0.29 um Metal1 of a ``Via1`` that lies
wholly inside the input pin shape of an ``sg13g2_and3_2``: merged, that shape
is 0.79 um2. The layout was read with KLayout's Python module. The rule's
expression, run alone on the top in deep mode and in flat mode, reported
none. Neither of these two diagnostic scripts is committed. The whole deck on
seven threads, the partition's whole deck and the closure-8 top's run
reported none. The first closure-9 run on four threads also crashed with a
segmentation fault while freeing its data, after it had written its
report. The same setting run again (the third row above) reported
no ``M1.d``, the same 580 markers as the whole run, and ended cleanly. So the
deck's deep mode once gave a different result on the same GDS, deck and
thread count, and the cause is not known. The three ``M1.d`` are not markers
of the layout, but a single run of the deck is not proof against such a miss
or a false marker. This is a listed weakness of the kit's deck as it runs
here.

ci-1.2
------

Two rehearsals of ``.ci/run`` (``make ci``) on a fresh clone of commit
b62d597 with an empty home, each pinned with ``taskset``:

.. list-table::
   :header-rows: 1

   * - threads and cores
     - beside it
     - result
   * - 3, cores 12 to 14
     - two runs of the kit's extra deck on seven and four threads
     - failed after 39 minutes: the equivalence of the placed netlist with
       the RTL ended ``INCONCLUSIVE`` (its search used up its share at 1,435
       s of 1,800), so ``make equiv`` exited 2
   * - 4, cores 0 to 5
     - one run of the kit's extra deck on four threads
     - CI PASS in 17 minutes, the equivalence ``EQUIVALENT``

The failed run is kept here as a listed miss. A proof that is not reached is
not a pass. Whether the placed netlist at three threads differed from the one
at four was not checked, since the first build folder was emptied for the
second run. ``make ci`` takes ``NUM_CORES`` (8 by default). At four threads it
passed here and in the rehearsal at commit 94ea136 (17.2 minutes).

