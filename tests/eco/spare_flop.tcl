# expect: spare flops stay free
eco_use spare_0_3_sdfhx1_0 {D _017622_}
