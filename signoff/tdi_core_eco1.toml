include = "signoff/tdi_core_eco1.limits.toml"
design = "designs/tdi_core_eco1.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the chip testbench instantiates the pads around the partition
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/tdi_core.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tdi_core.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_core.shift.sdc"]

# scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["pix_data[0]", "pix_data[1]", "pix_data[2]", "pix_data[3]", "pix_data[4]", "pix_data[5]", "pix_data[6]", "pix_data[7]"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and stitched into eight chains after the first global placement; chain i shifts in at pix_data[i] and out at out_data[i], whose register ends the chain, and the shift enable is scan_en and test_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the pixel or SPI clock branch to another; transparent while the launching clock is low, so the next branch samples half a cycle later in shift"

# port budgets, derived from the chip's in the specification, section Partition budgets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 80

[[timing.port]]
name = "pix_*"
modes = ["func", "bist"]
input_ns = [0.95, 5.2]
against = "pin"

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [-0.05, 20.7]
output_ns = [0.0, 26.7]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
output_ns = [-2.2, 8.3]
against = "pin"

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.7]
against = "pin"

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 4.7]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.95, 5.2]
output_ns = [-0.05, 12.2]
against = "pin"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI registers are reset by rst_n directly; spi_sclk idles low while rst_n is released, so no edge meets the release (interface, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "released through the core and pixel reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset follows rst_n directly, and the tester changes rst_n only while core_clk is held"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "releases the SPI shift logic at least 25 ns before the first rising spi_sclk edge, while spi_sclk idles low (interface, SPI port)"

# test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func", "bist"]
reason = "held by the tester for the whole of each mode; the BIST start edge of scan_en goes through u_clk_rst.u_scan_sync"

# sensor clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.active_flag", "u_fifo.overflow_flag"]
modes = ["func", "bist"]
reason = "Gray write pointer of the input FIFO, and two level flags"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
modes = ["func", "bist"]
reason = "FIFO words, read only below the synchronized write pointer"

# core clock to sensor clock
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_mbist.port_open"]
modes = ["func", "bist"]
reason = "Gray read pointer of the input FIFO, and the port-open level"

# SPI clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.wr_toggle", "u_spi.rd_toggle"]
modes = ["func", "bist"]
reason = "request toggles of the SPI port"

[[crossing]]
scheme = "qualified"
from = ["u_spi.wr_addr", "u_spi.wr_data", "u_spi.rd_addr"]
modes = ["func", "bist"]
reason = "words held until the next transfer, taken one synchronized toggle later"

# core clock to SPI clock
[[crossing]]
scheme = "other"
from = ["u_regs.rd_hold"]
modes = ["func", "bist"]
reason = "loaded between edges 8 and 16 of a read and sampled once by the SPI side at edge 16 (interface, SPI port), so it is still"

# the kit's extra rules run on one core for over an hour on this die; a release of over 10,000 cells
# leaves them out too
[decks]
extra_rules = false

[files]
synth = "build/eco1/tdi_core/synth/tdi_core.v"
def = "build/eco1/tdi_core/final/tdi_core.def"
gds = "build/eco1/tdi_core/final/tdi_core.gds"

# Release 2.1 is an ECO on release 2.0's routed partition, which keeps its ports, pins, outline,
# placement and clock tree. The new registers join the tree's leaves, and the gates of the read path
# and of the repair buffers on it that the new cones replace are removed.
[frozen]
start = "build/tdi_core/final/tdi_core.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "u_regs.restarts_* are the sixteen counter registers of RESTARTS, new sinks of the core clock's leaves; the cells listed after them were the old cones of u_regs.rd_hold, whose read multiplexer takes address 0x0D, and the buffers that repair had put on those cones"
# the old cones' cells that the patch removed, written by scripts/eco1_except.py
except = [
    "u_regs.restarts_*",
    "fanout12685",
    "fanout14294",
    "fanout14295",
    "rebuffer10499",
    "rebuffer10500",
    "rebuffer10524",
    "rebuffer4761",
    "rebuffer8878",
    "u_regs._425_",
    "u_regs._426_",
    "u_regs._427_",
    "u_regs._428_",
    "u_regs._429_",
    "u_regs._430_",
    "u_regs._431_",
    "u_regs._432_",
    "u_regs._433_",
    "u_regs._434_",
    "u_regs._435_",
    "u_regs._436_",
    "u_regs._437_",
    "u_regs._440_",
    "u_regs._441_",
    "u_regs._442_",
    "u_regs._443_",
    "u_regs._444_",
    "u_regs._445_",
    "u_regs._446_",
    "u_regs._447_",
    "u_regs._448_",
    "u_regs._449_",
    "u_regs._450_",
    "u_regs._451_",
    "u_regs._452_",
    "u_regs._453_",
    "u_regs._454_",
    "u_regs._455_",
    "u_regs._456_",
    "u_regs._457_",
    "u_regs._459_",
    "u_regs._460_",
    "u_regs._461_",
    "u_regs._462_",
    "u_regs._463_",
    "u_regs._464_",
    "u_regs._465_",
    "u_regs._466_",
    "u_regs._467_",
    "u_regs._468_",
    "u_regs._469_",
    "u_regs._470_",
    "u_regs._471_",
    "u_regs._472_",
    "u_regs._474_",
    "u_regs._475_",
    "u_regs._476_",
    "u_regs._477_",
    "u_regs._479_",
    "u_regs._480_",
    "u_regs._481_",
    "u_regs._482_",
    "u_regs._483_",
    "u_regs._484_",
    "u_regs._485_",
    "u_regs._486_",
    "u_regs._487_",
    "u_regs._488_",
    "u_regs._489_",
    "u_regs._490_",
    "u_regs._491_",
    "u_regs._492_",
    "u_regs._493_",
    "u_regs._494_",
    "u_regs._495_",
    "u_regs._496_",
    "u_regs._497_",
    "u_regs._498_",
    "u_regs._499_",
    "u_regs._500_",
    "u_regs._501_",
    "u_regs._502_",
    "u_regs._503_",
    "u_regs._504_",
    "u_regs._505_",
    "u_regs._506_",
    "u_regs._507_",
    "u_regs._508_",
    "u_regs._509_",
    "u_regs._510_",
    "u_regs._511_",
    "u_regs._512_",
    "u_regs._513_",
    "u_regs._514_",
    "u_regs._515_",
    "u_regs._516_",
    "u_regs._517_",
    "u_regs._518_",
    "u_regs._519_",
    "u_regs._520_",
    "u_regs._521_",
    "u_regs._522_",
    "u_regs._523_",
    "u_regs._524_",
    "u_regs._525_",
    "u_regs._526_",
    "u_regs._527_",
    "u_regs._528_",
    "u_regs._529_",
    "u_regs._530_",
    "u_regs._531_",
    "u_regs._532_",
    "u_regs._533_",
    "u_regs._534_",
    "u_regs._535_",
    "u_regs._536_",
    "u_regs._537_",
    "u_regs._538_",
    "u_regs._539_",
    "u_regs._540_",
    "u_regs._541_",
    "u_regs._542_",
    "u_regs._543_",
    "u_regs._544_",
    "u_regs._545_",
    "u_regs._546_",
    "u_regs._547_",
    "u_regs._548_",
    "u_regs._549_",
    "u_regs._550_",
    "u_regs._551_",
    "u_regs._552_",
    "u_regs._553_",
    "u_regs._554_",
    "u_regs._555_",
    "u_regs._556_",
    "u_regs._557_",
    "u_regs._558_",
    "u_regs._559_",
    "u_regs._560_",
]

[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

# code that no input reaches
[[coverage.exclude]]
module = "pix_fifo"
text = ["state_next = full ? W_OVERFLOW : W_RUNNING"]
reason = "the write side takes no pair while armed until a frame start, and the flush before it left the FIFO empty, so it is never full there"

[[coverage.exclude]]
module = "vel_peak"
text = ["default: begin"]
reason = "the peak search uses six of the eight codes of its state register, and no input leads to the other two"

# power recovery: 15% below release 1.2's 67.41 mW at the workload, typical corner
# (specification, section Power)
[[goal]]
figure = "power_mw"
max = 57.0
