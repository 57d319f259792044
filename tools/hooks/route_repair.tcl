# REPAIR ON EXTRACTED WIRES
# Setup and hold are repaired again on the routed wires at both corners, and the nets that
# the repair touched are routed anew.
set routed_options {}
if {$hold_repair_args ne ""} {
  lappend routed_options -hold_args $hold_repair_args
}
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] {*}$routed_options
