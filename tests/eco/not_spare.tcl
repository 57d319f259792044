# expect: is not a free spare cell
# A working gate of the read-data logic named as a spare.
eco_use _049686_ {A _017622_ Y eco_bad}
