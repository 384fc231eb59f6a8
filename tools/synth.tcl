# Synthesis of cianjur_pf

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC_TCL)
set_thread_count $threads

# Bar the cells that the Makefile lists, and tie constants with one cell a port
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register as written, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Keep the units apart by name only for a count by unit, with logic optimized across them.
# The flow's netlist is flat, since kept borders merge the nets that the metal-only change taps.
if {$::env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy -across {*}$::env(SYNTH_UNITS)
}

# Read the sources; the macros come from their Liberty
set includes {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend includes -include $dir
}
read_rtl -top $top -parameter LANES=$::env(SYNTH_LANES) {*}$includes {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Hold the nets that the metal-only change taps
set missing {}
foreach pattern $::env(SYNTH_PRESERVE) {
  set nets [get_nets -quiet $pattern]
  if {[llength $nets] == 0} {
    lappend missing $pattern
  } else {
    set_dont_touch $nets
  }
}
if {[llength $missing] > 0} {
  error "preserved signals not found: $missing"
}

# Build for the constraints' clock
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Stop if a held net lost its name
foreach pattern $::env(SYNTH_PRESERVE) {
  if {[llength [get_nets -quiet $pattern]] == 0} {
    error "preserved signal lost in synthesis: $pattern"
  }
}

# Write netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
