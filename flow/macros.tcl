# Macro placement for cianjur_pf

source $::env(CIANJUR_ROOT)/flow/macro_procs.tcl

# Place the correlation ways as four columns of two, pins facing across a channel in each pair
set sram_width [expr {[[[lindex $ways 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $ways 0] getMaster] getHeight] / double($dbu)}]
set channel 20.0

# Keep macros that stand back to back or one above the other apart by both halos.
# Abutted, their M4 obstructions and edge pins break the router's spacing rules.
set gap 2.16
set band_width [expr {4 * $sram_width + 2 * $channel + $gap}]
set band_x0 [snap_down [expr {($core_x0 + $core_x1 - $band_width) / 2}] $site $core_x0]
set band_y0 [snap_down [expr {($core_y0 + $core_y1 - $gap) / 2 - $sram_height}] $pitch_y 0]
set upper_y [snap_up [expr {$band_y0 + $sram_height + $gap}] $pitch_y 0]
set column_x [list $band_x0]
lappend column_x [snap_down [expr {$band_x0 + $sram_width + $channel}] $site $core_x0]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $sram_width + $gap}] $site $core_x0]
lappend column_x [snap_down [expr {[lindex $column_x 2] + $sram_width + $channel}] $site $core_x0]
for {set way 0} {$way < 8} {incr way} {
  set column [expr {$way % 4}]
  set x [lindex $column_x $column]
  set y [expr {$way < 4 ? $upper_y : $band_y0}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place [lindex $ways $way] $x $y $orient
}

# Place the pending table in the north-west corner under the miss and fill pins, pins facing east
set pending [lindex $pending 0]
set rf_width [expr {[[$pending getMaster] getWidth] / double($dbu)}]
set rf_height [expr {[[$pending getMaster] getHeight] / double($dbu)}]
place $pending $core_x0 [snap_down [expr {$core_y1 - $rf_height}] $pitch_y 0] MY

# Stack the filter ways on the east edge, pins facing the queue
set filter_x [snap_down [expr {$core_x1 - $rf_width}] $site $core_x0]
set filter_y0 [snap_down [expr {($core_y0 + $core_y1 - $gap) / 2 - $rf_height}] $pitch_y 0]
place [lindex $filters 0] $filter_x [snap_up [expr {$filter_y0 + $rf_height + $gap}] $pitch_y 0] R0
place [lindex $filters 1] $filter_x $filter_y0 R0
