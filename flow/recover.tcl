source [file join [file dirname [info script]] common.tcl]

# The stage holds paths to a setup margin of its own, above the flow's, because its result
# is judged on the sign-off timing.
if {![info exists ::env(RECOVER_SETUP_MARGIN)] || ![string is double -strict $::env(RECOVER_SETUP_MARGIN)]} {
  error "RECOVER_SETUP_MARGIN must give the setup margin of the recovery in ps"
}
set margin $::env(RECOVER_SETUP_MARGIN)
# A margin below the repair's own would give back slack that the repair was set to keep.
if {$margin < $::env(SETUP_MARGIN)} {
  error "RECOVER_SETUP_MARGIN ($margin ps) is below the flow's setup margin ($::env(SETUP_MARGIN) ps)"
}
set hold_margin $::env(HOLD_MARGIN)
set start_time [clock seconds]

read_db $build/5_route.odb
source $flow_dir/scenes.tcl
read_modes 1
source $platform/setRC.tcl
# Only masters of equal footprint change, so the route's extraction stays valid. The
# constraints are read again with it, because the port budgets count from the clock
# arrival at the registers, and that wants the clock tree's own wires.
read_spef $build/5_route.spef
read_modes 1
file mkdir $build/reports
set block [ord::get_db_block]
set db [ord::get_db]

# MEASURES
proc leakage {} {
  with_output_to_variable text {report_power -scene func_slow -digits 4}
  foreach group {Total Macro} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)]} {
      error "no $group leakage in the power report"
    }
  }
  list [expr {$watts(Total) * 1e3}] [expr {($watts(Total) - $watts(Macro)) * 1e3}]
}

proc endpoint_slacks {scene} {
  lmap path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {get_property $path slack}
}

proc cell_slack {pins} {
  set setup Inf
  set hold Inf
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

proc limit_violations {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc limit_violators {} {
  with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}

proc clock_arrivals {} {
  set arrivals {}
  # Spare flops have their clock pins tied, and no clock reaches them.
  foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

proc placement {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
      [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
  }
  return $placed
}

# BEFORE
report_scenes recover_before
report_cells recover_before
lassign [leakage] total_before cells_before
puts [format "recover_before leakage at SS: %.4f mW, standard cells %.4f mW" $total_before $cells_before]
set worst_before {}
set slacks_before {}
foreach scene {func_slow shift_slow} {
  dict set slacks_before $scene [endpoint_slacks $scene]
  dict set worst_before $scene [tcl::mathfunc::min {*}[dict get $slacks_before $scene]]
}
set violations_before [limit_violations]
set violators_before [limit_violators]
puts "recover_before slew, capacitance and fanout violations: $violations_before"
set arrivals_before [clock_arrivals]
set placed_before [placement]

# PORT REGISTERS
# The registers next to a port, as the clock report finds them in functional mode.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes func_slow \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] $cell
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes func_slow \
                -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} {
    dict set port_registers [get_full_name $cell] $cell
  }
}

# CLOCK NETWORK
# Nets marked as clock, and every net reached from a clock source through buffers,
# inverters and clock gates.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets $net 1
  }
}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend pending [$port getNet]
    }
  }
}
set visited {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# A register swapped to another flavour changes the load on its leaf of the tree by a few
# hundredths of a femtofarad, so the registers on the leaves of the port registers keep
# theirs, and the port registers keep their clock arrival.
set port_leaves {}
foreach cell [dict values $port_registers] {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[dict exists $clock_nets [$iterm getNet]]} {
      dict set port_leaves [$iterm getNet] 1
    }
  }
}

