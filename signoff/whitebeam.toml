# Whitebeam-RBF sign-off configuration
include = "signoff/whitebeam.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/whitebeam.v"
def = "build/layout/final.def"
gds = "build/layout/whitebeam.gds"

# Pad libraries beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/whitebeam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitebeam_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/whitebeam_mbist.sdc"]

# Power virus window of the workload run
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
