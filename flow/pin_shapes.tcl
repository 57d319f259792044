# The pin placer puts the south edge's ports by the netlist, so a new netlist of a macro would
# move some of them. Every signal pin takes its shape in the macro's committed abstract instead.
set lef_path [file join [file dirname $flow_dir] $::env(PIN_SHAPES_LEF)]
set lef [open $lef_path]
set shapes [dict create]
set pin ""
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;$} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
close $lef

set tech [$db getTech]
set moved 0
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "pin $name has no shape in $lef_path"
  }
  set wanted [lsort [dict get $shapes $name]]
  set present {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend present [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %g [expr {double($value) / $dbu}]}]]
    }
  }
  if {[lsort $present] eq [lsort [lmap shape $wanted {
      list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {format %g $value}]}]]} {
    incr kept
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $wanted {
    lassign $shape layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pin $name: no layer $layer_name"
    }
    odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  $bpin setPlacementStatus PLACED
  incr moved
}
set signal_shapes [llength [lsearch -all -not -regexp [dict keys $shapes] {^(VDD|VSS)$}]]
if {$moved + $kept != $signal_shapes} {
  error "[expr {$moved + $kept}] signal pins in the design, $signal_shapes in $lef_path"
}
puts "pins from $::env(PIN_SHAPES_LEF): $moved set, $kept already in place"
