include = "signoff/waterbuck_mcp_l3_1g25.limits.toml"
design = "design_l3_1g25.json"

[vars]
build = "build/waterbuck_mcp_l3_1g25"  # signoff run ... -D build=FOLDER judges another build of the flow
frozen = "build/waterbuck_mcp_l3"      # the three-lane macro's build, whose footprint the grade keeps

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# DROP-IN FOOTPRINT
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade replaces the three-lane macro in the same floorplan, so its ports, pin shapes, pin order and outline stay the three-lane macro's; its cells, placement and wiring are its own"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_l3_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to hclk flops"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "ref_data[240]", "ref_data[241]", "ref_data[242]", "ref_data[243]", "ref_data[244]", "ref_data[245]", "ref_data[246]", "ref_data[247]", "ref_data[248]", "ref_data[249]", "ref_data[250]", "ref_data[251]", "ref_data[252]", "ref_data[253]", "ref_data[254]", "ref_data[255]"]
reason = "an AHB-Lite register slave tells NONSEQ from SEQ by neither, the registers have no field above bit 6, and a reference word holds 24 samples in bits 239:0"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_rst_sync.meta"]
reason = "the core reset is asserted asynchronously and synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.hresetn_q", "u_core.u_rst_sync.rst_out"]
reason = "each domain sees the other's reset level through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.u_settings_cdc.request", "u_core.u_regs.u_settings_cdc.acknowledge", "u_core.u_regs.u_status_cdc.request", "u_core.u_regs.u_status_cdc.acknowledge"]
reason = "toggled request and acknowledge of the settings and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_settings_cdc.word"]
reason = "held settings word, taken when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_status_cdc.snapshot"]
reason = "held status word, captured when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_core.u_regs.*"]
to = ["scan_out"]
reason = "in shift mode the tester drives clk and hclk in phase at 5 ns, and a chain that ends on an hclk flop reaches scan_out, which the shift constraints time on clk"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views_l3_1g25/waterbuck_mcp_l3.lef"
built = "$build/views/waterbuck_mcp_l3.lef"

[[rebuilt]]
committed = "views_l3_1g25/waterbuck_mcp_l3_ss.lib"
built = "$build/views/waterbuck_mcp_l3_ss.lib"

[[rebuilt]]
committed = "views_l3_1g25/waterbuck_mcp_l3_ff.lib"
built = "$build/views/waterbuck_mcp_l3_ff.lib"
