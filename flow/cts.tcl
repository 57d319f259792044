source [file join [file dirname [info script]] common.tcl]

read_db $build/3_place.odb
source $flow_dir/scenes.tcl
read_modes 0
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Options of the tree builder that only the router has come from the hook.
set tree_options {}
if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/cts.tcl]} {
  source $::env(HOOK_DIR)/cts.tcl
}

# CLOCK WIRES
# Clock nets above the leaves run on M5 to M7, and are estimated on M5, whose resistance
# is well below the platform's default for clock wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_CLOCK_LAYERS)
set_wire_rc -clock -layer [lindex [split $::env(CTS_CLOCK_LAYERS) -] 0]
file mkdir $build/reports

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the registers that feed them. Their clock pins are taken off the tree here and hung on
# the register tree of their own gate once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  lappend sram_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# TREE
# The clock enters at the middle of the south edge. The tree builder buffers the trunk to
# the root gates at the centre and builds a subtree below each gate. It puts a root buffer
# on every gated net as well, so it gets a list to size them by load. A single BUFx16f as
# root buffer landed on some 1,400 gated nets of eight flops or fewer.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none {*}$tree_options
report_cts

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer beside its clock pin, driven by the net that feeds the nearest
# leaf buffer below the same gate, so that it sees the latency of the registers around it.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        set leaves [concat $leaves [tree_leaves $output]]
      }
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set hung 0
foreach entry $sram_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "clock net $net_name of [[$iterm getInst] getName] is gone after the tree"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e18
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstDriverInst]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree below $net_name for [[$iterm getInst] getName]"
  }
  set driver [$best getFirstDriverInst]
  set driver_master [$driver getMaster]
  if {[regexp {^(BUF|INV)} [$driver_master getName]]} {
    set feed [[$driver getFirstInput] getNet]
    set name "[string map {. _} [[$iterm getInst] getName]]_clock"
    set buffer [odb::dbInst_create $block $driver_master ${name}_buffer]
    set branch [odb::dbNet_create $block ${name}_net]
    [$buffer getFirstInput] connect $feed
    [$buffer getFirstOutput] connect $branch
    $iterm connect $branch
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    $branch setSigType CLOCK
    puts [format "%s: clock buffer %s (%s) beside its pin, fed like %s at %.1f um" \
      [[$iterm getInst] getName] [$buffer getName] [$driver_master getName] [$driver getName] \
      [expr {double($best_distance) / $dbu}]]
  } else {
    $iterm connect $best
    puts "[[$iterm getInst] getName]: on [$best getName] of [$driver getName]"
  }
  incr hung
}
puts "SRAM clock pins hung on the register tree: $hung"
global_connect
detailed_placement
check_placement

# TRUNK RULE
# The nets from the clock port to the root gates carry every edge of the core, so they are
# routed at double spacing.
proc trunk_nets {net gate_pattern} {
  set found {}
  set reaches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $gate_pattern [$inst getName]]} {
      set reaches 1
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set below [trunk_nets [[$inst getFirstOutput] getNet] $gate_pattern]
      if {[llength $below] > 0} {
        set found [concat $found $below]
        set reaches 1
      }
    }
  }
  if {$reaches} {
    lappend found $net
  }
  return $found
}
create_ndr -name clock_trunk -spacing *2
set trunk [trunk_nets [[$block findBTerm clk] getNet] $::env(ROOT_GATES)]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets at double spacing: [llength $trunk]"

# TIMING REPAIR
# The constraints are read again with the tree built, so that the port budgets count from
# the mean arrival at the registers. Setup is repaired at the slow corner and hold at both,
# in both modes, the shift paths of the scan chains included.
read_modes 1
estimate_parasitics -placement
report_scenes tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {[info exists ::env(PORT_HOLD_PORTS)]} {
  source $flow_dir/port_hold.tcl
}
report_hold_misses cts $::env(HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_repair_args
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_scenes cts
report_clock_skew
report_clock_latency
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes func_fast -format full_clock_expanded -digits 1
report_cells cts
report_design_area
write_db $build/4_cts.odb
write_def $build/4_cts.def
