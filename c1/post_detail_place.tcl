# After detailed placement of cianjur_pf C1

# Hold the spares where they stand. At C1's closer packing the repair after the clock tree pushed a spare flop
# 19 um off its grid point, past the 40 um rule at the south-east corner.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "post_detail_place: $held spare cells held in place"

source $::env(CIANJUR_ROOT)/flow/post_detail_place.tcl
