# ID 0x5742_0201 ON RELEASE 2.2'S LAYOUT
# The ID reads 0x5742_0100 in release 2.2. Bits 0 and 9 are set and bit 8 cleared while ID
# is read. _017622_ is low exactly then (an accepted, legal read at 0x014 outside reset), so
# each register's new input is its old one with that select merged in:
#   hrdata[0] = old | id_read   NAND2 of the old inverter's input and _017622_
#   hrdata[9] = old | id_read   inverter on the old input, then NAND2 with _017622_
#   hrdata[8] = old & ~id_read  NOR2 of the old inverter's input and id_read
# The gates are the spares of cluster 0_3, about 10 um above the read-data registers.

# SELECT
eco_use spare_0_3_invx2_0 {A _017622_ Y eco_id_read}

# HRDATA[0]
eco_use spare_0_3_nand2x1_0 {A _017591_ B _017622_ Y eco_hrdata0_next}
eco_connect {u_core.u_regs.u_ahb_regs.hrdata[0]$_SDFF_PP0_} D eco_hrdata0_next

# HRDATA[9]
eco_use spare_0_3_invx1_0 {A _017625_ Y eco_hrdata9_next_n}
eco_use spare_0_3_nand2x1_1 {A eco_hrdata9_next_n B _017622_ Y eco_hrdata9_next}
eco_connect {u_core.u_regs.u_ahb_regs.hrdata[9]$_SDFF_PP0_} D eco_hrdata9_next

# HRDATA[8]
eco_use spare_0_3_nor2x1_0 {A _017623_ B eco_id_read Y eco_hrdata8_next}
eco_connect {u_core.u_regs.u_ahb_regs.hrdata[8]$_SDFF_PP0_} D eco_hrdata8_next
