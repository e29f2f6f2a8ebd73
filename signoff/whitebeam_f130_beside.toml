# Whitebeam-RBF 130 MHz grade, runs beside the sign-off bench
include = ["signoff/whitebeam_f130.limits.toml", "signoff/whitebeam_design.toml"]
name = "whitebeam-f130-beside"
design = "$source/design_beside.json"
patience = 4

# The bench holds release 1.4's output_shift run and the grade's self-test at
# its clocks, which do not fit in the twelve runs of signoff/whitebeam_f130.toml.
# Only the function checks are run on it.
[vars]
source = "build/f130"
layout = "build/f130/layout"

[files]
synth = "$source/synth/whitebeam.v"
def = "$layout/final.def"
gds = "$layout/whitebeam.gds"

[[mode]]
name = "func"
sdc = ["constraints/f130/whitebeam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitebeam_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/f130/whitebeam_mbist.sdc"]
