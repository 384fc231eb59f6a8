# Late clock at one SRAM

# Slow the buffer that drives the first SRAM clock pin six times, as a long detour of its clock net would
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64" *]] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    set sink $pin
    break
  }
}
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set buffer [$driver instance]
set_timing_derate -early -cell_delay 6.0 $buffer
set_timing_derate -late -cell_delay 6.0 $buffer
puts "clock tree case: [get_full_name $buffer] six times slower, ahead of [get_full_name $sink]"