# The port budgets count from the mean clock arrival at the registers, which sign-off finds
# on its own extraction, some picoseconds away from the route's. The cells on the paths from
# and to the core clock's ports therefore keep their flavours, and so do the registers at
# the ends of those paths.
set kept_cones {}
set kept_ports [get_ports $::env(RECOVER_KEEP_PORTS)]
set kept_inputs [lsearch -all -inline -not -exact [lmap port $kept_ports {
  expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
set kept_outputs [lsearch -all -inline -not -exact [lmap port $kept_ports {
  expr {[get_property $port direction] eq "output" ? $port : ""}}] ""]
foreach cell [concat [get_fanout -from $kept_inputs -flat -only_cells] [get_fanin -to $kept_outputs -flat -only_cells]] {
  dict set kept_cones [get_full_name $cell] 1
}
puts "recover keeps the cones of [llength $kept_inputs] input and [llength $kept_outputs] output ports:\
  [dict size $kept_cones] cells"

# CANDIDATES
# A register takes its clock from the tree but is a data-path cell. Any other cell that
# drives a clock net or reads one belongs to the tree.
set cells {}
set registers {}
set excluded {}
set watched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isPhysicalOnly]} {
    dict incr excluded "tap or filler"
    continue
  }
  set sta_inst [sta::db_to_sta_inst $inst]
  set register [get_property $sta_inst is_sequential]
  if {$register} {
    dict set registers $inst 1
  }
  set endpoint [expr {$register || [$inst isBlock] || [get_property $sta_inst is_clock_gate]}]
  set on_clock 0
  set beside_port 0
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    lappend pins $pin
    if {[dict exists $clock_nets $net]} {
      if {[$iterm isOutputSignal] || !$register} {
        set on_clock 1
      }
      if {[dict exists $port_leaves $net]} {
        set beside_port 1
      }
    } elseif {[$iterm isOutputSignal] || $endpoint} {
      lappend watched $pin $net
    }
  }
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
    set reason macro
  } elseif {[regexp {^(TAPCELL|FILLER)} $master]} {
    set reason "tap or filler"
  } elseif {[string match ICG* $master]} {
    set reason "clock gate"
  } elseif {[string match *_clock_buffer $name]} {
    set reason "SRAM clock buffer"
  } elseif {[string match spare_* $name]} {
    set reason spare
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  } elseif {$on_clock} {
    set reason "clock tree"
  } elseif {$beside_port} {
    set reason "register on a port register's leaf"
  } elseif {[dict exists $kept_cones $name]} {
    set reason "port path"
  } else {
    set hold_floor [expr {min($hold_margin, [lindex [cell_slack $pins] 1]) - 0.01}]
    dict set cells $inst [list $base $flavour $pins $hold_floor]
    continue
  }
  dict incr excluded $reason
}
foreach port [all_outputs] {
  lappend watched $port [[$block findBTerm [get_full_name $port]] getNet]
}
puts "recover candidates: [dict size $cells], left out: $excluded"

# FLOORS
# Every watched pin keeps its setup slack at the margin and its hold slack at the flow's hold
# margin, or where it starts below one of them, no worse than at the start. The 0.01 ps
# allows for the timer's rounding between incremental and full updates.
set floors {}
set floor_of {}
foreach {pin net} $watched {
  set setup_floor [expr {min($margin, [get_property $pin slack_max]) - 0.01}]
  set hold_floor [expr {min($hold_margin, [get_property $pin slack_min]) - 0.01}]
  lappend floors $setup_floor $hold_floor
  dict set floor_of $pin [list $setup_floor $hold_floor]
}

# SWAPS
set rank {SL 0 L 1 R 2}
set twins {}
proc twin {base flavour} {
  global db twins
  if {[dict exists $twins $base $flavour]} {
    return [dict get $twins $base $flavour]
  }
  set found [$db findMaster ${base}_ASAP7_75t_$flavour]
  if {$found ne "NULL"} {
    foreach reference {SL L R} {
      set other [$db findMaster ${base}_ASAP7_75t_$reference]
      if {$other ne "NULL" && [footprint $other] ne [footprint $found]} {
        error "${base}_ASAP7_75t_$flavour has another footprint than ${base}_ASAP7_75t_$reference"
      }
    }
  } else {
    set found ""
  }
  dict set twins $base $flavour $found
  return $found
}

proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

proc swap {inst flavour} {
  global cells
  set base [lindex [dict get $cells $inst] 0]
  if {![$inst swapMaster [twin $base $flavour]]} {
    error "[$inst getName] did not take ${base}_ASAP7_75t_$flavour"
  }
  dict set cells $inst [lreplace [dict get $cells $inst] 1 1 $flavour]
}

# The other cells on the clock nets of a register.
proc leaf_mates {inst} {
  global clock_nets
  set mates {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets $net]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other isInputSignal]} {
          lappend mates [$other getInst]
        }
      }
    }
  }
  return $mates
}

