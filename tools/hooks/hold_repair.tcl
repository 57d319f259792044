# HOLD REPAIR
# Where the level's settings give HOLD_PAD_MISSED_ONLY = 1, the hold repair pads only the
# ends that miss its margin and keeps nothing in hand at ends that meet it. Every stage's
# hold repair, the one on routed wires included, takes these options.
if {[info exists ::env(HOLD_PAD_MISSED_ONLY)] && $::env(HOLD_PAD_MISSED_ONLY)} {
  lappend hold_repair_args -hold_missed_only
}
