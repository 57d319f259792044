# SPARE CELLS
# Clusters of spare gates and scan flops on a regular grid over the standard-cell rows, so
# that a later fix can be made in metal only. Points that fall within SPARE_MACRO_CLEARANCE
# of a macro are dropped. Each cluster fills two neighbouring rows from the grid point to
# the east, stepping over taps. Every input, the flops' clock included, is tied low through
# the cluster's own tie cell, and the outputs stay open. The cells are fixed and marked
# dont_touch, so that placement and every repair leave them as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) spare_columns spare_rows
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  error "spare tie cell $::env(SPARE_TIE_CELL) not found"
}
set cluster_masters {}
foreach row_cells [split $::env(SPARE_CELLS) ,] {
  set masters {}
  foreach name $row_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name not found"
    }
    lappend masters $master
  }
  lappend cluster_masters $masters
}
lset cluster_masters 0 [linsert [lindex $cluster_masters 0] 0 $tie_master]

# Boxes that a cluster must keep clear of: macros with their clearance, and the fixed taps.
set macro_boxes {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc box_hits {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# GRID
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch_x [expr {$core_width / $spare_columns}]
set pitch_y [expr {$core_height / $spare_rows}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_count 0
set spare_count 0
set dropped 0
for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + round(($row_index + 0.5) * $pitch_y)}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set reach [expr {$x + round(8.0 * $dbu)}]
    if {[box_hits $macro_boxes $x $y $reach [expr {$y + 2 * $row_height}]]} {
      incr dropped
      continue
    }

    # CLUSTER
    set prefix spare_${row_index}_${column}
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set placed {}
    foreach masters $cluster_masters offset {0 1} {
      set row_y [expr {$y + $offset * $row_height}]
      set row [row_at $block $x $row_y]
      if {$row eq "NULL"} {
        error "no row at spare point [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]"
      }
      set cursor $x
      foreach master $masters {
        set width [$master getWidth]
        while {[box_hits $fixed_boxes $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]} {
          incr cursor $site_width
        }
        set base [regsub {_ASAP7_75t_\w+$} [$master getName] {}]
        set index 0
        while {[$block findInst ${prefix}_[string tolower $base]_$index] ne "NULL"} {
          incr index
        }
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $base]_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        lappend fixed_boxes [list $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]
        lappend placed $inst
        incr cursor $width
      }
    }
    foreach inst $placed {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[[$inst getMaster] getName] eq [$tie_master getName]} {
            $iterm connect $tie_net
          }
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      incr spare_count
    }
    $tie_net setDoNotTouch 1
    incr cluster_count
  }
}
global_connect
puts "spare clusters: $cluster_count on a $spare_columns x $spare_rows grid ($dropped points near macros dropped),\
  $spare_count cells"
