# Pin placement for cianjur_pf

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_x0 [expr {[$die xMin] / double($dbu)}]
set ::die_y0 [expr {[$die yMin] / double($dbu)}]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# The pending table takes the top 28 um of the west edge and the filter ways 56 um around the middle of the east edge
set pending_height 28.0
set filter_height 56.0

# List a port's bits by index, or the port itself
proc bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      return [list $pin]
    }
    if {[string first "$name\[" $pin] == 0 && [regexp {\[([0-9]+)\]$} $pin -> index]} {
      lappend found [list $index $pin]
    }
  }
  if {[llength $found] == 0} {
    error "pins: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Spread pins evenly along one stretch of an edge, in list order
proc spread {pins layer edge from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      top    { set location [list $along $::die_y1] }
      bottom { set location [list $along $::die_y0] }
      left   { set location [list $::die_x0 $along] }
      right  { set location [list $::die_x1 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %4d on the %-6s edge, %s, %.1f to %.1f um, pitch %.3f um" \
    $count $edge $layer $from $to $step]
}

# North: miss allocation over the pending table, then the fill beat in bit-major order
set north [concat [bits miss_valid] [bits miss_mshr] [bits miss_pc] [bits fill_valid] [bits fill_mshr]]
set fill_data [bits fill_data]
set words [expr {[llength $fill_data] / 64}]
for {set bit 0} {$bit < 64} {incr bit} {
  for {set word 0} {$word < $words} {incr word} {
    lappend north [lindex $fill_data [expr {$word * 64 + $bit}]]
  }
}
spread $north M5 top [expr {$core_x0 + 1}] [expr {$core_x1 - 1}]

# South: both retire slots
set south {}
foreach slot {ret0 ret1} {
  foreach field {valid pc op rd rs1 imm data pfhit} {
    lappend south {*}[bits ${slot}_$field]
  }
}
spread $south M5 bottom [expr {$core_x0 + 1}] [expr {$core_x1 - 1}]

# East: prefetch request below the filter ways
set east [concat [bits pf_valid] [bits pf_vline] [bits pf_credit]]
spread $east M4 right [expr {$core_y0 + 1}] [expr {$middle_y - $filter_height / 2 - 2}]

# West: clock in the middle, scan and core test pins below it, register port above it
set lower {}
foreach chain {0 1 2 3} {
  lappend lower [lindex [bits scan_in] $chain] [lindex [bits scan_out] $chain]
}
lappend lower {*}[bits rst_n] {*}[bits test_mode] {*}[bits scan_en]
spread $lower M4 left [expr {$core_y0 + 1}] [expr {$middle_y - 1}]
place_pin -pin_name clk -layer M4 -location [list $::die_x0 $middle_y] -force_to_die_boundary
set upper [concat [bits reg_clk] [bits reg_rst_n] [bits scan_reg_in] [bits scan_reg_out] \
  [bits reg_req] [bits reg_we] [bits reg_addr] [bits reg_wdata] [bits reg_ack] [bits reg_rdata]]
foreach chain {4 5 6 7} {
  lappend upper [lindex [bits scan_in] $chain] [lindex [bits scan_out] $chain]
}
spread $upper M4 left [expr {$middle_y + 1}] [expr {$core_y1 - $pending_height - 2}]

# Check that every port has a place
set loose {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  error "pins: ports without a place: [lrange $loose 0 9]"
}
