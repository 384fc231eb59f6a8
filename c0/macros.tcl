# Macro placement for cianjur_pf C0
#
# The eight ways stand in two columns of four, the west column with its pins facing east and the east column with
# its pins facing west, so that the way compare and the replay lanes sit between them and no way's read crosses
# the die. The pending table keeps the base's north-west corner under the miss and fill pins, and the filter ways
# the base's east edge beside the prefetch request pins.

source $::env(CIANJUR_ROOT)/flow/macro_procs.tcl

set sram_width [expr {[[[lindex $ways 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $ways 0] getMaster] getHeight] / double($dbu)}]
set pending_inst [lindex $pending 0]
set rf_width [expr {[[$pending_inst getMaster] getWidth] / double($dbu)}]
set rf_height [expr {[[$pending_inst getMaster] getHeight] / double($dbu)}]

# Keep macros that stand one above the other apart by both halos
set gap 2.16

# Column positions from the west edge of the core and from the filter ways on the east edge:
# the register port and the retire stage keep a strip to the west, the queue and the issue logic one to the east
set west_strip $::env(C0_WEST_STRIP)
set east_strip $::env(C0_EAST_STRIP)
set filter_x [snap_down [expr {$core_x1 - $rf_width}] $site $core_x0]
set west_x [snap_down [expr {$core_x0 + $west_strip}] $site $core_x0]
set east_x [snap_down [expr {$filter_x - $east_strip - $sram_width}] $site $core_x0]

# Four ways a column, centred on the core's height
set stack [expr {4 * $sram_height + 3 * $gap}]
set stack_y0 [snap_down [expr {($core_y0 + $core_y1 - $stack) / 2}] $pitch_y 0]
for {set way 0} {$way < 8} {incr way} {
  set row [expr {$way % 4}]
  set y [snap_up [expr {$stack_y0 + (3 - $row) * ($sram_height + $gap)}] $pitch_y 0]
  if {$way < 4} {
    place [lindex $ways $way] $west_x $y MY
  } else {
    place [lindex $ways $way] $east_x $y R0
  }
}

# The pending table in the north-west corner, pins facing east
place $pending_inst $core_x0 [snap_down [expr {$core_y1 - $rf_height}] $pitch_y 0] MY

# The filter ways on the east edge, pins facing the queue
set filter_y0 [snap_down [expr {($core_y0 + $core_y1 - $gap) / 2 - $rf_height}] $pitch_y 0]
place [lindex $filters 0] $filter_x [snap_up [expr {$filter_y0 + $rf_height + $gap}] $pitch_y 0] R0
place [lindex $filters 1] $filter_x $filter_y0 R0
