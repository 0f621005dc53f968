# Gostyn-ECC release 1.3 sign-off configuration: hold recovery on the 1.25 GHz grade
# 1.3 is a new clock tree, scan order, repair and routing of 1.2's placement, with 1.2's
# function, synthesis, constraints, limits, bumps and common settings. The hold-buffer
# area, input-port hold and mean arrival targets stand in the own checks.
include = ["signoff/gostyn_ecc.limits.toml", "signoff/bumps.toml", "signoff/gostyn_ecc.common.toml"]
name = "gostyn_ecc-recovery"
design = "build/grade/design.json"

# As for 1.0, the constraint audit needs three times the default time-outs.
patience = 3

# Modes, with the grade's constraints at 800 ps
[[mode]]
name = "func"
sdc = ["constraints/grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade/shift.sdc"]

[files]
synth = "build/grade/synth/gostyn_ecc/gostyn_ecc.v"
def = "build/recovery/final/gostyn_ecc.def"
gds = "build/recovery/final/gostyn_ecc.gds"

# Drop-in: 1.2's routed database is the start, and its pins and outline stay.
[frozen]
start = "build/grade/final/gostyn_ecc.def"
keep = ["pins", "outline"]

# The grade's clock
[[goal]]
figure = "period_ns"
max = 0.800

# One line a cycle each way at 800 ps is 80 GB/s. The workload run's own floor is 0.999 of a
# line a cycle, which is 79.92 GB/s.
[[goal]]
figure = "bench_write_gbps"
min = 79.92

[[goal]]
figure = "bench_read_gbps"
min = 79.92

# Below 1.2's figures from its sign-off (13,162.0 um2 and 133.61 mW)
[[goal]]
figure = "cell_area_um2"
max = 13161.9

[[goal]]
figure = "power_mw"
max = 133.60
