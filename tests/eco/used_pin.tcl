# expect: is already used
# The second use of a spare input that the first line has taken.
eco_use spare_0_3_nand2x1_0 {A _017591_ Y eco_bad}
eco_use spare_0_3_nand2x1_0 {A _017622_}
