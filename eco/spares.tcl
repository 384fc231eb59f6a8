# Spare cell procedures for the B0 changes

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDefUnits]
set ::eco_used {}
set ::eco_touched {}
set ::eco_gates 0

proc eco_fail {message} {
  puts "eco: $message"
  error "eco: $message"
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu}]]
}

# Note a net whose wires must be routed again, because it lost or gained a pin
proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

# Move one instance pin to another net
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on [$inst getName]"
  }
  set old [$iterm getNet]
  eco_touch $old
  eco_touch $net

  # Lift the spares' own protection for the move, and give it back
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held [list $old $net] {
    if {$held ne "NULL" && [$held isDoNotTouch]} {
      $held setDoNotTouch 0
      lappend restore $held
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  if {[info exists restore]} {
    foreach held $restore {
      $held setDoNotTouch 1
    }
  }
}

# Find the flop that synthesis named after an RTL register
proc eco_flop {register} {
  foreach inst [$::eco_block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "${register}\$" $name] == 0} {
      return $inst
    }
  }
  eco_fail "no flop for register $register"
}

# A spare that an earlier stepping took drives a load other than the scan path:
# scan inputs, and buffers or inverters that lead only to scan inputs and ports
proc eco_scan_only {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ![eco_scan_only $out]} {
      return 0
    }
  }
  return 1
}

proc eco_spare_taken {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![eco_scan_only $net]} {
      return 1
    }
  }
  return 0
}

# Take the unused spare of a kind nearest to a point
proc eco_spare {kind x y} {
  set best {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {$kind eq "flop"} {
      if {![regexp {^spare_flop_\d+_\d+$} $name]} {
        continue
      }
    } elseif {![regexp "^spare_logic_\\d+_\\d+_${kind}\$" $name]} {
      continue
    }
    if {[lsearch -exact $::eco_used $name] >= 0 || [eco_spare_taken $inst]} {
      continue
    }
    lassign [eco_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    eco_fail "no $kind spare left"
  }
  set inst [lindex $best 1]
  lappend ::eco_used [$inst getName]
  puts [format "eco: %s %s at %.1f um" $kind [$inst getName] [lindex $best 0]]
  return $inst
}

# Build one gate from a spare: kind, input nets in pin order, new output net name, place to stay near
proc eco_gate {kind inputs output x y} {
  set pins [dict get {nand2 {A B} nor2 {A B} inv {A} ao22 {A1 A2 B1 B2}} $kind]
  if {[llength $pins] != [llength $inputs]} {
    eco_fail "$kind takes [llength $pins] inputs"
  }
  set inst [eco_spare $kind $x $y]
  foreach pin $pins net $inputs {
    eco_connect $inst $pin $net
  }
  set net [odb::dbNet_create $::eco_block $output]
  eco_connect $inst Y $net
  incr ::eco_gates
  return $net
}

# Net of an output pin, the inverted output of a flop included
proc eco_output {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "[$inst getName]/$pin drives no net"
  }
  return $net
}

# Net that carries a flop's true value: an inverter that the base already
# drives from its QN, else a spare inverter
proc eco_true {flop x y} {
  set inverted [eco_output $flop QN]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^INVx} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  return [eco_gate inv [list $inverted] [$flop getName]_true $x $y]
}

# Net driven by the buffer of a tree nearest to a point, from the tree's root net
proc eco_nearest_copy {root x y} {
  set best [list 1e9 $root]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lassign [eco_center $inst] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < [lindex $best 0]} {
        set best [list $distance $out]
      }
      lappend nets $out
    }
  }
  return [lindex $best 1]
}

# Registers and ports in the fan-in of a net, through logic
proc eco_cone {net} {
  set registers {}
  set nets [list $net]
  array set seen {}
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      if {[info exists seen($current)]} {
        continue
      }
      set seen($current) 1
      if {[llength [$current getBTerms]]} {
        lappend registers "port:[$current getName]"
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] getType] eq "BLOCK"} {
          lappend registers [string map {\\ ""} [$inst getName]]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}

# Carry a net over a long distance through pairs of spare inverters, so that
# no weak spare drives more than about 45 um of wire
proc eco_repeat {net name x0 y0 x1 y1} {
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($distance / 45.0)) - 1}]
  if {$count % 2} {
    incr count
  }
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1.0)}]
    set net [eco_gate inv [list $net] ${name}_repeat$index $x $y]
  }
  return $net
}
