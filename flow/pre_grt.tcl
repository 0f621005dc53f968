# Estimates and the horizontal capacity for the congested channels

source [file join [file dirname [info script]] tool_steps.tcl]

tool_step forecast_estimates

# The channel between the table macros and the rows under the DFI pins exceed the
# stock 25% adjustment on M2, M4 and M6 alone, while those layers stay under half used.
foreach {layer adjustment} $::env(GRT_HORIZONTAL_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
