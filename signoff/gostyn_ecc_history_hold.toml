# Gostyn-ECC release 1.4 sign-off configuration: CONTROL.history_hold in metal alone on 1.3
# 1.4 is 1.3's routed database with spare cells connected and only the touched nets routed
# again, judged by the grade's limits, bumps, common settings and modes. Its function is the
# copy with 1.4's patches, whose synthesis is the reference of the equivalence.
include = ["signoff/gostyn_ecc.limits.toml", "signoff/bumps.toml", "signoff/gostyn_ecc.common.toml"]
name = "gostyn_ecc-history-hold"
design = "build/history_hold/design.json"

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
synth = "build/history_hold/synth/gostyn_ecc/gostyn_ecc.v"
def = "build/history_hold/final/gostyn_ecc.def"
gds = "build/history_hold/final/gostyn_ecc.gds"

# Metal only: 1.3's routed database is the start, and its cells and fill, pins and outline stay.
[frozen]
start = "build/recovery/final/gostyn_ecc.def"
keep = ["base_layers", "pins", "outline"]
reason = "1.4 is a functional change made in metal alone through the spare cells, so 1.3's base layers stand and only its wiring changes, in 1.3's slot."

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
