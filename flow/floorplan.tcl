source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# CORE SIZE
# Plain flops are counted at the area of the scan flop that replaces them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twin [dict create]
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $name -> base corner] && [dict exists $scan_twin $base]} {
    set master [$db findMaster [dict get $scan_twin $base]$corner]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set site_width 0.054
set row_height 0.270
set ref_master [$db findMaster fakeram_256x128]
set ref_width [expr {double([$ref_master getWidth]) / $dbu}]
set ref_height [expr {double([$ref_master getHeight]) / $dbu}]
set halo $::env(MACRO_HALO)
set least_height [expr {2 * $ref_height + 2 * $halo + $::env(ROW_MIN_WIDTH)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {max($core_width * $::env(CORE_ASPECT_RATIO), $least_height)}]
set core_width [expr {$core_area / $core_height}]

# A frozen outline, once set, wins over the size derived from the netlist.
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $cell_area $macro_area $core_width $core_height $rows $sites]

# OUTLINE
set margin $::env(CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
initialize_floorplan -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" \
  -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/floorplan.tcl]} {
  source $::env(HOOK_DIR)/floorplan.tcl
}

# REFERENCE BUFFERS
# A 2x2 array on the west edge: reference 0 south, reference 1 north, the low
# half of each word in the west column. The west column is mirrored so that
# both columns turn their pins to the channel between them. Macro rows stand
# on the 48 nm M4 pitch, so that the pins lie on tracks.
set channel $::env(REF_CHANNEL)
set west_x $core_x0
set east_x [expr {$core_x0 + $ref_width + $channel}]
set south_y $core_y0
set north_y [expr {floor(($core_y1 - $ref_height) / 0.048) * 0.048}]
set ref_places [list \
  $::env(REF0_LO) $west_x $south_y MY \
  $::env(REF0_HI) $east_x $south_y R0 \
  $::env(REF1_LO) $west_x $north_y MY \
  $::env(REF1_HI) $east_x $north_y R0]

# MASK BUFFERS
# Stacked in the north-east corner, pins facing west into the core.
set mask_master [$db findMaster fakeram7_256x32]
set mask_width [expr {double([$mask_master getWidth]) / $dbu}]
set mask_height [expr {double([$mask_master getHeight]) / $dbu}]
set mask_x [expr {$core_x1 - $mask_width}]
set mask0_y [expr {floor(($core_y1 - $mask_height) / 0.048) * 0.048}]
set mask1_y [expr {floor(($mask0_y - $::env(MASK_GAP) - $mask_height) / 0.048) * 0.048}]
set mask_places [list \
  $::env(MASK0) $mask_x $mask0_y R0 \
  $::env(MASK1) $mask_x $mask1_y R0]

foreach {pattern x y orient} [concat $ref_places $mask_places] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}

# KEEP-OUTS
# A placement blockage over each macro and its halo keeps the global placer
# out of the strip that the pins and the macro grid need.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# ROOT CLOCK GATES
# The units' root gates are held in a small region at the centre of the core,
# near the clock root, so that the stall enable reaches them early and within
# the budget of the plan. Fine gates that synthesis adds stay with their flops.
set clk_net [[$block findBTerm clk] getNet]
set root_side [expr {round($::env(ROOT_GATE_REGION) * $dbu / 2)}]
set centre_x [expr {round(($core_x0 + $core_x1) / 2 * $dbu)}]
set centre_y [expr {round(($core_y0 + $core_y1) / 2 * $dbu)}]
set region [odb::dbRegion_create $block root_gates]
odb::dbBox_create $region [expr {$centre_x - $root_side}] [expr {$centre_y - $root_side}] \
  [expr {$centre_x + $root_side}] [expr {$centre_y + $root_side}]
$region setRegionType INCLUSIVE
set root_gates 0
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(ROOT_GATES) [$inst getName]]} {
    $region addInst $inst
    incr root_gates
  }
}
if {$root_gates == 0} {
  error "no root clock gate matches $::env(ROOT_GATES)"
}
puts "root clock gates held at the centre: $root_gates"

