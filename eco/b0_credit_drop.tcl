# B0: drop a prefetch when fewer than three credits remain

set gates_before $::eco_gates
set issue_net [eco_net u_pf_issue.issue]
set pop_net [eco_net u_pf_issue.pop]

# Find the gate that drives issue and its inputs from the credit count
set issue_gate {}
foreach iterm [$issue_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set issue_gate [$iterm getInst]
  }
}
if {$issue_gate eq {}} {
  eco_fail "issue has no driver"
}
lassign [eco_center $issue_gate] x y
set credit_pins {}
foreach iterm [$issue_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set cone [eco_cone [$iterm getNet]]
  set credit [lsearch -all -inline -glob $cone {u_pf_issue.credit_count*}]
  if {[llength $credit] && [llength $credit] == [llength $cone]} {
    lappend credit_pins [[$iterm getMTerm] getName]
  } elseif {[llength $credit]} {
    eco_fail "issue pin [[$iterm getMTerm] getName] mixes the credit count with other logic: $cone"
  }
}
if {![llength $credit_pins]} {
  eco_fail "no input of [$issue_gate getName] comes from the credit count alone"
}
puts "eco: issue gate [$issue_gate getName] ([[$issue_gate getMaster] getName]), credit pins $credit_pins"

# Compare the credit count with 3 beside the counter, from one spare cluster:
# count[4] | count[3] | (count[2] | count[1] & count[0])
set counter_x 0.0
set counter_y 0.0
foreach bit {0 1 2 3 4} {
  set flop [eco_flop "u_pf_issue.credit_count\[$bit\]"]
  lassign [eco_center $flop] fx fy
  set counter_x [expr {$counter_x + $fx / 5.0}]
  set counter_y [expr {$counter_y + $fy / 5.0}]
  set count($bit) [eco_true $flop $fx $fy]
}
set low [eco_gate ao22 [list $count(1) $count(0) $count(2) $count(2)] b0_credit_low $counter_x $counter_y]
set high_none [eco_gate nor2 [list $count(4) $count(3)] b0_credit_high_none $counter_x $counter_y]
set low_none [eco_gate inv [list $low] b0_credit_low_none $counter_x $counter_y]
set credit_three [eco_gate nand2 [list $high_none $low_none] b0_credit_three $counter_x $counter_y]

# Carry it across the block to the issue gate
set credit_three [eco_repeat $credit_three b0_credit_three $counter_x $counter_y $x $y]

# Take the comparison with 3 into issue in place of the comparison with 0
foreach pin $credit_pins {
  eco_connect $issue_gate $pin $credit_three
}

# Pop every valid head: issued, duplicate or dropped for credit
set pop_gate {}
foreach iterm [$pop_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set pop_gate [$iterm getInst]
  }
}
if {$pop_gate eq {} || ![regexp {^(OR|AND|AO|OA)[0-9]} [[$pop_gate getMaster] getName]]} {
  eco_fail "pop is not driven by a non-inverting gate"
}
lassign [eco_center $pop_gate] px py
set head_valid [eco_true [eco_flop u_pf_queue.head_valid] $px $py]
foreach iterm [$pop_gate getITerms] {
  if {[$iterm isInputSignal]} {
    eco_connect $pop_gate [[$iterm getMTerm] getName] $head_valid
  }
}
set credit_gates [expr {$::eco_gates - $gates_before}]
puts "eco: credit drop uses $credit_gates spare gates"
if {$credit_gates > 30} {
  eco_fail "the credit drop takes more than 30 spare gates"
}