# The swapped cells behind a path under its floor: those that load a net of the path,
# and those up to three cells back from the side inputs of its gates, whose slower slew
# reaches the path through the gates that it shares with them.
proc causes {pin check floor swapped} {
  global registers
  set found {}
  set on_path {}
  foreach path [find_timing_paths -through $pin -path_delay $check -scenes {func_slow func_fast shift_slow shift_fast} \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {[get_property $path slack] >= $floor} {
      continue
    }
    set gates {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      dict set on_path [get_full_name $point_pin] 1
      set iterm [sta::sta_to_db_pin $point_pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[dict exists $swapped [$other getInst]]} {
          dict set found [$other getInst] 1
        }
      }
      if {![dict exists $registers [$iterm getInst]]} {
        dict set gates [$iterm getInst] 1
      } else {
        foreach mate [leaf_mates [$iterm getInst]] {
          if {[dict exists $swapped $mate]} {
            dict set found $mate 1
          }
        }
      }
    }
    set endpoint [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$endpoint ne ""} {
      foreach mate [leaf_mates [sta::sta_to_db_inst $endpoint]] {
        if {[dict exists $swapped $mate]} {
          dict set found $mate 1
        }
      }
    }
    set level {}
    dict for {gate flag} $gates {
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
              && ![dict exists $on_path [get_full_name [sta::db_to_sta_pin $iterm]]]} {
          lappend level [[$iterm getNet] getFirstDriverInst]
        }
      }
    }
    for {set depth 1} {$depth <= 3} {incr depth} {
      set next {}
      foreach inst $level {
        if {$inst eq "NULL" || [dict exists $gates $inst]} {
          continue
        }
        dict set gates $inst 1
        if {[dict exists $swapped $inst]} {
          dict set found $inst 1
        }
        if {[dict exists $registers $inst]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [[$iterm getNet] getFirstDriverInst]
          }
        }
      }
      set level $next
    }
  }
  list $found $on_path
}

# Cells below the target flavour, with their setup slack.
proc candidates {target} {
  global cells rank
  set found {}
  dict for {inst entry} $cells {
    lassign $entry base flavour pins
    if {[dict get $rank $flavour] < [dict get $rank $target] && [twin $base $target] ne ""} {
      lappend found [list $inst [lindex [cell_slack $pins] 0] [$inst getName]]
    }
  }
  return $found
}

# Mending after swaps. Swapped cells on a path under the margin are undone half at a time,
# in name order, so that a path of many swapped cells keeps some of them. Faults beside
# the swapped cells are undone at once, and swaps that cannot be mended are undone whole.
proc mend {swapped} {
  global block cells margin watched floors violations_before violators_before
  for {set pass 0} {[dict size $swapped] > 0} {incr pass} {
    set undo {}
    set slow {}
    dict for {inst flavour} $swapped {
      lassign [dict get $cells $inst] base now pins hold_floor
      lassign [cell_slack $pins] setup hold
      if {$setup < $margin || $hold < $hold_floor} {
        lappend slow [list [$inst getName] $inst]
      }
    }
    set index 0
    foreach entry [lsort -index 0 $slow] {
      if {$pass >= 4 || $index % 2 == 0} {
        dict set undo [lindex $entry 1] 1
      }
      incr index
    }

    # Faults beside the swapped cells: a watched pin under its floor, or a new slew,
    # capacitance or fanout violation on a net that a swapped cell drives or, failing
    # that, loads.
    set faults 0
    if {[llength $slow] == 0} {
      set traced {}
      foreach {pin net} $watched {setup_floor hold_floor} $floors {
        foreach check {max min} floor [list $setup_floor $hold_floor] {
          if {[get_property $pin slack_$check] < $floor} {
            incr faults
            if {![dict exists $traced $check [get_full_name $pin]]} {
              lassign [causes $pin $check $floor $swapped] found on_path
              set undo [dict merge $undo $found]
              dict for {name flag} $on_path {
                dict set traced $check $name 1
              }
            }
          }
        }
      }
    }
    set new_limits 0
    foreach now [limit_violations] before $violations_before {
      if {$now > $before} {
        set new_limits 1
      }
    }
    if {$new_limits} {
      foreach name [dict keys [limit_violators]] {
        if {[dict exists $violators_before $name]} {
          continue
        }
        incr faults
        set pattern [string map {[ \\[ ] \\]} $name]
        set pin [get_pins -quiet $pattern]
        if {$pin ne ""} {
          set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[get_ports -quiet $pattern] ne ""} {
          set net [[$block findBTerm $name] getNet]
        } else {
          continue
        }
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL" && [dict exists $swapped $driver]} {
          dict set undo $driver 1
          continue
        }
        foreach iterm [$net getITerms] {
          if {[dict exists $swapped [$iterm getInst]]} {
            dict set undo [$iterm getInst] 1
          }
        }
      }
    }
    if {[dict size $undo] == 0} {
      if {$faults == 0} {
        break
      }
      set undo $swapped
    }
    if {$pass >= 8} {
      set undo $swapped
    }
    foreach inst [dict keys $undo] {
      swap $inst [dict get $swapped $inst]
      dict unset swapped $inst
    }
  }
  list $swapped $pass
}

