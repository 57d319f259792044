# THRESHOLD RECOVERY OF THE SPEED GRADE
# The derivative's recovery stage (flow/recover.tcl) with the stall cone kept out of it.
# Every cell on a path from the stall flop (STALL_FLOP) to a root clock gate's enable
# (ROOT_GATES) is held dont_touch while the stage runs, and the stage leaves dont_touch
# cells out of its candidates; the flags are cleared again before the database is written,
# so the cone keeps the flavours and sizes that the repair gave it. On the grade's first
# layout (run g-1) the recovery had taken the stall path from +222.1 ps to +121.6 ps at SS.
set stall_cone {}

rename read_db recover_read_db
proc read_db {args} {
  recover_read_db {*}$args
  set flops [get_cells $::env(STALL_FLOP)]
  if {[llength $flops] != 1} {
    error "STALL_FLOP $::env(STALL_FLOP) matches [llength $flops] cells"
  }
  set outputs [get_pins -of_objects $flops -filter "direction == output"]
  set enables {}
  foreach gate [get_cells $::env(ROOT_GATES)] {
    if {[string match ICG* [get_property $gate ref_name]]} {
      lappend enables [get_pins [get_full_name $gate]/ENA]
    }
  }
  if {![llength $enables]} {
    error "no root clock gate enable matches $::env(ROOT_GATES)"
  }
  set downstream {}
  foreach cell [get_fanout -from $outputs -flat -only_cells] {
    dict set downstream [get_full_name $cell] 1
  }
  set cone {}
  foreach cell [get_fanin -to $enables -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $downstream $name] && ![get_property $cell is_sequential]
        && ![string match ICG* [get_property $cell ref_name]]} {
      set inst [sta::sta_to_db_inst $cell]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::stall_cone $inst
      }
    }
  }
  if {![llength $::stall_cone]} {
    error "no cell found between $::env(STALL_FLOP) and the root gates' enables"
  }
  puts "recover keeps the stall cone out: [llength $::stall_cone] cells between\
    [get_full_name $flops] and [llength $enables] root gate enables"
}

rename write_db recover_write_db
proc write_db {args} {
  foreach inst $::stall_cone {
    $inst setDoNotTouch 0
  }
  recover_write_db {*}$args
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow recover.tcl]