# ROWS AND TAPS
# Rows within the halo of a macro are cut, and row pieces narrower than
# ROW_MIN_WIDTH are dropped, because the tap rule cannot be met in them.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# PINS
set south_pins [get_ports {clk rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready
  hreadyout hresp hrdata* scan_*}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set cmd_start [expr {$core_x0 + $::env(CMD_PIN_START) * $core_width}]
set mask_start [expr {$mask_x - $::env(MASK_PIN_LEAD)}]
set mask_end [expr {$core_x1 - 0.5}]
if {![info exists ::env(NORTH_PIN_SPREAD)]} {
  set_io_pin_constraint -pin_names [get_ports cmd_*] -region top:$cmd_start-$mask_start
  set_io_pin_constraint -pin_names [get_ports mask_*] -region top:$mask_start-$mask_end
}

suppress_message PPL 70

# The clock enters at the middle of the south edge, below the clock root.
place_pin -pin_name clk -layer [lindex $::env(PIN_VER_LAYERS) 0] -location "[expr {$die_x1 / 2.0}] 0" \
  -force_to_die_boundary

# Reference ports are spread evenly along the west edge, alternating M4 and M6.
set ref_ports {ref_valid ref_ready ref_sel ref_last}
foreach group {ref_addr* ref_data*} {
  set names {}
  foreach port [get_ports $group] {
    lappend names [get_name $port]
  }
  set ref_ports [concat $ref_ports [lsort -dictionary $names]]
}
set pitch [expr {($die_y1 - 4.0) / [llength $ref_ports]}]
set index 0
foreach name $ref_ports {
  set layer [lindex $::env(PIN_HOR_LAYERS) [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location "0 [expr {2.0 + ($index + 0.5) * $pitch}]" \
    -force_to_die_boundary
  incr index
}
# The prediction port is spread over its span at mid-height of the east edge, alternating
# M4 and M6. The pin placer bunched it into a quarter of the span when it was only
# constrained to the region.
set pred_ports {pred_valid pred_ready pred_last}
set names {}
foreach port [get_ports pred_data*] {
  lappend names [get_name $port]
}
set pred_ports [concat $pred_ports [lsort -dictionary $names]]
set pitch [expr {double($::env(PRED_PIN_SPAN)) / [llength $pred_ports]}]
set pred_start [expr {$die_y1 / 2.0 - $::env(PRED_PIN_SPAN) / 2.0}]
set index 0
foreach name $pred_ports {
  set layer [lindex $::env(PIN_HOR_LAYERS) [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location "$die_x1 [expr {$pred_start + ($index + 0.5) * $pitch}]" \
    -force_to_die_boundary
  incr index
}

# Where NORTH_PIN_SPREAD is set, the command and mask ports are spread over their stretches
# of the north edge in the same way, alternating M5 and M7, in place of the regions above.
if {[info exists ::env(NORTH_PIN_SPREAD)]} {
  foreach {group low high} [list cmd $cmd_start $mask_start mask $mask_start $mask_end] {
    set names {}
    foreach port [get_ports ${group}_data*] {
      lappend names [get_name $port]
    }
    set ports [concat ${group}_valid ${group}_ready [lsort -dictionary $names]]
    set pitch [expr {($high - $low) / [llength $ports]}]
    set index 0
    foreach name $ports {
      set layer [lindex $::env(PIN_VER_LAYERS) [expr {$index % 2}]]
      place_pin -pin_name $name -layer $layer -location "[expr {$low + ($index + 0.5) * $pitch}] $die_y1" \
        -force_to_die_boundary
      incr index
    }
  }
}

place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) -corner_avoidance 2

# DROP-IN PINS
if {[info exists ::env(PIN_SHAPES_LEF)]} {
  source $flow_dir/pin_shapes.tcl
}

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# POWER GRID
source $flow_dir/pdn.tcl

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
