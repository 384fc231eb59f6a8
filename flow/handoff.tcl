# Hand-off views of cianjur_pf

# Load the routed block with one corner's libraries, so that each view holds that corner alone
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Read this corner's stand-alone functional constraints. They set no driving cell, which the timing model would
# otherwise count into every arc, with the slow library's cell in the fast view too.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Write the timing view, without the source latency that write_timing_model would fold in
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/cianjur_pf_$corner.lib
puts "handoff: $out/cianjur_pf_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/cianjur_pf.lef
  puts "handoff: $out/cianjur_pf.lef"
}
