source [file join [file dirname [info script]] common.tcl]

read_db $build/1_floorplan.odb
read_sdc $::env(SDC_FUNC)

if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/scan.tcl]} {
  source $::env(HOOK_DIR)/scan.tcl
}

# SCAN FLOPS
# Every flop is replaced by its scan twin under the same name. The twins keep
# D, CLK and QN, and SE joins scan_en. SI stays open until the chains are
# stitched after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_twin [dict create]
foreach pair $::env(SCAN_SWAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master_name -> base corner]} {
    continue
  }
  if {![dict exists $scan_twin $base]} {
    if {[regexp {^(DFF|SDF)} $base] && ![string match SDFH* $base]} {
      lappend unswapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster [dict get $scan_twin $base]$corner]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
if {[llength $unswapped] > 0} {
  error "flops without a scan twin: [join [lrange $unswapped 0 19] {, }]"
}
puts "scan flops swapped in: $swapped"

# CLOCK GATES
# Gates that synthesis inferred come with their test enable tied low. They take
# scan_en like the gates of the RTL, so that every flop shifts.
set rejoined 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || $se eq "NULL"} {
    continue
  }
  set net [$se getNet]
  if {$net eq $scan_en} {
    continue
  }
  $se disconnect
  $se connect $scan_en
  incr rejoined
  if {$net ne "NULL" && [$net getITermCount] <= 1 && [$net getBTermCount] == 0} {
    set tie [$net getFirstDriverInst]
    odb::dbNet_destroy $net
    if {$tie ne "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
}
puts "clock gates joined to scan_en: $rejoined"
global_connect

write_db $build/2_scan.odb
write_def $build/2_scan.def
