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
   * - place-1
     - e3a751d
     - detailed placement, ideal clocks
     - -0.073
     - -0.702
     - -0.539 (slow), -0.219 (fast)
     - 0.099 (placer)
     - not routed
     - 1,975.7 x 1,969.4 um, 46,656 cells, 56.3%
   * - top-place-1
     - a57265e
     - top floorplan and placement
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - die 2,750 x 2,750 um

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
