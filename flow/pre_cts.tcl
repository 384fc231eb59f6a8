# Before the clock tree of cianjur_pf

# Estimate clock wires on M5, the layer that carries the tree, since the platform's clock value is nearly three times its resistance
set_wire_rc -clock -layer M5

# Find each SRAM clock pin and the gate that drives it
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "pre_cts: [$inst getName]/$pin is driven by [$gate getName], not a clock gate"
    }

    # Size the gate up for the macro pin's 25 fF, which a x1 gate drives with a 500 ps edge
    $gate swapMaster $gate_master

    # Move the gate beside the pin, outside the macro's halo
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {round(2.0 * $dbu)}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $gap - [$gate_master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED

    # Take the pin off the gate until the tree is built, or the tree builder puts it on a macro tree of its own
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName] [$gate getName]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 14} {
  error "pre_cts: expected 14 macro clock pins, found [llength $::macro_clock_pins]"
}
detailed_placement
puts "pre_cts: [llength $::macro_clock_pins] macro clock gates sized, placed at their pins and taken off them"
