# PORT HOLD DELAYS
# Each bit of a stored input port fans out to every entry of its FIFO, and the hold repair
# would delay each entry's D pin. The delay goes in once per port bit instead, between the
# port buffer and the fan-out, so that every entry behind it gains it. Each round adds one
# delay cell of PORT_HOLD_CELLS (the first list entry in the first round, and so on, the
# last one for the rest) to every port bit whose paths still miss PORT_HOLD_MARGIN in some scene, as long
# as its setup paths keep PORT_HOLD_SETUP_GUARD at the slow corner. The repair that follows
# takes what is left.
set block [ord::get_db_block]

proc port_hold_needs {patterns margin} {
  set needs [dict create]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $start]} {
          set matched 1
        }
      }
      if {!$matched || [get_ports -quiet $start] eq ""} {
        continue
      }
      set need [expr {$margin - [get_property $path slack]}]
      if {![dict exists $needs $start] || [dict get $needs $start] < $need} {
        dict set needs $start $need
      }
    }
  }
  return $needs
}

# The net that reaches the loads: past the port buffer and the delays already added.
proc port_fanout_net {block name} {
  set net [[$block findBTerm $name] getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst getFirstOutput] getNet]
  }
}

set port_hold_added 0
set port_hold_skipped [dict create]
for {set round 1} {$round <= $::env(PORT_HOLD_ROUNDS)} {incr round} {
  set needs [port_hold_needs $::env(PORT_HOLD_PORTS) $::env(PORT_HOLD_MARGIN)]
  set added 0
  set cell [lindex $::env(PORT_HOLD_CELLS) [expr {min($round, [llength $::env(PORT_HOLD_CELLS)]) - 1}]]
  foreach name [lsort -dictionary [dict keys $needs]] {
    set setup_paths [find_timing_paths -from [get_ports $name] -path_delay max -scenes func_slow]
    if {[llength $setup_paths] == 0} {
      error "port $name misses hold but has no setup path"
    }
    set setup [get_property [lindex $setup_paths 0] slack]
    if {$setup < $::env(PORT_HOLD_SETUP_GUARD)} {
      dict set port_hold_skipped $name $setup
      continue
    }
    set net [port_fanout_net $block $name]
    set tag [string map {[ _ ] {}} $name]
    insert_buffer -net [$net getName] -buffer_cell $cell \
      -buffer_name port_hold_${tag}_$round -net_name port_hold_${tag}_$round
    incr added
  }
  puts [format "port hold round %d: %d port bits under %s ps, %d delays added" $round [dict size $needs] \
    $::env(PORT_HOLD_MARGIN) $added]
  incr port_hold_added $added
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "port hold delays added: $port_hold_added; port bits left to the repair for setup:\
  [dict size $port_hold_skipped] [lrange [dict keys $port_hold_skipped] 0 9]"
