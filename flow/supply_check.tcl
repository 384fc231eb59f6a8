# Supply connection check for cianjur_pf

# Stop on any supply pin left off its net, or a grid shape cut off from the rest
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "supply: [llength $open_pins] supply pins unconnected, such as [lrange $open_pins 0 4]"
}
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    error "supply: the grid of $net is not connected"
  }
}
puts "supply: every supply pin and grid shape is connected"
