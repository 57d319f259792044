// Two-state models of the kit's integrated clock gates for netlist simulation in Verilator.

// The Liberty views describe these cells by a state table, which a Liberty reader
// leaves out, so every size and flavour that the layout may pick is defined here.
`define CLOCK_GATE_MODEL(NAME) \
module NAME (input CLK, input ENA, input SE, output GCLK); \
  reg open; \
  always_latch \
    if (!CLK) \
      open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`define CLOCK_GATE_SIZES(FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx2_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx2p67DC_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx3_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx4_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx4DC_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx5_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx5p33DC_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx6p67DC_ASAP7_75t_``FLAVOUR) \
`CLOCK_GATE_MODEL(ICGx8DC_ASAP7_75t_``FLAVOUR)

`CLOCK_GATE_SIZES(R)
`CLOCK_GATE_SIZES(L)
`CLOCK_GATE_SIZES(SL)
