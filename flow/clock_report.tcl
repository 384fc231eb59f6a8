# Clock tree report for cianjur_pf

# Write latency and skew of every corner, then each macro clock pin's arrival
proc clock_report {path} {
  close [open $path w]
  foreach corner [sta::corners] {
    set name [$corner name]
    report_clock_latency -clock clk -corner $name -digits 1 >> $path
    report_clock_skew -clock clk -corner $name -digits 1 >> $path
    report_clock_skew -hold -clock clk -corner $name -digits 1 >> $path
  }
  set out [open $path a]
  puts $out "Macro clock pins, earliest and latest arrival over the corners"
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_r*] -filter "name =~ *clk"] {
    puts $out [format "  %-44s %7.1f %7.1f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $out
  puts "clock report: $path"
}
