# Gostyn-ECC 1.25 GHz grade, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in functional mode, which keeps every wrapper's write enable and every clock gate's test override off.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% either way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set host_inputs [get_ports {host_req_valid host_req_write host_req_addr[*] host_req_tag[*] host_req_wdata[*] host_req_wmeta[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_tag[*] host_rsp_rdata[*] host_rsp_rmeta[*] host_rsp_status[*]}]
set dfi_inputs [get_ports {dfi_req_ready dfi_rd_valid dfi_rd_tag[*] dfi_rd_data[*]}]
set dfi_outputs [get_ports {dfi_req_valid dfi_req_write dfi_req_addr[*] dfi_req_tag[*] dfi_req_wdata[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports {scan_in[31]}]
set ring_scan_outputs [get_ports {scan_out[31]}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Transaction queue side
set_input_delay {*}$core_reference -max 355 $host_inputs
set_input_delay {*}$core_reference -min 0 $host_inputs
set_output_delay {*}$core_reference -max 355 $host_outputs
set_output_delay {*}$core_reference -min 0 $host_outputs

# DFI data adapter side
set_input_delay {*}$core_reference -max 440 $dfi_inputs
set_input_delay {*}$core_reference -min 0 $dfi_inputs
set_output_delay {*}$core_reference -max 440 $dfi_outputs
set_output_delay {*}$core_reference -min 0 $dfi_outputs

# Register ring
set_input_delay {*}$ring_reference -max 2250 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2250 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Scan pins take the host budget on their chain's clock: chain 31 holds the ring flops, chains 0 to 30 the core's.
set_input_delay {*}$core_reference -max 355 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 355 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$ring_reference -max 355 $ring_scan_inputs
set_input_delay {*}$ring_reference -min 0 $ring_scan_inputs
set_output_delay {*}$ring_reference -max 355 $ring_scan_outputs
set_output_delay {*}$ring_reference -min 0 $ring_scan_outputs

# Resets
# rst_n and ring_rst_n are asynchronous and each enters its own domain only through a two-flop synchronizer.
# The wire to the first stage is bounded to one core cycle, and its hold check is dropped because the edge has no clock.
# Each gets a zero input delay on its own clock only so that the timer starts paths at it.
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$ring_reference 0 [get_ports ring_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring handshake
# clk and ring_clk are asynchronous and meet only in the ring node's four-phase handshake, whose request and
# acknowledge levels are synchronized and whose data is held until the far side has seen the level.
# The data is bounded to one core cycle so that it settles before the synchronized level can select it.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the two clocks has no fixed edge relation to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
