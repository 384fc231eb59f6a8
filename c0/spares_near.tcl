# Spare clusters beside the register port and the issue logic of cianjur_pf C0

# Add clusters where the metal-only changes of B0 and B1 drew on the spares, numbered in columns after the grid's.
# Each unit gets a logic cluster at the middle of each half of its cells, west and east, and a scan flop at its middle.
set column [expr {int(ceil(($::core_x1 - $::core_x0) / 24.0))}]
set added_clusters 0
set added_flops 0
foreach unit $::env(C0_SPARE_UNITS) {
  set points {}
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] != 0 || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {[llength $points] < 2} {
    error "spares: no placed cells of $unit"
  }
  set points [lsort -real -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set centres {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end] $points] {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $part {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centres [free_point [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
  }

  # Two logic clusters of the grid's four gates, inputs tied low
  foreach centre [lrange $centres 0 1] row {0 1} {
    lassign $centre x y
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
    incr added_clusters
    puts [format "spares: %s beside %s at %.1f %.1f um" $name $unit $x $y]
  }

  # One scan flop on the core clock, data tied low
  lassign [lindex $centres 2] x y
  set name spare_flop_${column}_0
  set low [tie_low $name $x $y]
  set flop [add_cell $name SDFHx1_ASAP7_75t_R [expr {$x + 0.3}] $y]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock_net
  [$block findInst ${name}_tie] setDoNotTouch 1
  $low setDoNotTouch 1
  incr added_flops
  puts [format "spares: %s beside %s at %.1f %.1f um" $name $unit $x $y]
  incr column
}
puts "spares: $added_clusters logic clusters and $added_flops scan flops added beside $::env(C0_SPARE_UNITS)"
