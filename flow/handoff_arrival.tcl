# Mean clock arrival of the routed cianjur_pf

# Load one corner's libraries, the routed block and its parasitics. The block is read from its DEF into the
# timer that sign-off uses, so that the register nearest the mean arrival is the one that sign-off picks.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform/$lef.lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as sign-off does after the clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# Release the clock gates' test and enable pins that the mode holds at 1, as the hand-off SDC does. The timer
# otherwise clocks no register behind those gates, and the mean arrival and its register would differ from sign-off's.
set out [open $::env(HANDOFF_ARRIVAL) w]
set gate_pins [dict create SE 0 ENA 0]
set held {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"]] {
  set name [get_property $pin lib_pin_name]
  if {![dict exists $gate_pins $name]} {
    continue
  }
  dict incr gate_pins $name
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    puts $out "held $name [get_full_name $pin]"
    lappend held $pin
  }
}
dict for {name count} $gate_pins {
  puts $out "gate_pins $name $count"
}
if {[llength $held]} {
  set_logic_dc $held
}

# Write each clock's mean arrival at its registers, the register that sign-off counts from, and the spread of all
# its clock pins, macros included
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
