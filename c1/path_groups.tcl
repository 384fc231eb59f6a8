# Worst paths of cianjur_pf C1 by group, and its worst clock gating checks

source [file join [file dirname [info script]] .. c0 path_groups.tcl]

# Report the worst enables of the clock gates against the margin, the new gates marked
set margin $::env(GATING_MARGIN_PS)
set enables {}
foreach gate [get_cells -quiet -filter {ref_name =~ ICG*} *] {
  lappend enables [get_pins [get_full_name $gate]/ENA]
}
if {[llength $enables] == 0} {
  error "gating checks: no clock gate enable found"
}
set ends [find_timing_paths -path_delay max -to $enables -group_path_count 100000 -endpoint_path_count 1]
array set worst {}
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![info exists worst($pin)] || $slack < [lindex $worst($pin) 0]} {
    set worst($pin) [list $slack $pin [get_full_name [get_property $end startpoint]]]
  }
}
if {[array size worst] != [llength $enables]} {
  error "gating checks: [array size worst] timed of [llength $enables] clock gate enables"
}
set rows {}
foreach pin [array names worst] {
  lappend rows $worst($pin)
}
set rows [lsort -real -index 0 $rows]
set short 0
foreach row $rows {
  if {[lindex $row 0] < $margin} {
    incr short
  }
}
puts [format "gating checks: %d enables, %d below the %.0f ps margin, worst %.1f ps" [llength $rows] $short \
  $margin [lindex $rows 0 0]]
foreach row [lrange $rows 0 24] {
  puts [format "gating check: %8.1f ps  %s <- %s" {*}$row]
}
