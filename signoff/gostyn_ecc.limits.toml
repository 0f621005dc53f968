# Gostyn-ECC limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

# core clock at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# transaction queue side
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# DFI data adapter side
[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeram7_256x32 = 2.0 }

# one line a cycle each way at 888 ps
[[goal]]
figure = "bench_write_gbps"
min = 72.0

[[goal]]
figure = "bench_read_gbps"
min = 72.0

# DFI read data to host return, through the buffer
[[goal]]
figure = "bench_read_latency_cycles"
max = 10

# outline fixed at RTL freeze: 236.52 x 118.26 um, 2:1, from 52% utilization
[[goal]]
figure = "die_area_um2"
max = 27971
