# Routes the patched nets alone, in a scratch session read from the patched DEF. Every
# other net is held as special wiring, so the router can neither move it nor route it, and
# only the patched nets' wiring is taken back into the layout.
source [file join [file dirname [info script]] .. flow common.tcl]
read_def $build/6_1_patch.def
source $platform/setRC.tcl
set block [ord::get_db_block]
set patched [split [string trim [read [open $build/eco_nets.txt]]] "\n"]

# HELD NETS
# Each shape of a net's wiring, via or segment, becomes a special shape in place.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $patched [$net getName]] >= 0} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "ECO: net [$net getName] has pins but no wiring"
    }
    continue
  }
  hold_net $net
  incr held
}
puts "nets held as special wiring: $held"
foreach name $patched {
  if {[$block findNet $name] eq "NULL" || [[$block findNet $name] getWire] ne "NULL"} {
    error "ECO: patched net $name is missing or still wired"
  }
}

# ROUTE
# The global router checks the pins of every net, the held ones too, and the SRAMs' pins lie
# on M4, so it gets the flow's layers with those above the patch's top layer closed.
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
for {set level [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]} \
    {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  set_global_routing_layer_adjustment [[$tech findRoutingLayer $level] getName] 1.0
}
global_route -verbose
detailed_route -output_drc $build/reports/eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach name $patched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "ECO: patched net $name was not routed"
  }
}
write_def $build/6_2_eco_route.def
