# Macro finders and placement helpers for cianjur_pf, shared by the base's and C0's macro placements

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros sit on the site grid across, and upright on the M4 track pitch so that their pins meet tracks
proc snap_down {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid origin} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}]
}
set site 0.054
set pitch_y 0.048

# Find the macros by master and hierarchy
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc way_of {inst} {
  if {![regexp {way[^0-9]*([0-9]+)} [$inst getName] -> way]} {
    error "no way number in [$inst getName]"
  }
  return $way
}
set ways [lsort -command {apply {{a b} {expr {[way_of $a] - [way_of $b]}}}} \
  [macros_of fakeram7_128x64 *corr_table*]]
set pending [macros_of fakeregfile_64x64 *pending*]
set filters [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [concat [macros_of fakeregfile_64x64 *dup*] [macros_of fakeregfile_64x64 *filter*]]]
set filters [lsort -unique $filters]
if {[llength $ways] != 8 || [llength $pending] != 1 || [llength $filters] != 2} {
  error "macros: expected 8 ways, 1 pending table, 2 filter ways; found\
    [llength $ways], [llength $pending], [llength $filters]"
}

proc place {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-18s %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orient]
}

