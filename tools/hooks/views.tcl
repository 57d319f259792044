# INPUTS ONE BY ONE
# The router's timer reads the inputs of a gate that carry one signal as switching
# together, which makes such a gate slower; the sign-off timer reads them one by one. A
# level whose settings give VIEW_INPUTS_ONE_BY_ONE = 1 has its timing models written as the
# sign-off timer reads the flat netlist, so that a top reads the block's ports as flat
# timing would.
if {[info exists ::env(VIEW_INPUTS_ONE_BY_ONE)] && $::env(VIEW_INPUTS_ONE_BY_ONE)} {
  set_joint_inputs 0
  puts "views: inputs of a gate that carry one signal are timed one by one"
}
