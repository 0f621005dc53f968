# Gostyn-ECC sign-off settings common to every release
# The modes and their SDCs follow each release's clock, so they stand in each release's own
# configuration: included files add up and cannot override one another.

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Ports that the specification gives no budget
# The resets are bounded by set_max_delay, and their input delay only anchors the timer.
[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped to scan flops after the floorplan and stitched into 32 chains after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en is held by the tester for the whole of each mode: low in func and high in shift"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_level*"]
reason = "Request level of the four-phase handshake, into the core through u_ring_node.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_block.csr_ack*", "u_core_reset.second_stage*"]
reason = "Acknowledge level and the core's synchronized reset, into the ring domain through u_ack_sync and u_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write*", "u_ring_node.request_addr*", "u_ring_node.request_data*"]
reason = "Request fields are loaded with the rising request level and held until it falls; the core reads them only after the synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_csr_block.csr_rsp_data*"]
reason = "Read data is loaded before the acknowledge level rises and held until the request falls; the ring node takes it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each asynchronous reset enters its own domain through reset_sync, a two-flop synchronizer, and reaches nothing else"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In shift the reset synchronizers' second stages are scan flops that take scan_in, and the tester holds both resets inactive"

[power]
mode = "func"
