# FAST CORNER
# common.tcl reads the slow libraries. The fast ones are read beside them, and every mode
# is timed at both corners, so that repair sees setup at SS and hold at FF together.
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
  }
}

# The SRAMs have a typical view only, which serves both corners under the SDC's wider derate.
set corner_libs [dict create slow {} fast {}]
foreach lib [get_libs *] {
  set name [get_name $lib]
  if {[string match *_SS_* $name]} {
    dict lappend corner_libs slow $name
  } elseif {[string match *_FF_* $name]} {
    dict lappend corner_libs fast $name
  } elseif {[string match fakeram* $name]} {
    dict lappend corner_libs slow $name
    dict lappend corner_libs fast $name
  }
}

# MODES AND SCENES
# The constraints are read with ::clock_tree_built set as the stage gives it. Once the tree
# stands, the port budgets follow the mean arrival at the registers.
proc read_modes {tree_built} {
  global corner_libs
  set ::clock_tree_built $tree_built
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  if {[llength [get_scenes -modes func]] < 2} {
    foreach mode {func shift} {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
      }
    }
  }
  # STALL PATH MARGIN
  # Where the level's settings give ROOT_GATE_SETUP_UNCERTAINTY, the repairing stages time
  # the root gates' enables against that setup uncertainty in place of the clock's, so that
  # the stall path keeps its slack through repair and recovery. The finish reports the
  # constraints as they are.
  if {$tree_built && [info exists ::env(ROOT_GATE_SETUP_UNCERTAINTY)] && ![info exists ::report_only]} {
    set gate_clocks {}
    foreach cell [get_cells $::env(ROOT_GATES)] {
      lappend gate_clocks [get_pins [get_full_name $cell]/CLK]
    }
    if {[llength $gate_clocks] == 0} {
      error "no root gate found for the stall path margin"
    }
    foreach mode {func shift} {
      set_mode $mode
      set_clock_uncertainty -setup $::env(ROOT_GATE_SETUP_UNCERTAINTY) $gate_clocks
    }
  }
  set_mode func
}

# REPORTS
proc report_scenes {stage} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set found [sta::find_scene $scene]
    set setup [expr {[sta::worst_slack_scene $found max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $found min] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e12}]
    puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
      $stage $scene $setup $setup_tns $hold $hold_tns]
  }
  foreach {scene check} {func_slow max func_fast min} {
    puts "$stage $scene [dict get {max setup min hold} $check] by group:"
    report_checks -path_delay $check -scenes $scene -format slack_only
  }
}

# Cells by threshold flavour, without fillers and taps, for the limit on SLVT.
proc report_cells {stage} {
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $name] || ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      continue
    }
    dict incr counts $flavour
    incr total
  }
  puts [format "%s cells: %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $stage $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Endpoints under the hold margin in each scene, one line each: scene, pin, slack in ps.
proc report_hold_misses {stage margin} {
  global build
  set report [open $build/reports/hold_misses_$stage.txt w]
  puts $report "# scene pin slack_ps, hold slack under $margin ps before the repair of $stage"
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      puts $report [format "%s %s %.1f" $scene $pin [get_property $path slack]]
    }
    puts "$stage $scene: [llength $paths] endpoints under the hold margin"
  }
  close $report
}

# HOLD REPAIR CELLS
# Where the level's settings give HOLD_REPAIR_CELLS, the hold repairs may also take those
# delay cells, which the list of cells otherwise leaves out, so that an end that needs more
# delay than one buffer gives takes one cell in place of a chain. The repair on routed wires,
# which mends setup and hold in one call, has them too; every other step keeps the list.
proc hold_cells {allowed} {
  if {![info exists ::env(HOLD_REPAIR_CELLS)]} {
    return
  }
  set cells [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
  if {[llength $cells] == 0} {
    error "no cell of HOLD_REPAIR_CELLS found"
  }
  if {$allowed} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}

