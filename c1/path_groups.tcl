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

# Report the worst enable among the gates that C1's patches add
set added {*u_pf_queue.g_entry*u_gate* *u_reg_port.u_config_gate* *u_reg_port.u_read_gate* *u_reg_port.g_counter*
  *u_pc_sampler.g_count* *u_corr_table.u_check_gate* *u_corr_table.u_decide_gate* *u_dup_filter.g_sets*
  *u_replay_lane.u_input_gate* *u_replay_lane.u_first_gate* *u_replay_lane.u_second_gate* *u_replay_lane.u_out_gate*}
set count 0
set worst_added {}
foreach row $rows {
  foreach pattern $added {
    if {[string match $pattern [lindex $row 1]]} {
      incr count
      if {$worst_added eq {}} {
        set worst_added $row
      }
      break
    }
  }
}
if {$count != 83} {
  error "gating checks: $count enables of C1's added gates found, 83 expected"
}
puts [format "gating checks of the added gates: %d, worst %.1f ps  %s <- %s" $count {*}$worst_added]
