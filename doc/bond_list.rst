Tignish-TDI bond list
=====================

The die sits in a 100-lead LQFP with the previous part's pinout on the sensor
side. Its 78 pad cells stand in one ring of the kit's 180 um deep I/O cells,
with a 70 um bond pad outside each signal and supply pad. Leads are numbered
counter-clockwise seen from the top, from lead 1 at the north end of the west
edge, so that the west edge holds leads 1 to 25 from north to south, the south
edge 26 to 50 from west to east, the east edge 51 to 75 from south to north and
the north edge 76 to 100 from east to west.

Pad ring
--------

Each edge has 25 pad slots, one for each lead, so every pad faces its lead and
the bond wires of the four edges have the same fan-out. A lead marked NC has no
pad, and its slot holds I/O filler cells.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - die edge
     - 2,704 um
     - derived from the partition's edge in the specification, section
       Floorplan (run closure-8)
   * - corner cells
     - 180 x 180 um
     - at 140 um from each die edge
   * - pad row
     - 2,064 um
     - the die edge less two 140 um margins and two corner cells
   * - slot pitch
     - 82 um
     - the whole microns of a 25th of the pad row, an 80 um pad and a 2 um
       filler, with 7 um left at each end of each row
   * - west edge
     - 2,385 um
     - 25 pads with a 1 um filler beside each and two corners, the fullest
       edge, inside 2,424 um
   * - bond pads
     - 70 x 70 um, 7 um outside the pad cell
     - centred on the pad cell's pad pin and joined to it by a bridge on
       Metal2 to Metal5 (a supply pad's also on TopMetal1 and TopMetal2), so
       that the pad opening keeps 15.1 um from the
       pad cell's Activ and 28.7 um from the seal ring (specification,
       section Floorplan)

The west edge is full, and the partition, not the pad ring, sets the die
(specification, section Floorplan). The flow derives the die edge from the
partition's LEF, so a change of the partition's outline moves the die edge by
the same amount, rounded up to a whole micron, and the slot pitch by one 25th
of it, rounded down. ``make tignish-bond-list`` holds the table of leads, and
each bond pad and its bridge, to the final layout.

Supply placement
----------------

The west edge keeps the old order, so its only supply pair (IOVDD and IOVSS)
sits at the south end, after the sensor pins. It has no core supply pad, and
the core ring is fed from the other three edges.

On the north edge ``core_clk`` takes the middle lead (88), facing the clock
entry at the middle of the partition's north edge. A VSS pad stands on either
side of it and a VDD pad beyond each, so the clock input and its bond wire have
static neighbours instead of switching signals. The SPI pins lie west of the
clock and the test and status pins east of it, each group with an I/O pair at
its outer end, next to the output pads whose switching current it returns
(``spi_miso`` on one side, ``bist_done``, ``bist_fail`` and ``irq`` on the
other).

The east edge carries 13 outputs of 16 mA into 10 pF each, which switch
together. An I/O pair closes each end of the group, so that both halves of the
output drivers have a supply pair within six pads. ``out_clk`` stands in the
middle between the two core pairs, with VSS on both sides, so that the
forwarded clock is shielded from the data pads and its pad path stays close to
those of ``out_data``. ``out_data[3:0]`` lie south of it and ``out_data[7:4]``
with the line signals north of it.

The south edge has no signals. Its four core pairs and three I/O pairs
alternate with one NC lead between pairs, symmetrically about the middle of
the edge, so the core ring is fed at evenly spaced points along its south side.

On every edge the leads nearest the corners are NC where the edge has room
(three or two on the north and east, two and three on the south), because
corner leads take the longest and most steeply angled bond wires.

Leads
-----

The flow places the pads from this table (``flow/tignish/pad_ring.tcl``), so the
table is the one source of the pad order.

