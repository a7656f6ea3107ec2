include = "signoff/dst_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dst_chip/synth.v"
odb = "build/dst_chip/final.odb"
gds = "build/dst_chip/final.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/dst_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dst_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/dst_chip_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/dst_chip_mbist.sdc"]

[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["dsd_data", "dsd_bclk", "out_ready"]
reason = "asynchronous board inputs, each through a two-flop synchronizer on clk"
