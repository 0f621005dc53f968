# Gostyn-ECC sign-off configuration
include = ["signoff/gostyn_ecc.limits.toml", "signoff/bumps.toml", "signoff/gostyn_ecc.common.toml"]
design = "design.json"

# The constraint audit walks every one of 2,673 ports on 160,000 cells and ran past the
# 60-minute default time-out on layout-14, so every time-out is tripled.
patience = 3

# Modes, with this release's constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/gostyn_ecc/gostyn_ecc.v"
def = "build/flow/final/gostyn_ecc.def"
gds = "build/flow/final/gostyn_ecc.gds"
