# Spare cells for cianjur_pf

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set ::core_x0 [expr {[$core xMin] / double($dbu)}]
set ::core_y0 [expr {[$core yMin] / double($dbu)}]
set ::core_x1 [expr {[$core xMax] / double($dbu)}]
set ::core_y1 [expr {[$core yMax] / double($dbu)}]

# Keep spares 2 um clear of macros, outside their row halos
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu) - 2}] \
      [expr {[$box xMax] / double($dbu) + 2}] [expr {[$box yMax] / double($dbu) + 2}]]
  }
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Move a grid point that falls on a macro to the nearest free place beside it
proc free_point {x y} {
  set box [inside_macro $x $y]
  if {$box eq {}} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set best {}
  foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
    lassign $candidate cx cy
    if {$cx < $::core_x0 + 1 || $cx > $::core_x1 - 3 || $cy < $::core_y0 + 1 || $cy > $::core_y1 - 1} {
      continue
    }
    if {[inside_macro $cx $cy] ne {}} {
      continue
    }
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {$best eq {}} {
    error "spares: no free place near $x $y"
  }
  return [lrange $best 1 2]
}

# Points of a grid over the core, no farther apart than the pitch
proc grid_points {pitch} {
  set width [expr {$::core_x1 - $::core_x0}]
  set height [expr {$::core_y1 - $::core_y0}]
  set columns [expr {int(ceil($width / $pitch))}]
  set rows [expr {int(ceil($height / $pitch))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$::core_x0 + ($column + 0.5) * $width / $columns}]
      set y [expr {$::core_y0 + ($row + 0.5) * $height / $rows}]
      lappend points [list $column $row {*}[free_point $x $y]]
    }
  }
  return $points
}

proc add_cell {name master x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_low {name x y} {
  set tie [add_cell ${name}_tie TIELOx1_ASAP7_75t_R $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_low]
  [$tie findITerm L] connect $net
  return $net
}

# Place logic clusters on a 24 um grid: NAND2, NOR2, inverter and AO22, inputs tied low
set clusters 0
foreach point [grid_points 24.0] {
  lassign $point column row x y
  set name spare_logic_${column}_${row}
  set low [tie_low $name $x $y]
  set offset 0.3
  foreach {kind master inputs} {
    nand2 NAND2x1_ASAP7_75t_R {A B}
    nor2  NOR2x1_ASAP7_75t_R  {A B}
    inv   INVx1_ASAP7_75t_R   {A}
    ao22  AO22x1_ASAP7_75t_R  {A1 A2 B1 B2}
  } {
    set cell [add_cell ${name}_$kind $master [expr {$x + $offset}] $y]
    foreach pin $inputs {
      [$cell findITerm $pin] connect $low
    }
    $cell setDoNotTouch 1
    set offset [expr {$offset + [[$cell getMaster] getWidth] / double($dbu) + 0.108}]
  }
  [$block findInst ${name}_tie] setDoNotTouch 1
  $low setDoNotTouch 1
  incr clusters
}

# Place scan flops on a 50 um grid, data tied low, on the core clock
set clock_net [[$block findBTerm clk] getNet]
set flops 0
foreach point [grid_points 50.0] {
  lassign $point column row x y
  set name spare_flop_${column}_${row}
  set low [tie_low $name $x $y]
  set flop [add_cell $name SDFHx1_ASAP7_75t_R [expr {$x + 0.3}] $y]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock_net
  [$block findInst ${name}_tie] setDoNotTouch 1
  $low setDoNotTouch 1
  incr flops
}
puts "spares: $clusters logic clusters on a 24 um grid, $flops scan flops on a 50 um grid"
