# Hand-off constraints on the hand-off netlist

# Read one corner's libraries and the netlist
foreach path $::env(HANDOFF_LIBS) {
  read_liberty $path
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
puts "handoff timing: $::env(HANDOFF_CORNER) corner read"

# Read the constraints, and stop on any error in them
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "handoff timing: ERROR reading $::env(HANDOFF_SDC): $message"
  exit 1
}
puts "handoff timing: constraints read"

# Drive every input as the specification's neighbouring partitions do, which the integrating netlist provides
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# List what the constraints leave unclocked or unconstrained
check_setup -verbose
puts "handoff timing: setup checked"
if {$::env(HANDOFF_SPEF) eq ""} {
  exit 0
}

# Read the parasitics after the constraints, so that the output loads are annotated with them
read_spef $::env(HANDOFF_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the worst slack of each side in ns
puts [format "handoff timing: slack setup %.6f hold %.6f" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -digits 1 -format end -group_path_count 5
report_checks -path_delay min -digits 1 -format end -group_path_count 5

# Write every check that has a timed path, one line each, and count them by side
set out [open $::env(HANDOFF_CHECKS) w]
foreach {side word} {max setup min hold} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $out "$side\t[$end check_role]\t[get_full_name [$end pin]]"
    incr count
  }
  puts "handoff timing: $word checks $count"
}
close $out
