# Applies a metal-only patch (ECO_PATCH) to the frozen layout (FROZEN_DB): spare gates are
# wired in and register inputs moved, and the nets whose pins changed lose their wires so
# that the routing step can route them alone.
set build $::env(BUILD)
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]

# SPARES
# A spare is a dont_touch cell of a cluster whose inputs all sit on the cluster's tie net
# and whose outputs are open. A cell with a clock pin is a spare flop, and stays free.
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> row column]} {
    continue
  }
  set tie [$block findNet spare_${row}_${column}_tie]
  set free 1
  set inputs 0
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} {
        set free 0
      }
    } else {
      incr inputs
      if {[$iterm getNet] ne $tie} {
        set free 0
      }
    }
  }
  if {$inputs > 0 && $free && [$inst isDoNotTouch]} {
    dict set spares [$inst getName] $tie
  }
}
puts "free spare cells in the frozen layout: [dict size $spares]"

proc dont_touch_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend names "inst [$inst getName]"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend names "net [$net getName]"
    }
  }
  return [lsort $names]
}
set dont_touch_before [dont_touch_names]

# EDITS
set touched_nets {}
set released {}
set used_pins {}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "new net $name"
  }
  return $net
}

proc release {kind object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released [list $kind [$object getName]]
  }
}

proc move_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets [$old getName]
    release net $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

proc eco_use {name connections} {
  set block [ord::get_db_block]
  if {![dict exists $::spares $name]} {
    error "ECO: $name is not a free spare cell of the frozen layout"
  }
  set inst [$block findInst $name]
  if {[$inst findITerm CLK] ne "NULL"} {
    error "ECO: $name is a spare flop, and spare flops stay free"
  }
  set tie [dict get $::spares $name]
  release inst $inst
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $name has no pin $pin"
    }
    if {[lsearch -exact $::used_pins $name/$pin] >= 0} {
      error "ECO: spare pin $name/$pin is already used"
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} {
        error "ECO: spare pin $name/$pin is already used"
      }
    } elseif {[$iterm getNet] ne $tie} {
      error "ECO: spare pin $name/$pin is already used"
    }
    lappend ::used_pins $name/$pin
    move_iterm $iterm [eco_net $net_name]
    puts "ECO: $name/$pin ([[$inst getMaster] getName]) to $net_name"
  }
}

proc eco_connect {name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  if {[string match spare_* $name]} {
    error "ECO: $name is a spare cell, wired only through eco_use"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name for $name/$pin"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    error "ECO: $name has no input pin $pin"
  }
  set old [$iterm getNet]
  move_iterm $iterm $net
  puts "ECO: $name/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to $net_name"
}

source $::env(ECO_PATCH)

# NETS LEFT WITHOUT LOADS
# A gate whose only load moved to the patch keeps its input and loses its output net.
set patched_nets {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left open, its net $name has no load"
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend patched_nets $name
}

# DONT_TOUCH RESTORED
foreach entry [lsort -unique $released] {
  lassign $entry kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  $object setDoNotTouch 1
}
set dont_touch_after [dont_touch_names]
if {$dont_touch_after ne $dont_touch_before} {
  error "ECO: the dont_touch cells and nets differ from the frozen layout's"
}
puts "dont_touch cells and nets before and after the patch: [llength $dont_touch_after]"
puts "spare pins used: [llength $used_pins]"
puts "nets to route: [llength $patched_nets] ([join $patched_nets {, }])"

# OUTPUT
set list [open $build/eco_nets.txt w]
puts $list [join $patched_nets "\n"]
close $list
set list [open $build/eco_dont_touch.txt w]
puts $list [join $dont_touch_after "\n"]
close $list
write_db $build/6_1_patch.odb
write_def $build/6_1_patch.def