# A round swaps every cell with slack to spare above the threshold, then mends what it broke.
proc recover_round {target threshold} {
  global cells margin
  set swapped {}
  foreach entry [candidates $target] {
    lassign $entry inst setup
    if {$setup >= $margin + $threshold} {
      dict set swapped $inst [lindex [dict get $cells $inst] 1]
    }
  }
  dict for {inst flavour} $swapped {
    swap $inst $target
  }
  lassign [mend $swapped] kept passes
  puts [format "recover to %s above %g ps: %d swapped, %d kept after %d passes" \
    $target $threshold [dict size $swapped] [dict size $kept] $passes]
}

# The cells left are tried one at a time, most slack first. A swap stays when the cell,
# the pins up to two cells downstream and the drivers of its inputs keep their floors.
proc recover_singly {target headroom} {
  global cells registers margin floor_of
  set swapped {}
  set tried 0
  foreach entry [lsort -real -decreasing -index 1 [lsort -index 2 [candidates $target]]] {
    lassign $entry inst setup
    if {$setup < $margin + $headroom} {
      break
    }
    set flavour [lindex [dict get $cells $inst] 1]
    swap $inst $target
    incr tried
    lassign [dict get $cells $inst] base now pins hold_floor
    lassign [cell_slack $pins] setup hold
    set fits [expr {$setup >= $margin && $hold >= $hold_floor}]
    set pins {}
    set level [list $inst]
    if {[dict exists $registers $inst]} {
      foreach mate [leaf_mates $inst] {
        foreach iterm [$mate getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $iterm]
          }
        }
      }
    }
    for {set depth 0} {$depth < 2 && $fits} {incr depth} {
      set next {}
      foreach cell $level {
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
          }
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend pins [sta::db_to_sta_pin $load]
              lappend next [$load getInst]
            }
          }
        }
      }
      foreach cell $next {
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $iterm]
          }
        }
      }
      set level $next
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          lappend pins [sta::db_to_sta_pin $driver]
        }
      }
    }
    foreach pin $pins {
      if {!$fits} {
        break
      }
      if {[dict exists $floor_of $pin]} {
        lassign [dict get $floor_of $pin] setup_floor hold_floor
        set fits [expr {[get_property $pin slack_max] >= $setup_floor && [get_property $pin slack_min] >= $hold_floor}]
      }
    }
    if {$fits} {
      dict set swapped $inst $flavour
    } else {
      swap $inst $flavour
    }
  }
  lassign [mend $swapped] kept passes
  puts [format "recover to %s one at a time: %d tried, %d swapped, %d kept after %d passes" \
    $target $tried [dict size $swapped] [dict size $kept] $passes]
}

set original {}
dict for {inst entry} $cells {
  dict set original $inst [lindex $entry 1]
}

# SLVT TO LVT
# An SLVT cell leaks about six times as much as its LVT twin, and an LVT cell six times as
# much as its RVT twin, so the slack goes to SLVT cells first.
foreach threshold {60 30 15 8 4 0} {
  recover_round L $threshold
}
recover_singly L 1

# RECOVERY TO RVT
foreach threshold {400 200 100 60 40 25 15 8 4 0} {
  recover_round R $threshold
}
recover_singly R 2

