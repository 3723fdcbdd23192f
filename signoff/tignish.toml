include = "signoff/tignish.limits.toml"
design = "design.json"
patience = 3

[vars]
tdi_core_views = "build/tdi_core/abstract"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tdi_core"
lef = "$tdi_core_views/tdi_core.lef"
gds = "$tdi_core_views/tdi_core.gds"
lib = { slow = "$tdi_core_views/tdi_core_slow.lib", typical = "$tdi_core_views/tdi_core_typ.lib", fast = "$tdi_core_views/tdi_core_fast.lib" }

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
reason = "the board's 10 pF lies above the output pads' 2.1 pF max_capacitance, but inside their delay tables, which reach 15 pF"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "chip reset, asserted asynchronously and released through the reset synchronizers inside tdi_core, whose own sign-off checks them"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "SPI select, an asynchronous reset of the SPI shift logic inside tdi_core, whose own sign-off checks its synchronizers"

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
synth = "build/tignish/flow/results/ihp-sg13g2/tignish/base/1_2_yosys.v"
def = "build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.odb.def"
gds = "build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.gds"

[[fault]]
name = "tm2_straps_too_close"
build = "cp tests/cases/tm2_spacing_bad.def build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.odb.def"
command = "python3 scripts/check_tm2_spacing.py build/tignish/flow/results/ihp-sg13g2/tignish/base/6_final.odb.def"
says = "TM2 SPACING FAIL"
