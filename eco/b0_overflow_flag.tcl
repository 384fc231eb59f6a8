# B0: sticky queue overflow flag in STATUS bit 2, cleared by writing 1

set gates_before $::eco_gates
set status_sel [eco_net u_reg_port.status_sel]
set read_flop [eco_flop "u_reg_port.read_hold\[2\]"]
lassign [eco_center $read_flop] x y

# Take the register port's state from its flops
set request_flop [eco_flop u_reg_port.u_request_sync.stable]
set ack_flop [eco_flop u_reg_port.ack_level]
set we_flop [eco_flop u_reg_port.held_we]
set wdata_flop [eco_flop "u_reg_port.held_wdata\[2\]"]
set overflow_n0 [eco_output [eco_flop "u_reg_port.queue_ovfl_q\[0\]"] QN]
set overflow_n1 [eco_output [eco_flop "u_reg_port.queue_ovfl_q\[1\]"] QN]
set request_n [eco_output $request_flop QN]
set ack [eco_true $ack_flop $x $y]

# Take the core reset from the copy of its tree nearest the read flop
set reset_root [[[eco_inst u_core_reset_sync.u_bypass] findITerm Y] getNet]
set reset_n [eco_nearest_copy $reset_root $x $y]
puts "eco: core reset from [$reset_n getName]"

# Hold the flag in a spare scan flop on the ungated clk tree
set flag_flop [eco_spare flop $x $y]
set flag_n [eco_output $flag_flop QN]
set tie [[$flag_flop findITerm D] getNet]

# Decode an access to STATUS: access = request seen and not yet acknowledged
set access [eco_gate nor2 [list $request_n $ack] b0_status_access $x $y]
set status_access_n [eco_gate nand2 [list $access $status_sel] b0_status_access_n $x $y]

# Clear on a write of 1 to bit 2
set write_one [eco_gate nor2 [list [eco_output $we_flop QN] [eco_output $wdata_flop QN]] b0_flag_write_one $x $y]
set write_one_n [eco_gate inv [list $write_one] b0_flag_write_one_n $x $y]
set clear [eco_gate nor2 [list $status_access_n $write_one_n] b0_flag_clear $x $y]

# Set on a registered overflow event, else keep the flag unless it is cleared
set overflow [eco_gate nand2 [list $overflow_n0 $overflow_n1] b0_flag_overflow $x $y]
set keep [eco_gate nor2 [list $flag_n $clear] b0_flag_keep $x $y]
set next [eco_gate ao22 [list $overflow $overflow $keep $keep] b0_flag_next $x $y]
set next_reset [eco_gate ao22 [list $reset_n $next $tie $tie] b0_flag_d $x $y]
eco_connect $flag_flop D $next_reset

# Read the flag as STATUS bit 2: the read register takes it on an access
set read_flag [eco_gate nor2 [list $status_access_n $flag_n] b0_flag_read $x $y]
set read_d [[$read_flop findITerm D] getNet]
set read_next [eco_gate ao22 [list $read_d $read_d $read_flag $reset_n] b0_status_bit2 $x $y]
eco_connect $read_flop D $read_next
set flag_gates [expr {$::eco_gates - $gates_before}]
puts "eco: overflow flag uses $flag_gates spare gates and the spare flop [$flag_flop getName]"
if {$flag_gates > 30} {
  eco_fail "the overflow flag takes more than 30 spare gates"
}