# AFTER
# The constraints are read once more, so that the port budgets follow the layout as the
# swaps left it.
read_modes 1
report_scenes recover_after
report_cells recover_after
lassign [leakage] total_after cells_after
puts [format "recover_after leakage at SS: %.4f mW, standard cells %.4f mW" $total_after $cells_after]
set swaps {}
dict for {inst entry} $cells {
  set from [dict get $original $inst]
  set to [lindex $entry 1]
  if {$from ne $to} {
    dict incr swaps "$from to $to"
  }
}
puts "recover swaps: [tcl::mathop::+ 0 {*}[dict values $swaps]] ($swaps)"

# HISTOGRAM
set histogram [open $build/reports/recover_histogram.txt w]
puts $histogram "# endpoint setup slack before and after the recovery, margin $margin ps"
puts $histogram [format "%-10s %8s %8s %8s %8s" scene from_ps to_ps before after]
set worst_after {}
foreach {scene width} {func_slow 10 shift_slow 20} {
  set slacks_after [endpoint_slacks $scene]
  dict set worst_after $scene [tcl::mathfunc::min {*}$slacks_after]
  set before {}
  set after {}
  foreach slack [dict get $slacks_before $scene] {
    dict incr before [expr {int(floor($slack / $width))}]
  }
  foreach slack $slacks_after {
    dict incr after [expr {int(floor($slack / $width))}]
  }
  foreach bin [lsort -integer -unique [concat [dict keys $before] [dict keys $after]]] {
    puts $histogram [format "%-10s %8d %8d %8d %8d" $scene [expr {$bin * $width}] [expr {($bin + 1) * $width}] \
      [expr {[dict exists $before $bin] ? [dict get $before $bin] : 0}] \
      [expr {[dict exists $after $bin] ? [dict get $after $bin] : 0}]]
  }
}
close $histogram

# CHECKS
set failures {}
foreach scene {func_slow shift_slow} {
  set floor [expr {min($margin, [dict get $worst_before $scene])}]
  puts [format "recover %s worst setup: %.2f ps before, %.2f ps after" $scene \
    [dict get $worst_before $scene] [dict get $worst_after $scene]]
  if {[dict get $worst_after $scene] < $floor - 0.01} {
    lappend failures "setup at $scene under [format %.2f $floor] ps"
  }
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  if {[sta::worst_slack_scene [sta::find_scene $scene] min] < 0} {
    lappend failures "hold at $scene"
  }
}
set violations_after [limit_violations]
puts "recover_after slew, capacitance and fanout violations: $violations_after"
foreach kind {slew capacitance fanout} now $violations_after before $violations_before {
  if {$now > $before} {
    lappend failures "max $kind violations up from $before to $now"
  }
}

set placed_after [placement]
set moved 0
dict for {name place} $placed_before {
  if {![dict exists $placed_after $name] || [dict get $placed_after $name] ne $place} {
    incr moved
  }
}
puts "recover instances: [dict size $placed_before] before, [dict size $placed_after] after, $moved moved or resized"
if {$moved > 0 || [dict size $placed_after] != [dict size $placed_before]} {
  lappend failures "placement changed"
}

set arrivals_after [clock_arrivals]
set shift {port 0.0 all 0.0}
set sum 0.0
dict for {pin times} $arrivals_before {
  set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach before $times after [dict get $arrivals_after $pin] {
    set moved [expr {abs($after - $before)}]
    dict set shift all [expr {max([dict get $shift all], $moved)}]
    if {[dict exists $port_registers $cell]} {
      dict set shift port [expr {max([dict get $shift port], $moved)}]
    }
  }
  set sum [expr {$sum + [lindex [dict get $arrivals_after $pin] 0] - [lindex $times 0]}]
}
puts [format "recover clock arrival shift: %.3f ps at port registers, %.3f ps at any register, mean late arrival %+.3f ps" \
  [dict get $shift port] [dict get $shift all] [expr {$sum / [dict size $arrivals_before]}]]
if {[dict get $shift port] > 0.001} {
  lappend failures "clock arrival at the port registers moved"
}

puts "recover runtime: [expr {[clock seconds] - $start_time}] s"
if {[llength $failures] > 0} {
  error "recovery failed: [join $failures {, }]"
}

# DATABASE
write_db $build/5_recover.odb
write_def $build/5_recover.def
