# Parasitics of a routed layout for the hand-off

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(HANDOFF_DEF)

# Give the cut layers the platform's via resistances, which the LEF lacks.
# The RC settings give them in kohm, the database in ohm.
set settings [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  error "handoff_spef: no via resistance in $platform/setRC.tcl"
}
puts "handoff_spef: $vias via resistances from setRC.tcl"

# Extract with the platform's rules, as one corner serves both
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff_spef: wrote $::env(HANDOFF_SPEF)"
