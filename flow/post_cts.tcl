# After the clock tree of cianjur_pf

# Hang the SRAM clock pins back on their gates, which the register tree reaches
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name gate_name
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$block findInst $gate_name] eq "NULL"} {
    error "post_cts: the gate $gate_name of $inst_name/$pin is gone"
  }
  [[$block findInst $inst_name] findITerm $pin] connect $net
}

# Clock each SRAM about 25 ps before the registers of its gate's leaf, to meet its 50 ps input hold.
# Its gate moves up the tree a buffer level at a time, but never to a level more than 10 ps past the aim,
# so that the SRAMs stay within the skew budget. Hold repair pads what is left.
set early 25.0
set past 10.0
estimate_parasitics -placement
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name gate_name
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set macro_pin [get_pins $inst_name/$pin]
  set aim [expr {[get_property [get_pins $gate_name/CLK] arrival_max_rise] - $early}]
  set levels 0
  while {[get_property $macro_pin arrival_max_rise] > $aim} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set below [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    incr levels
    if {[get_property $macro_pin arrival_max_rise] < $aim - $past} {
      $clock_pin disconnect
      $clock_pin connect $below
      estimate_parasitics -placement
      incr levels -1
      break
    }
  }
  puts [format "post_cts: %s/%s clocked at %.1f ps, %d levels up, aim %.1f" $inst_name $pin \
    [get_property $macro_pin arrival_max_rise] $levels $aim]
}
puts "post_cts: [llength $::macro_clock_pins] macro clock pins on the register tree"

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CIANJUR_SDC)
estimate_parasitics -placement
source $::env(CIANJUR_ROOT)/flow/clock_report.tcl
clock_report $::env(REPORTS_DIR)/4_clock_tree_pre_repair.txt

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
clock_report $::env(REPORTS_DIR)/4_clock_tree.txt
