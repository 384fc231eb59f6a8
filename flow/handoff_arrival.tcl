# Mean clock arrival of the routed cianjur_pf

# Load one corner's libraries, the routed block and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints, less the driving cells, as sign-off does after the clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# Write each clock's mean arrival at its registers, the register that sign-off counts from, and the spread of all
# its clock pins, macros included
set out [open $::env(HANDOFF_ARRIVAL) w]
foreach clock {clk reg_clk} {
  set mean [mean_clock_arrival $clock]
  set reference [lindex [at_mean_arrival $clock] 3]
  if {$reference eq ""} {
    error "handoff arrival: $clock reaches no register with a propagated clock"
  }
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts $out [format "%s %.3f %s %.3f %.3f %.3f %.3f" $clock $mean [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
close $out
puts "handoff arrival: $::env(HANDOFF_ARRIVAL)"
