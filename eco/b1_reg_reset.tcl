# B1: register port handshake kept through a core reset

set gates_before $::eco_gates

# Nets of the core reset tree through buffers and inverters, each with its polarity (1 = active low, as rst_n)
proc b1_reset_nets {} {
  set root [[[eco_inst u_core_reset_sync.u_bypass] findITerm Y] getNet]
  set polarity [dict create $root 1]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [dict exists $polarity $out]} {
        continue
      }
      set level [dict get $polarity $net]
      if {[string match INV* $master]} {
        set level [expr {1 - $level}]
      }
      dict set polarity $out $level
      lappend nets $out
    }
  }
  return $polarity
}

# Gate that drives a net, checked against the kinds that the change expects
proc b1_driver {net kinds} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      foreach kind $kinds {
        if {[string match ${kind}x* $master]} {
          return $inst
        }
      }
      eco_fail "[$net getName] is driven by $master, not by one of $kinds"
    }
  }
  eco_fail "[$net getName] has no driver"
}

# Input pin of a gate whose net is a copy of the core reset at the polarity given
proc b1_reset_pin {inst level} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $::b1_reset $net] \
        && [dict get $::b1_reset $net] == $level} {
      lappend found [[$iterm getMTerm] getName]
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[$inst getName] has [llength $found] core reset inputs, not one"
  }
  return [lindex $found 0]
}

# Drop the reset term of a two-input gate by giving its reset pin the other pin's net
proc b1_drop_reset {inst level partner} {
  set pin [b1_reset_pin $inst $level]
  set net [[$inst findITerm $partner] getNet]
  if {$pin eq $partner || [dict exists $::b1_reset $net]} {
    eco_fail "[$inst getName]: $partner is no data input"
  }
  eco_connect $inst $pin $net
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) pin $pin from the core reset to [$net getName]"
  return $net
}

proc b1_other {pin} {
  return [dict get {A B B A A1 A2 A2 A1 B1 B2 B2 B1} $pin]
}

set ::b1_reset [b1_reset_nets]
puts "eco: core reset tree of [dict size $::b1_reset] nets"

# Keep the request synchronizer out of the core reset: meta = request_level & rst_n, stable = ~(~meta | reset)
set meta [eco_flop u_reg_port.u_request_sync.meta]
set stable [eco_flop u_reg_port.u_request_sync.stable]
set gate [b1_driver [[$meta findITerm D] getNet] AND2]
b1_drop_reset $gate 1 [b1_other [b1_reset_pin $gate 1]]
set gate [b1_driver [[$stable findITerm D] getNet] NOR2]
b1_drop_reset $gate 0 [b1_other [b1_reset_pin $gate 0]]

# Let the acknowledge level only fall in reset: ack_level = request_seen & (rst_n | ack_level)
set ack_flop [eco_flop u_reg_port.ack_level]
lassign [eco_center $ack_flop] x y
set gate [b1_driver [[$ack_flop findITerm D] getNet] AND2]
set pin [b1_reset_pin $gate 1]
set reset {}
set best 1e9
dict for {net level} $::b1_reset {
  foreach iterm [$net getITerms] {
    if {$level == 0 && [$iterm isOutputSignal]} {
      lassign [eco_center [$iterm getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best} {
        set best $distance
        set reset $net
      }
    }
  }
}
if {$reset eq {}} {
  eco_fail "no active-high copy of the core reset"
}
puts [format "eco: active-high core reset from %s, driven %.1f um from the acknowledge level" [$reset getName] $best]
set hold [eco_gate nand2 [list $reset [eco_output $ack_flop QN]] b1_ack_level_hold $x $y]
eco_connect $gate $pin $hold
puts "eco: [$gate getName] pin $pin from the core reset to b1_ack_level_hold"

# Clear the read register in reset only while no request is seen: the OR gates of reset with the
# access take reset & ~request_seen from a spare AO22 whose second product stays tied low
set or_gates {}
foreach inst [$::eco_block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_reg_port\.read_hold\[\d+\]\$} $name]} {
    continue
  }
  set driver [b1_driver [[$inst findITerm D] getNet] {OAI22 AO22 OAI21 AO32 AOI22 AOI21 NOR2 NAND2 AND2 OR2}]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach source [$net getITerms] {
      set gate [$source getInst]
      if {[$source isOutputSignal] && [string match OR2x* [[$gate getMaster] getName]]} {
        set inputs [lmap term [$gate getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}]
        if {[llength [lmap net $inputs {expr {[dict exists $::b1_reset $net] ? $net : [continue]}}]]} {
          dict set or_gates [$gate getName] $gate
        }
      }
    }
  }
}
if {[dict size $or_gates] != 2} {
  eco_fail "[dict size $or_gates] OR gates of the core reset feed the read register, not two"
}
set clear_gate [eco_spare ao22 $x $y]
set tie [[$clear_gate findITerm B1] getNet]
if {$tie eq "NULL" || [[$clear_gate findITerm B2] getNet] ne $tie} {
  eco_fail "[$clear_gate getName] has no tied second product"
}
eco_connect $clear_gate A1 $reset
eco_connect $clear_gate A2 [eco_output $stable QN]
set clear [odb::dbNet_create $::eco_block b1_read_hold_clear]
eco_connect $clear_gate Y $clear
incr ::eco_gates
dict for {name gate} $or_gates {
  set pin [b1_reset_pin $gate 0]
  eco_connect $gate $pin $clear
  puts "eco: $name ([[$gate getMaster] getName]) pin $pin from the core reset to b1_read_hold_clear"
}

# B0's STATUS bit 2 term: read_hold[2] = read_d | (read_flag & rst_n); drop rst_n
set read_flop [eco_flop "u_reg_port.read_hold\[2\]"]
set gate [b1_driver [[$read_flop findITerm D] getNet] AO22]
b1_drop_reset $gate 1 [b1_other [b1_reset_pin $gate 1]]

# The synchronizer may no longer see the core reset; the acknowledge level and the read register
# must see it, and the read register the synchronized request as well
foreach flop [list $meta $stable] {
  if {[lsearch -glob [eco_cone [[$flop findITerm D] getNet]] u_core_reset_sync.*] >= 0} {
    eco_fail "[$flop getName] still sees the core reset"
  }
}
set registers [concat [list $ack_flop] [lmap inst [$::eco_block getInsts] {
  expr {[regexp {^u_reg_port\.read_hold\[\d+\]\$} [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}}]]
foreach flop $registers {
  set cone [eco_cone [[$flop findITerm D] getNet]]
  if {[lsearch -glob $cone u_core_reset_sync.*] < 0 || [lsearch -glob $cone u_reg_port.u_request_sync.stable*] < 0} {
    eco_fail "[$flop getName] no longer sees both the core reset and the synchronized request"
  }
}
puts "eco: synchronizer clear of the core reset, [llength $registers] registers see it with the request"

set reset_gates [expr {$::eco_gates - $gates_before}]
puts "eco: reset fix uses $reset_gates spare gates"
if {$reset_gates > 30} {
  eco_fail "the reset fix takes more than 30 spare gates"
}
