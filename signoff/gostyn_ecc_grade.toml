# Gostyn-ECC release 1.2 sign-off configuration: the 1.25 GHz grade of release 1.1
# The grade is a new layout of 1.1's function at 800 ps in the same slot, with the same
# limits, bumps and common settings as both earlier releases.
include = ["signoff/gostyn_ecc.limits.toml", "signoff/bumps.toml", "signoff/gostyn_ecc.common.toml"]
name = "gostyn_ecc-grade"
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
def = "build/grade/final/gostyn_ecc.def"
gds = "build/grade/final/gostyn_ecc.gds"

# Drop-in: 1.1's routed database is the start, and its pins and outline stay.
[frozen]
start = "build/eco/final/gostyn_ecc.def"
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
