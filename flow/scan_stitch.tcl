# Scan chain stitching for cianjur_pf

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Follow a pin back through buffers, inverters and clock gates to its source
proc source_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Sort the scan flops by clock
set domains [dict create clk {} reg_clk {}]
set orphans {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set source [source_of [$inst findITerm CLK]]
  if {[lindex $source 0] eq "port" && [dict exists $domains [lindex $source 1]]} {
    dict lappend domains [lindex $source 1] $inst
  } else {
    lappend orphans [$inst getName]
  }
}
if {[llength $orphans] > 0} {
  error "scan stitch: flops on no known clock: [lrange $orphans 0 9]"
}
foreach inst [dict get $domains clk] {
  set ::domain($inst) clk
}
foreach inst [dict get $domains reg_clk] {
  set ::domain($inst) reg_clk
}

# Mark first synchronizer stages: data straight from a reset port or from the other clock's flops
proc first_stage {inst} {
  set source [source_of [$inst findITerm D]]
  if {[lindex $source 0] eq "port"} {
    return [expr {[lindex $source 1] in {rst_n reg_rst_n}}]
  }
  if {[lindex $source 0] eq "cell"} {
    set driver [lindex $source 1]
    if {[info exists ::domain($driver)] && $::domain($driver) ne $::domain($inst)} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [list $x $y]
}

# Order a band in two passes: east along its lower half, back west along its upper half
proc serpentine {flops} {
  set points [lmap inst $flops {list $inst {*}[center $inst]}]
  set points [lsort -real -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set lower [lsort -real -increasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $points $half end]]
  return [lmap point [concat $lower $upper] {lindex $point 0}]
}

# Split flops into bands of equal count from south to north
proc bands {flops count} {
  set points [lsort -real -index 2 [lmap inst $flops {list $inst {*}[center $inst]}]]
  set total [llength $points]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend result [lmap point [lrange $points $first $last] {lindex $point 0}]
  }
  return $result
}

# Tell whether a flop's data input sees the synchronized core reset within three gates
proc has_reset {inst} {
  set inputs [list [$inst findITerm D]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach iterm $inputs {
      set source [source_of $iterm]
      if {[lindex $source 0] ne "cell"} {
        continue
      }
      set driver [lindex $source 1]
      if {[string match *reset_sync.u_bypass [$driver getName]]} {
        return 1
      }
      if {[info exists ::domain($driver)]} {
        continue
      }
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          lappend next $candidate
        }
      }
    }
    set inputs $next
  }
  return 0
}

# End a chain on a flop that the reset sets, so that its scan output is known in function mode
proc end_on_reset_flop {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {[has_reset $inst] && ![first_stage $inst]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan stitch: no flop with a reset in a chain of [llength $chain]"
}

# Put falling-edge flops first, then move a first synchronizer stage off the end
proc finish_chain {chain} {
  set falling {}
  set rising {}
  foreach inst $chain {
    if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat $falling $rising]
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: a chain of synchronizer stages only"
  }
  set last [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [end_on_reset_flop [concat $chain [list $last]]]
}

# Net behind an input port's buffer, or the port's own net
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Give a scan input port a buffer beside its pin
proc buffered_input {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_port_buffer_[string map {[ _ ] {}} $name]]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set inner [odb::dbNet_create $block scan_port_net_[string map {[ _ ] {}} $name]]
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Drive a scan output port from the chain's last flop through a buffer, in place of its tie cell
proc drive_output {name flop} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  set chain_net [[$flop findITerm QN] getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block scan_chain_[$flop getName]]
    [$flop findITerm QN] connect $chain_net
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    error "scan stitch: $name has no driver"
  }
  set inst [$driver getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set tie_net [[$inst findITerm A] getNet]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
    if {![info exists tie] || ![regexp {^TIELO} [[$tie getMaster] getName]]} {
      error "scan stitch: $name is not tied low"
    }
    odb::dbInst_destroy $tie
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $chain_net
    return
  }
  if {![regexp {^TIELO} [[$inst getMaster] getName]]} {
    error "scan stitch: $name is not tied low"
  }
  odb::dbInst_destroy $inst
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
    scan_port_buffer_[string map {[ _ ] {}} $name]]
  set core [$block getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
}

# Link one chain from its input port to its output port
proc stitch {chain in out enable_net} {
  set previous [buffered_input $in]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] scan_chain_[$inst getName]]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_output $out [lindex $chain end]
}

set enable_net [port_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chains {}
set index 0
foreach band [bands [dict get $domains clk] 8] {
  lappend chains [list clk scan_in\[$index\] scan_out\[$index\] [finish_chain [serpentine $band]]]
  incr index
}
lappend chains [list reg_clk scan_reg_in scan_reg_out [finish_chain [serpentine [dict get $domains reg_clk]]]]
foreach entry $chains {
  lassign $entry clock in out chain
  stitch $chain $in $out $enable_net
  puts $report "chain $in $out $clock [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "scan stitch: %-14s to %-15s on %-7s %5d flops" $in $out $clock [llength $chain]]
}
close $report
