# Metal-only change of a routed stepping: the spare connections that the
# change scripts in ::eco_changes make, routed incrementally. ::eco_name names
# the reports.

# Load the routed base with both corners and the functional constraints, so
# that the router routes by slack as the base flow did
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set faults_before [check_wiring]

# Hold the clock tree's wires while the changed nets are routed
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "eco: [llength $clock_nets] clock nets held"

# Connect the spares of both changes inside an incremental global route
global_route -start_incremental
source $::env(ECO_DIR)/spares.tcl
foreach change $::eco_changes {
  source $::env(ECO_DIR)/$change
}

# Keep each changed net to M2-M5, or up to the top layer of its own base
# wire, so that the upper masks and their vias stay as in the base
proc wire_top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $top
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  return $top
}

foreach net $::eco_touched {
  if {[$net getSigType] eq "CLOCK"} {
    eco_fail "the change touches the clock net [$net getName]"
  }
  set top [expr {max(5, [wire_top_layer $net])}]
  set_net_routing -layers M2-M$top [get_nets [$net getName]]
  dict incr layer_counts M2-M$top
}
puts "eco: layers of the changed nets: $layer_counts"
puts "eco: [llength $::eco_touched] nets changed pins"

# Route the changed nets; the other nets keep their wires unless the router moves one aside
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${::eco_name}_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_name}_drc.rpt -verbose 1
set faults_after [check_wiring]
if {$faults_after > $faults_before} {
  eco_fail "the wiring has $faults_after faults, the base $faults_before"
}
if {[file size $::env(REPORTS_DIR)/${::eco_name}_drc.rpt] > 0} {
  eco_fail "the route left violations in ${::eco_name}_drc.rpt"
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Keep the cell count: a metal-only change adds no cell
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
  eco_fail "the cell count went from $cells_before to $cells_after"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
