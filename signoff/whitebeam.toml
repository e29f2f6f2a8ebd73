# Whitebeam-RBF sign-off configuration
include = ["signoff/whitebeam.limits.toml", "signoff/whitebeam_design.toml", "signoff/whitebeam_modes.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/whitebeam.v"
def = "build/layout/final.def"
gds = "build/layout/whitebeam.gds"

# Leave out the extra DRC rules, as the release bars do at this size, to keep
# a whole run near half an hour
[decks]
extra_rules = false
