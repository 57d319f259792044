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

# SRAM CLOCK BRANCHES
# A level whose settings give SRAM_HOLD_AIM sizes each SRAM's branch from the hold check at
# FF; otherwise each SRAM is hung beside the nearest leaf of its gate's tree.
if {[info exists ::env(SRAM_HOLD_AIM)]} {
  # SRAMS ON THEIR ROOT GATE'S TREE
  # Each SRAM clock pin stays on its root gate's own net, above every clock gate that
  # synthesis added: the registers that write a macro and those that read it sit under
  # different gates that are never open in the same cycle. A branch of strong buffers runs
  # from beside a net of the buffer tree below the root gate (or the root gate's own net) to
  # the pin, with delay cells ahead of it where hold allows. The SRAMs have a typical view only, used at both corners, while the tree's delays shrink
  # by about 0.58 from SS to FF, so the branch is sized from the hold check at FF: the pin
  # takes the latest clock at which hold at FF into it keeps SRAM_HOLD_AIM ps on the
  # placement's wires, and the write setup at SS is reported on the same view. Both are
  # estimates until the routed layout is timed.
  read_modes 1
  estimate_parasitics -placement

  # Nets of the buffer tree below a net, each with its level below it.
  proc buffer_tree {net level} {
    set found [list [list $net $level]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # Branches already built for other SRAMs are no part of the tree.
      if {[regexp {^BUF} [[$inst getMaster] getName]] && ![regexp {_clock_(buffer|branch[0-9]+|delay[0-9]+)$} [$inst getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          set found [concat $found [buffer_tree $output [expr {$level + 1}]]]
        }
      }
    }
    return $found
  }

  # Worst hold slack at FF in both modes and worst setup slack at SS into a macro's inputs.
  proc sram_slacks {inst_name} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
      if {[get_name [get_property $pin liberty_port]] ne $::env(SRAM_CLOCK_PIN)} {
        lappend pins $pin
      }
    }
    set hold 1e9
    foreach scene {func_fast shift_fast} {
      foreach path [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
    }
    set setup 1e9
    foreach path [find_timing_paths -to $pins -path_delay max -scenes func_slow -group_path_count 1] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
    if {$hold == 1e9 || $setup == 1e9} {
      error "no timed path into the inputs of $inst_name"
    }
    return [list $hold $setup]
  }

  set dbu [$block getDbUnitsPerMicron]
  set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set tap_master [[ord::get_db] findMaster $::env(SRAM_BRANCH_BUFFER)]
  set hung 0
  foreach entry $sram_pins {
    lassign $entry iterm net_name
    set macro [$iterm getInst]
    set macro_name [$macro getName]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
      error "clock net $net_name of $macro_name is gone after the tree"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    # The nearest net of each level, from the root gate's own net down.
    set nearest [dict create]
    foreach candidate [buffer_tree $root 0] {
      lassign $candidate net level
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {![dict exists $nearest $level] || $distance < [lindex [dict get $nearest $level] 1]} {
        dict set nearest $level [list $net $distance]
      }
    }
    # Levels from SRAM_BRANCH_MIN_LEVEL down: a branch on the root gate's own net loads the
    # gate, which is weaker than the tree's buffers, and makes every register below it later.
    set levels {}
    foreach level [lsort -integer -decreasing [dict keys $nearest]] {
      if {$level >= $::env(SRAM_BRANCH_MIN_LEVEL)} {
        lappend levels $level
      }
    }
    if {[llength $levels] == 0} {
      error "no level of the tree below $net_name reaches SRAM_BRANCH_MIN_LEVEL for $macro_name"
    }
    set name "[string map {. _} $macro_name]_clock"
    # The branch: strong buffers from beside the feed net's driver to the macro's pin, one
    # every SRAM_BRANCH_SPACING um along the way, so that the wire loads neither the tree nor
    # a single cell; delay cells go ahead of the first.
    proc branch_distance {feed} {
      upvar pin_x pin_x pin_y pin_y dbu dbu
      lassign [[$feed getFirstDriverInst] getLocation] x0 y0
      expr {double(abs($pin_x - $x0) + abs($pin_y - $y0)) / $dbu}
    }
    proc build_branch {feed count} {
      upvar name name iterm iterm block block tap_master tap_master dbu dbu pin_x pin_x pin_y pin_y
      lassign [[$feed getFirstDriverInst] getLocation] x0 y0
      set distance [expr {double(abs($pin_x - $x0) + abs($pin_y - $y0)) / $dbu}]
      set cells {}
      set nets {}
      set input_net $feed
      for {set index 0} {$index < $count} {incr index} {
        # Along the way: first across, then up or down.
        set along [expr {double($index) / $count * (abs($pin_x - $x0) + abs($pin_y - $y0))}]
        set across [expr {abs($pin_x - $x0)}]
        if {$along <= $across} {
          set x [expr {$x0 + ($pin_x > $x0 ? 1 : -1) * $along}]
          set y $y0
        } else {
          set x $pin_x
          set y [expr {$y0 + ($pin_y > $y0 ? 1 : -1) * ($along - $across)}]
        }
        set suffix [expr {$index == $count - 1 ? "buffer" : "branch$index"}]
        set cell [odb::dbInst_create $block $tap_master ${name}_$suffix]
        if {$index == $count - 1} {
          set net [odb::dbNet_create $block ${name}_net]
          $iterm connect $net
        } else {
          set net [odb::dbNet_create $block ${name}_branch${index}_net]
        }
        $net setSigType CLOCK
        [$cell getFirstInput] connect $input_net
        [$cell getFirstOutput] connect $net
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
        lappend cells $cell
        lappend nets $net
        set input_net $net
      }
      return [list $cells $nets $distance]
    }
    proc remove_branch {branch} {
      upvar iterm iterm
      lassign $branch cells nets
      $iterm disconnect
      foreach cell $cells {
        odb::dbInst_destroy $cell
      }
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
    # The latest level at which hold at FF keeps the aim, else the highest allowed. At
    # each level the branch takes the number of buffers, one more at a time up to one every
    # SRAM_BRANCH_SPACING um, that gives the most hold.
    proc best_branch {feed} {
      upvar name name iterm iterm block block tap_master tap_master dbu dbu pin_x pin_x pin_y pin_y macro_name macro_name
      set most [expr {max(1, int(ceil([branch_distance $feed] / $::env(SRAM_BRANCH_SPACING))))}]
      set best ""
      for {set count 1} {$count <= $most} {incr count} {
        set branch [build_branch $feed $count]
        estimate_parasitics -placement
        lassign [sram_slacks $macro_name] hold setup
        puts [format "%s: %s, %d buffers over %.0f um: hold at FF %.1f ps, setup at SS %.1f ps" \
          $macro_name [$feed getName] $count [lindex $branch 2] $hold $setup]
        remove_branch $branch
        if {$best ne "" && $hold <= [lindex $best 1]} {
          break
        }
        set best [list $count $hold]
      }
      return $best
    }
    set chosen ""
    foreach level $levels {
      set feed [lindex [dict get $nearest $level] 0]
      lassign [best_branch $feed] count hold
      if {$hold >= $::env(SRAM_HOLD_AIM)} {
        set chosen $level
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex $levels end]
      set feed [lindex [dict get $nearest $chosen] 0]
      lassign [best_branch $feed] count hold
    }
    set branch [build_branch $feed $count]
    # Delay cells between the feed and the branch's first buffer, one at a time, while hold at
    # FF keeps the aim.
    set first [lindex $branch 0 0]
    set delays {}
    set tail_net $feed
    while {[llength $delays] < $::env(SRAM_DELAY_CELLS_MAX)} {
      set index [llength $delays]
      set cell [odb::dbInst_create $block $delay_master ${name}_delay$index]
      set cell_net [odb::dbNet_create $block ${name}_delay${index}_net]
      $cell_net setSigType CLOCK
      [$first getFirstInput] disconnect
      [$cell getFirstInput] connect $tail_net
      [$cell getFirstOutput] connect $cell_net
      [$first getFirstInput] connect $cell_net
      $cell setLocation {*}[$first getLocation]
      $cell setPlacementStatus PLACED
      estimate_parasitics -placement
      lassign [sram_slacks $macro_name] trial_hold trial_setup
      if {$trial_hold < $::env(SRAM_HOLD_AIM)} {
        [$first getFirstInput] disconnect
        [$first getFirstInput] connect $tail_net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $cell_net
        break
      }
      lappend delays $cell
      set tail_net $cell_net
    }
    estimate_parasitics -placement
    lassign [sram_slacks $macro_name] hold setup
    puts [format "SRAM branch %s: on %s at level %d of %s, %d buffers, %d delay cells, hold at FF %.1f ps, write setup at SS %.1f ps (estimates)" \
      $macro_name [$feed getName] $chosen $net_name [llength [lindex $branch 0]] [llength $delays] $hold $setup]
    incr hung
  }
  puts "SRAM clock pins on their root gates' trees: $hung"

  # ROOT GATES WITH BRANCHES
  # A branch on a root gate's own net loads the gate, which is weaker than the tree's buffers.
  # Each root gate that feeds a branch takes ROOT_GATE_CELL, the same gate at a larger size,
  # so that the registers below it keep about the arrival that the tree was built for.
  if {[info exists ::env(ROOT_GATE_CELL)]} {
    set gate_master [[ord::get_db] findMaster $::env(ROOT_GATE_CELL)]
    if {$gate_master eq "NULL"} {
      error "no cell $::env(ROOT_GATE_CELL) for the root gates"
    }
    foreach inst [$block getInsts] {
      if {![string match $::env(ROOT_GATES) [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set loads 0
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match *_clock_* [[$iterm getInst] getName]]} {
          incr loads
        }
      }
      if {$loads > 0} {
        $inst swapMaster $gate_master
        puts "root gate [$inst getName] feeds $loads SRAM branches: now $::env(ROOT_GATE_CELL)"
      }
    }
    estimate_parasitics -placement
    foreach entry $sram_pins {
      set macro_name [[lindex $entry 0] getInst]
      lassign [sram_slacks [$macro_name getName]] hold setup
      puts [format "SRAM %s with the root gates resized: hold at FF %.1f ps, write setup at SS %.1f ps (estimates)" \
        [$macro_name getName] $hold $setup]
    }
  }
} else {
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
}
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
hold_cells 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_repair_args
hold_cells 0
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
