set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(round($::env(SCAN_BAND) * $dbu))}]
set chain_count $::env(SCAN_CHAINS)

# FLOPS BY CLOCK AND GATE
# The clocks are taken one after the other, so that few chains change clock.
# Within a clock, the flops of each clock net (the output of one gate) stay
# together in a snake over horizontal bands of the core, and the nets follow
# the snake of their first flops. A shift hop between two gated subtrees sees
# their skew, and chains in plain location order needed a hold buffer on most
# scan inputs.
proc snake_key {inst band} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  return [expr {$row * 1e9 + ($row % 2 ? -$x : $x)}]
}

set flops {}
set flop_clock [dict create]
foreach clock $::env(SCAN_CLOCKS) {
  set by_net [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[dict exists $flop_clock $inst]} {
      error "flop [$inst getName] is clocked by [dict get $flop_clock $inst] and $clock"
    }
    dict set flop_clock $inst $clock
    dict lappend by_net [[$inst findITerm CLK] getNet] [list $inst [snake_key $inst $band]]
  }
  set nets {}
  dict for {net keyed} $by_net {
    set keyed [lsort -real -index 1 $keyed]
    lappend nets [list [lindex $keyed 0 1] $keyed]
  }
  foreach net [lsort -real -index 0 $nets] {
    foreach item [lindex $net 1] {
      lappend flops [lindex $item 0]
    }
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
    if {![dict exists $flop_clock $inst]} {
      error "scan flop [$inst getName] is clocked by none of $::env(SCAN_CLOCKS)"
    }
  }
}
puts "scan flops to stitch: [llength $flops] of $scan_total"

# CHAINS
# Lengths differ by at most one. A chain never ends on the first stage of a
# synchronizer, so its tail is swapped with the nearest flop before it that is
# not one.
set per_chain [expr {[llength $flops] / $chain_count}]
set longer [expr {[llength $flops] % $chain_count}]
set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$per_chain + ($c < $longer ? 1 : 0)}]
  set chain [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set tail [expr {$length - 1}]
  for {set k $tail} {$k >= 0} {incr k -1} {
    if {![string match $::env(SYNC_FIRST_STAGE) [[lindex $chain $k] getName]]} {
      break
    }
  }
  if {$k < 0} {
    error "chain $c holds only first stages of synchronizers"
  }
  if {$k != $tail} {
    set last [lindex $chain $tail]
    lset chain $tail [lindex $chain $k]
    lset chain $k $last
  }
  lappend chains $chain
}

# WIRING
# QN carries the chain, so the data is inverted at every flop. Where a chain
# passes to another clock, a lockup latch open on the low phase of the
# launching clock holds the bit for half a cycle.
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
set port_buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set scan_mode [[$block findBTerm scan_mode] getNet]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out flops lockups, then one element a line: instance clock kind"
puts $chain_file "# every flop passes QN on, so a chain inverts its data once per flop"
set lockups 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set elements {}
  set previous NULL
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {$previous eq "NULL"} {
      set source [[$block findBTerm "scan_in\[$c\]"] getNet]
    } else {
      set source [[$previous findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$previous getName]_scan_qn"]
        [$previous findITerm QN] connect $source
      }
      if {[dict get $flop_clock $previous] ne [dict get $flop_clock $inst]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${c}_$lockups"]
        set origin [$previous getLocation]
        $latch setLocation [lindex $origin 0] [lindex $origin 1]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set source [odb::dbNet_create $block "[$latch getName]_q"]
        [$latch findITerm Q] connect $source
        lappend elements "[$latch getName] [dict get $flop_clock $previous] lockup"
        incr lockups
      }
    }
    $si connect $source
    lappend elements "[$inst getName] [dict get $flop_clock $inst] flop"
    set previous $inst
  }

  # The port loses the constant that the RTL drives and takes the tail
  # through a gate that scan_mode opens.
  set port [$block findBTerm "scan_out\[$c\]"]
  set old [$port getNet]
  $port disconnect
  while {$old ne "NULL" && [$old getBTermCount] == 0 && [$old getITermCount] <= 1} {
    set driver [$old getFirstDriverInst]
    odb::dbNet_destroy $old
    set old NULL
    if {$driver ne "NULL"} {
      set input [$driver getFirstInput]
      if {$input ne "NULL"} {
        set old [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
  set tail_net [[$previous findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "[$previous getName]_scan_qn"]
    [$previous findITerm QN] connect $tail_net
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$c"]
  set origin [$previous getLocation]
  $gate setLocation [lindex $origin 0] [lindex $origin 1]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $tail_net
  [$gate findITerm B] connect $scan_mode
  set gated_net [odb::dbNet_create $block "scan_out_gated_$c"]
  [$gate findITerm Y] connect $gated_net

  # The port repair skips these outputs, since case analysis makes them constant in the
  # functional mode, so each gets its own buffer here.
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$c"]
  $buffer setLocation [lindex $origin 0] [lindex $origin 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set out_net [odb::dbNet_create $block "scan_out_$c"]
  [$buffer findITerm Y] connect $out_net
  $port connect $out_net

  puts $chain_file "chain $c scan_in\[$c\] scan_out\[$c\] [llength $chain] [expr {[llength $elements] - [llength $chain]}]"
  foreach element $elements {
    puts $chain_file "  [string map {\\ {}} $element]"
  }
}
close $chain_file
puts "chains: $chain_count, flops per chain: $per_chain to [expr {$per_chain + ($longer ? 1 : 0)}], lockup latches: $lockups"

# TIE-OFF NET TREES
# scan_en and scan_mode are held by case analysis in the functional mode, so
# the repair leaves their nets alone. Each gets a tree of buffers here, built
# from the leaves up over groups of nearby loads.
proc build_buffer_tree {block net_name master fanout band} {
  set net [[$block findBTerm $net_name] getNet]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        lappend loads [list $iterm [expr {$row * 1e9 + ($row % 2 ? -$x : $x)}] $x $y]
      }
    }
    if {$level > 0 && [llength $loads] <= 1} {
      break
    }
    set loads [lsort -real -index 1 $loads]
    set groups [expr {max(1, int(ceil([llength $loads] / double($fanout))))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      if {[llength $group] == 0} {
        continue
      }
      set buffer [odb::dbInst_create $block $master "${net_name}_buffer_${level}_$g"]
      set branch [odb::dbNet_create $block "${net_name}_${level}_$g"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
    }
    incr level
  }
  puts "$net_name: $level levels of buffers added"
}
set tree_master [$db findMaster $::env(TIE_TREE_BUFFER)]
foreach port {scan_en scan_mode} {
  build_buffer_tree $block $port $tree_master $::env(TIE_TREE_FANOUT) $band
}
global_connect