.. list-table::
   :header-rows: 1

   * - lead
     - edge
     - signal
     - pad instance
     - cell
   * - 1
     - west
     - ``pix_data[0]``
     - ``u_pad_pix_data_0``
     - ``sg13g2_IOPadIn``
   * - 2
     - west
     - ``pix_data[1]``
     - ``u_pad_pix_data_1``
     - ``sg13g2_IOPadIn``
   * - 3
     - west
     - ``pix_data[2]``
     - ``u_pad_pix_data_2``
     - ``sg13g2_IOPadIn``
   * - 4
     - west
     - ``pix_data[3]``
     - ``u_pad_pix_data_3``
     - ``sg13g2_IOPadIn``
   * - 5
     - west
     - ``pix_data[4]``
     - ``u_pad_pix_data_4``
     - ``sg13g2_IOPadIn``
   * - 6
     - west
     - ``pix_data[5]``
     - ``u_pad_pix_data_5``
     - ``sg13g2_IOPadIn``
   * - 7
     - west
     - ``pix_data[6]``
     - ``u_pad_pix_data_6``
     - ``sg13g2_IOPadIn``
   * - 8
     - west
     - ``pix_data[7]``
     - ``u_pad_pix_data_7``
     - ``sg13g2_IOPadIn``
   * - 9
     - west
     - ``pix_data[8]``
     - ``u_pad_pix_data_8``
     - ``sg13g2_IOPadIn``
   * - 10
     - west
     - ``pix_data[9]``
     - ``u_pad_pix_data_9``
     - ``sg13g2_IOPadIn``
   * - 11
     - west
     - ``pix_data[10]``
     - ``u_pad_pix_data_10``
     - ``sg13g2_IOPadIn``
   * - 12
     - west
     - ``pix_data[11]``
     - ``u_pad_pix_data_11``
     - ``sg13g2_IOPadIn``
   * - 13
     - west
     - ``pix_data[12]``
     - ``u_pad_pix_data_12``
     - ``sg13g2_IOPadIn``
   * - 14
     - west
     - ``pix_data[13]``
     - ``u_pad_pix_data_13``
     - ``sg13g2_IOPadIn``
   * - 15
     - west
     - ``pix_data[14]``
     - ``u_pad_pix_data_14``
     - ``sg13g2_IOPadIn``
   * - 16
     - west
     - ``pix_data[15]``
     - ``u_pad_pix_data_15``
     - ``sg13g2_IOPadIn``
   * - 17
     - west
     - ``pix_data[16]``
     - ``u_pad_pix_data_16``
     - ``sg13g2_IOPadIn``
   * - 18
     - west
     - ``pix_data[17]``
     - ``u_pad_pix_data_17``
     - ``sg13g2_IOPadIn``
   * - 19
     - west
     - ``pix_data[18]``
     - ``u_pad_pix_data_18``
     - ``sg13g2_IOPadIn``
   * - 20
     - west
     - ``pix_data[19]``
     - ``u_pad_pix_data_19``
     - ``sg13g2_IOPadIn``
   * - 21
     - west
     - ``pix_clk``
     - ``u_pad_pix_clk``
     - ``sg13g2_IOPadIn``
   * - 22
     - west
     - ``pix_frame_start``
     - ``u_pad_pix_frame_start``
     - ``sg13g2_IOPadIn``
   * - 23
     - west
     - ``pix_valid``
     - ``u_pad_pix_valid``
     - ``sg13g2_IOPadIn``
   * - 24
     - west
     - ``IOVDD``
     - ``u_pad_iovdd_west_0``
     - ``sg13g2_IOPadIOVdd``
   * - 25
     - west
     - ``IOVSS``
     - ``u_pad_iovss_west_0``
     - ``sg13g2_IOPadIOVss``
   * - 26
     - south
     - NC
     - 
     - 
   * - 27
     - south
     - NC
     - 
     - 
   * - 28
     - south
     - ``VDD``
     - ``u_pad_vdd_south_0``
     - ``sg13g2_IOPadVdd``
   * - 29
     - south
     - ``VSS``
     - ``u_pad_vss_south_0``
     - ``sg13g2_IOPadVss``
   * - 30
     - south
     - NC
     - 
     - 
   * - 31
     - south
     - ``IOVDD``
     - ``u_pad_iovdd_south_0``
     - ``sg13g2_IOPadIOVdd``
   * - 32
     - south
     - ``IOVSS``
     - ``u_pad_iovss_south_0``
     - ``sg13g2_IOPadIOVss``
   * - 33
     - south
     - NC
     - 
     - 
   * - 34
     - south
     - ``VDD``
     - ``u_pad_vdd_south_1``
     - ``sg13g2_IOPadVdd``
   * - 35
     - south
     - ``VSS``
     - ``u_pad_vss_south_1``
     - ``sg13g2_IOPadVss``
   * - 36
     - south
     - NC
     - 
     - 
   * - 37
     - south
     - ``IOVDD``
     - ``u_pad_iovdd_south_1``
     - ``sg13g2_IOPadIOVdd``
   * - 38
     - south
     - ``IOVSS``
     - ``u_pad_iovss_south_1``
     - ``sg13g2_IOPadIOVss``
   * - 39
     - south
     - NC
     - 
     - 
   * - 40
     - south
     - ``VDD``
     - ``u_pad_vdd_south_2``
     - ``sg13g2_IOPadVdd``
   * - 41
     - south
     - ``VSS``
     - ``u_pad_vss_south_2``
     - ``sg13g2_IOPadVss``
   * - 42
     - south
     - NC
     - 
     - 
   * - 43
     - south
     - ``IOVDD``
     - ``u_pad_iovdd_south_2``
     - ``sg13g2_IOPadIOVdd``
   * - 44
     - south
     - ``IOVSS``
     - ``u_pad_iovss_south_2``
     - ``sg13g2_IOPadIOVss``
   * - 45
     - south
     - NC
     - 
     - 
   * - 46
     - south
     - ``VDD``
     - ``u_pad_vdd_south_3``
     - ``sg13g2_IOPadVdd``
   * - 47
     - south
     - ``VSS``
     - ``u_pad_vss_south_3``
     - ``sg13g2_IOPadVss``
   * - 48
     - south
     - NC
     - 
     - 
   * - 49
     - south
     - NC
     - 
     - 
   * - 50
     - south
     - NC
     - 
     - 
   * - 51
     - east
     - NC
     - 
     - 
   * - 52
     - east
     - NC
     - 
     - 
   * - 53
     - east
     - NC
     - 
     - 
   * - 54
     - east
     - ``IOVDD``
     - ``u_pad_iovdd_east_0``
     - ``sg13g2_IOPadIOVdd``
   * - 55
     - east
     - ``IOVSS``
     - ``u_pad_iovss_east_0``
     - ``sg13g2_IOPadIOVss``
   * - 56
     - east
     - ``out_data[0]``
     - ``u_pad_out_data_0``
     - ``sg13g2_IOPadOut16mA``
   * - 57
     - east
     - ``out_data[1]``
     - ``u_pad_out_data_1``
     - ``sg13g2_IOPadOut16mA``
   * - 58
     - east
     - ``out_data[2]``
     - ``u_pad_out_data_2``
     - ``sg13g2_IOPadOut16mA``
   * - 59
     - east
     - ``out_data[3]``
     - ``u_pad_out_data_3``
     - ``sg13g2_IOPadOut16mA``
   * - 60
     - east
     - ``VDD``
     - ``u_pad_vdd_east_0``
     - ``sg13g2_IOPadVdd``
   * - 61
     - east
     - ``VSS``
     - ``u_pad_vss_east_0``
     - ``sg13g2_IOPadVss``
   * - 62
     - east
     - ``out_clk``
     - ``u_pad_out_clk``
     - ``sg13g2_IOPadOut16mA``
   * - 63
     - east
     - ``VSS``
     - ``u_pad_vss_east_1``
     - ``sg13g2_IOPadVss``
   * - 64
     - east
     - ``VDD``
     - ``u_pad_vdd_east_1``
     - ``sg13g2_IOPadVdd``
   * - 65
     - east
     - ``out_data[4]``
     - ``u_pad_out_data_4``
     - ``sg13g2_IOPadOut16mA``
   * - 66
     - east
     - ``out_data[5]``
     - ``u_pad_out_data_5``
     - ``sg13g2_IOPadOut16mA``
   * - 67
     - east
     - ``out_data[6]``
     - ``u_pad_out_data_6``
     - ``sg13g2_IOPadOut16mA``
   * - 68
     - east
     - ``out_data[7]``
     - ``u_pad_out_data_7``
     - ``sg13g2_IOPadOut16mA``
   * - 69
     - east
     - ``out_line_start``
     - ``u_pad_out_line_start``
     - ``sg13g2_IOPadOut16mA``
   * - 70
     - east
     - ``out_line_valid``
     - ``u_pad_out_line_valid``
     - ``sg13g2_IOPadOut16mA``
   * - 71
     - east
     - ``out_overflow``
     - ``u_pad_out_overflow``
     - ``sg13g2_IOPadOut16mA``
   * - 72
     - east
     - ``IOVSS``
     - ``u_pad_iovss_east_1``
     - ``sg13g2_IOPadIOVss``
   * - 73
     - east
     - ``IOVDD``
     - ``u_pad_iovdd_east_1``
     - ``sg13g2_IOPadIOVdd``
   * - 74
     - east
     - NC
     - 
     - 
   * - 75
     - east
     - NC
     - 
     - 
   * - 76
     - north
     - NC
     - 
     - 
   * - 77
     - north
     - NC
     - 
     - 
   * - 78
     - north
     - NC
     - 
     - 
   * - 79
     - north
     - ``IOVDD``
     - ``u_pad_iovdd_north_0``
     - ``sg13g2_IOPadIOVdd``
   * - 80
     - north
     - ``IOVSS``
     - ``u_pad_iovss_north_0``
     - ``sg13g2_IOPadIOVss``
   * - 81
     - north
     - ``irq``
     - ``u_pad_irq``
     - ``sg13g2_IOPadOut16mA``
   * - 82
     - north
     - ``bist_fail``
     - ``u_pad_bist_fail``
     - ``sg13g2_IOPadOut16mA``
   * - 83
     - north
     - ``bist_done``
     - ``u_pad_bist_done``
     - ``sg13g2_IOPadOut16mA``
   * - 84
     - north
     - ``test_mode``
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
   * - 85
     - north
     - ``scan_en``
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
   * - 86
     - north
     - ``VDD``
     - ``u_pad_vdd_north_0``
     - ``sg13g2_IOPadVdd``
   * - 87
     - north
     - ``VSS``
     - ``u_pad_vss_north_0``
     - ``sg13g2_IOPadVss``
   * - 88
     - north
     - ``core_clk``
     - ``u_pad_core_clk``
     - ``sg13g2_IOPadIn``
   * - 89
     - north
     - ``VSS``
     - ``u_pad_vss_north_1``
     - ``sg13g2_IOPadVss``
   * - 90
     - north
     - ``VDD``
     - ``u_pad_vdd_north_1``
     - ``sg13g2_IOPadVdd``
   * - 91
     - north
     - ``rst_n``
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
   * - 92
     - north
     - ``spi_miso``
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
   * - 93
     - north
     - ``spi_mosi``
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
   * - 94
     - north
     - ``spi_cs_n``
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
   * - 95
     - north
     - ``spi_sclk``
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
   * - 96
     - north
     - ``IOVSS``
     - ``u_pad_iovss_north_1``
     - ``sg13g2_IOPadIOVss``
   * - 97
     - north
     - ``IOVDD``
     - ``u_pad_iovdd_north_1``
     - ``sg13g2_IOPadIOVdd``
   * - 98
     - north
     - NC
     - 
     - 
   * - 99
     - north
     - NC
     - 
     - 
   * - 100
     - north
     - NC
     - 
     - 
