# Gostyn-ECC release 1.1 sign-off configuration: the functional ECO on the routed 1.0 database
# Its own targets that sign-off does not measure stand in the ECO's own checks: the idle
# ratio at most 4.5% and the convert unit's gate closed over the probe bench's idle window.
include = ["signoff/gostyn_ecc.limits.toml", "signoff/bumps.toml", "signoff/gostyn_ecc.common.toml"]
name = "gostyn_ecc-eco"
design = "build/eco/design.json"

# As for 1.0, the constraint audit needs three times the default time-outs.
patience = 3

# Modes, with this release's constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/eco/synth/gostyn_ecc/gostyn_ecc.v"
def = "build/eco/final/gostyn_ecc.def"
gds = "build/eco/final/gostyn_ecc.gds"

# The routed 1.0 database is the start. Its placement, clock tree, pins and outline stay.
[frozen]
start = "build/flow/final/gostyn_ecc.def"
keep = ["placement", "clock_tree", "pins", "outline"]
