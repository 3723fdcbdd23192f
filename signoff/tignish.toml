include = "signoff/tignish.limits.toml"
design = "design.json"
patience = 3

[vars]
tdi_core_views = "build/tdi_core/abstract"
tignish_results = "build/tignish/flow/results/ihp-sg13g2/tignish/base"
tignish_gds = "build/tignish/gds"
tdi_core_report = "build/signoff/tdi_core/report.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The bond pads lie on the pad nets, so they need pin views for timing.
[[macro]]
name = "bondpad_70x70"
lib = { slow = "flow/tignish/bondpad_70x70.lib", typical = "flow/tignish/bondpad_70x70.lib", fast = "flow/tignish/bondpad_70x70.lib" }
model = ["flow/tignish/bondpad_70x70.v"]

# The kit's I/O cells share one LEF, which this entry loads for all of them.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

[[macro]]
name = "tdi_core"
lef = "$tdi_core_views/tdi_core.lef"
gds = "$tdi_core_views/tdi_core.gds"
lib = { slow = "$tdi_core_views/tdi_core_slow.lib", typical = "$tdi_core_views/tdi_core_typ.lib", fast = "$tdi_core_views/tdi_core_fast.lib" }
report = "$tdi_core_report"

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
sdc = ["constraints/tignish.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tignish.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tignish.shift.sdc"]

# status levels and test pins, which the specification gives no budget
[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.5]
output_ns = [-1.5, 7.5]

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_bist_*/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "the board's 10 pF, and the host's 5 pF at MISO, lie above the output pads' 2.1 pF max_capacitance, but inside their delay tables, which reach 15 pF and 10 pF on the tri-state pad"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "chip reset, asserted asynchronously and released through the reset synchronizers inside tdi_core, whose own sign-off checks them"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "SPI select, an asynchronous reset of the SPI shift logic and the set of its arming flop inside tdi_core, whose own sign-off checks both"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for the whole of each mode"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func", "bist"]
reason = "held low in func and high in bist; the BIST start edge is taken through a synchronizer inside tdi_core"

[files]
synth = "$tignish_results/1_2_yosys.v"
def = "$tignish_results/6_final.def"
gds = "$tignish_gds/tignish.gds"

[[fault]]
name = "tm2_straps_too_close"
build = "cp tests/cases/tm2_spacing_bad.def build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.def"
command = "python3 scripts/check_tm2_spacing.py build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.def"
says = "TM2 SPACING FAIL"

[[fault]]
name = "bond_list_pair_swapped"
build = "cp tests/cases/bond_list_swapped.rst doc/bond_list.rst"
command = "python3 scripts/check_bond_list.py doc/bond_list.rst $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.def"
says = "BOND LIST FAIL"

[[fault]]
name = "bond_pad_on_its_pad_cell"
build = '''perl -pi -e 's/^(\s*- IO_BOND_u_pad_pix_data_0 bondpad_70x70 \+ FIXED \( )(\d+)/$1.($2 + 7000)/e' build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.def'''
command = "python3 scripts/check_bond_list.py doc/bond_list.rst $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.def"
says = "BOND LIST FAIL"

# code that no input reaches
[[coverage.exclude]]
module = "pix_fifo"
text = ["state_next = full ? W_OVERFLOW : W_RUNNING"]
reason = "the write side takes no pair while armed until a frame start, and the flush before it left the FIFO empty, so it is never full there"

[[coverage.exclude]]
module = "vel_peak"
text = ["default: begin"]
reason = "the peak search uses six of the eight codes of its state register, and no input leads to the other two"

# the 125 MHz grade: the bench keeps period_ns 8.695 for its fixed sensor timing, and the core clock,
# the first clock of the design description, is timed at 8.0 ns (specification, section Speed grade)
[[goal]]
figure = "period_ns"
max = 8.0

# The workload runs at the 8.0 ns core period, which the power check requires of the signed-off period.
# The plusarg stands first, so it wins over the sign-off's own +period_ns=8.695 from the design
# description. Its 10 ns sensor then fills fewer core cycles, so the figure is a lighter load than the
# sustained 125 MHz one (specification, section Power).
[power]
workload = "test=workload +period_ns=8.0"
