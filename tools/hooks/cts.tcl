# SKEW BOUND
# The tree builder spends skew on data paths unless it is bounded, and the port registers
# must stay close to the mean arrival.
lappend tree_options -max_skew $::env(CTS_MAX_SKEW)
