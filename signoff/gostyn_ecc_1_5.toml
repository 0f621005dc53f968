# Gostyn-ECC release 1.5 sign-off configuration
# A new layout of the RTL in rtl/ at 800 ps: the grade's synthesis, floorplan, spare islands
# and placement settings, and 1.3's clock tree, repair and routing settings, with the
# grade's limits, bumps, common settings and modes. The mean arrival and input hold targets
# stand in the own checks.
include = ["signoff/gostyn_ecc.limits.toml", "signoff/bumps.toml", "signoff/gostyn_ecc.common.toml"]
name = "gostyn_ecc-1.5"
design = "build/grade/design.json"

# The constraint audit needs three times the default time-outs.
patience = 3

# Modes at 800 ps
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

# Drop-in: 1.4's routed layout, rebuilt at the commit where its build runs, is the start,
# and its pins and outline stay.
[frozen]
start = "build/reference_1_4/gostyn_ecc.def"
keep = ["pins", "outline"]
reason = "1.5 replaces 1.4 in the same slot, so the top's floorplan and wiring to the block stay as they are."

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
