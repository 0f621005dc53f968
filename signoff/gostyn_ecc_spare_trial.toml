# Gostyn-ECC spare-cell trial: the routed grade with one change made in metal alone
# Two spare inverters of one island are put in series into one register's output net, which
# keeps the function. The trial is judged by the grade's limits, bumps, common settings and
# modes, against the routed grade as its frozen start. It is not a release.
include = ["signoff/gostyn_ecc.limits.toml", "signoff/bumps.toml", "signoff/gostyn_ecc.common.toml"]
name = "gostyn_ecc-spare-trial"
design = "build/grade/design.json"

# As for the grade, the constraint audit needs three times the default time-outs.
patience = 3

# Modes, with the grade's constraints at 800 ps
[[mode]]
name = "func"
sdc = ["constraints/grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade/shift.sdc"]

# The function is the grade's, so its synthesis is the reference of the equivalence.
[files]
synth = "build/grade/synth/gostyn_ecc/gostyn_ecc.v"
def = "build/grade/spare_trial/gostyn_ecc.def"
gds = "build/grade/spare_trial/gostyn_ecc.gds"

# A change in metal alone: the same cells in the same places (fill too), the same clock
# tree, pins and outline, and a logic change of an inverter pair only.
[frozen]
start = "build/grade/final/gostyn_ecc.def"
keep = ["base_layers", "clock_tree", "pins", "outline", "logic"]
reason = "The spare cells exist so that a fix can be made in metal alone; this trial shows that path on the routed grade."

[[goal]]
figure = "period_ns"
max = 0.800
