# Worst paths of cianjur_pf C0 by group

# Load the layout at the slow corner with one mode's constraints
foreach lib $::env(GROUP_LIBS) {
  read_liberty $lib
}
read_db $::env(GROUP_ODB)
set ::clock_tree_built $::env(GROUP_TREE_BUILT)
foreach sdc $::env(GROUP_SDC) {
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(GROUP_SPEF) ne ""} {
  read_spef $::env(GROUP_SPEF)
} else {
  estimate_parasitics -placement
}

# Find registers and ports by name, failing on a pattern that matches nothing
proc cells {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    error "path groups: no cell matches $pattern"
  }
  return $found
}
proc ports {pattern} {
  set found [get_ports -quiet $pattern]
  if {[llength $found] == 0} {
    error "path groups: no port matches $pattern"
  }
  return $found
}

# Report the worst setup path of one group, or say that it has none
proc group {name args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    puts [format "path group: %-22s none" $name]
    return
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[get_property $other slack] < [get_property $end slack]} {
      set end $other
    }
  }
  puts [format "path group: %-22s %8.1f ps  %s -> %s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set lanes_input [cells {g_lane*.u_replay_lane.input_*}]
set lanes_first [cells {g_lane*.u_replay_lane.first_*}]
set lanes_second [cells {g_lane*.u_replay_lane.second_*}]
set lanes_out [cells {g_lane*.u_replay_lane.out_*}]
set ways [cells {u_corr_table.g_way*.u_sram.u_ram}]
set tracker [cells {u_dep_tracker.*}]
group "way read to lane" -from $ways -to $lanes_input
group "lane step 1" -from $lanes_input -to $lanes_first
group "lane step 2" -from $lanes_first -to $lanes_second
group "lane step 3" -from $lanes_second -to $lanes_out
group "tracker loop" -from $tracker -to $tracker
group "retire inputs" -from [ports {ret0_* ret1_*}]
group "north inputs" -from [ports {miss_* fill_*}]
group "credit input" -from [ports pf_credit]
group "request outputs" -to [ports {pf_valid pf_vline*}]
group "register port" -from [get_clocks reg_clk] -to [get_clocks reg_clk]
group "core registers" -from [all_registers] -to [all_registers]
group "any" 
