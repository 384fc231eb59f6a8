# Clock arrivals at every sink of clk

# Read one corner's libraries, the routed netlist and its parasitics
foreach path $::env(CLOCK_LIBS) {
  read_liberty $path
}
read_verilog $::env(CLOCK_NETLIST)
link_design cianjur_pf
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
puts "clock tree: $::env(CLOCK_CORNER) corner read, clk at $::env(CLOCK_PERIOD_PS) ps"

# Apply a case, such as a detour on one clock net
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# Write the arrival of each clock pin that clk reaches
set out [open $::env(CLOCK_OUT) w]
set count 0
foreach pin [get_pins {*/CLK */clk */rclk */wclk}] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"clk" ni $clocks} {
    continue
  }
  set instance [$pin instance]
  puts $out [join [list [get_full_name $pin] [get_property $instance ref_name] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
  incr count
}
close $out
puts "clock tree: $count clock pins written"
