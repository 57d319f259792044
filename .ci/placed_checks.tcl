set platform $::env(PLATFORM_DIR)
set failed 0
set passed 0

proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name: [llength $problems] found"
        foreach problem [lrange $problems 0 19] { puts "    $problem" }
    } else {
        incr ::passed
        puts "PASS $name"
    }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def $::env(DEF)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Every pattern of every query in the SDC is tried alone while it is read, so one name
# that matches nothing fails even beside names that do.
set empty_queries {}
set valued_options {-filter -of_objects -hsc}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in $::valued_options} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            if {![llength $patterns]} {
                if {![llength [::original_QUERY -quiet {*}$options]]} { lappend ::empty_queries "QUERY $args" }
            }
            foreach pattern $patterns {
                if {![llength [::original_QUERY -quiet {*}$options $pattern]]} { lappend ::empty_queries "QUERY $pattern" }
            }
        }
        ::original_QUERY {*}$args
    }]
}
if {[catch {read_sdc $::env(SDC)} message]} { puts $::errorInfo; exit 1 }
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::original_$query $query
}
verdict "sdc matches" $empty_queries

# UNCONSTRAINED ENDPOINTS
# The timer's own lists of outputs without a delay, endpoints without a check and register
# clock pins without a clock. It also lists ends that only a set_max_delay from an
# unclocked input reaches, so an end with a timed path is not counted, nor an output that
# case analysis holds constant.
set unconstrained {}
foreach error [sta::check_timing_cmd 0 1 0 1 1 0 0] {
    foreach name [lrange $error 1 end] {
        set port [get_ports -quiet $name]
        if {[llength $port] && [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
        set end [expr {[llength $port] ? $port : [get_pins $name]}]
        with_output_to_variable paths report_checks -to $end -format end
        if {[llength $port] || [string match "*No paths found*" $paths]} { lappend unconstrained "$name: [lindex $error 0]" }
    }
}
verdict "unconstrained endpoints" $unconstrained

# MACROS
# A macro must be placed and fixed, unrotated, on the manufacturing grid, inside the core
# and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
if {![llength $macros]} { lappend illegal "no macro in the design" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal "$name is turned [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend illegal "$name origin $x $y is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict "macros legal" $illegal

# SUPPLIES
# Every supply pin of every instance is on a special supply net, and each supply pin of a
# macro touches a strap or via of its own net.
set unconnected {}
foreach inst [$block getInsts] {
    set is_macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            lappend unconnected "$pin is on no net"
            continue
        }
        if {[$net getSigType] ne $type || ![$net isSpecial]} {
            lappend unconnected "$pin is on [$net getName], which is no special $type net"
            continue
        }
        if {!$is_macro} continue
        set pin_box [$iterm getBBox]
        set pin_layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer ne "NULL" && $layer ne ""} { lappend pin_layers [$layer getName] }
            }
        }
        set touched 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL" || $via eq ""} { set via [$wire getBlockVia] }
                    set wire_layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                } else {
                    set wire_layers [list [[$wire getTechLayer] getName]]
                }
                if {![llength [lmap layer $wire_layers { expr {$layer in $pin_layers ? $layer : [continue]} }]]} continue
                if {[$wire xMin] <= [$pin_box xMax] && [$pin_box xMin] <= [$wire xMax] && [$wire yMin] <= [$pin_box yMax] && [$pin_box yMin] <= [$wire yMax]} {
                    set touched 1
                    break
                }
            }
            if {$touched} break
        }
        if {!$touched} { lappend unconnected "$pin touches no strap or via of [$net getName]" }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
        lappend unconnected "supply net [$net getName] has no straps"
    }
}
verdict "supplies connected" $unconnected

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
