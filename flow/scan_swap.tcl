# Scan flop swap for cianjur_pf

set db [ord::get_db]
set block [ord::get_db_block]

# Take each plain flop's scan twin of the same size and threshold, keeping its name and nets.
# Asynchronous-clear flops have no twin; they are the reset synchronizers, which test mode bypasses.
set swapped 0
set refused {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> edge size flavor]} {
    if {[regexp {^DFFASRHQN} $master]} {
      lappend unscanned [$inst getName]
    } elseif {[regexp {^(DFF|ASYNC|SDF)} $master]} {
      lappend refused "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}
if {[llength $refused] > 0} {
  error "scan swap: flops without a scan twin: [lrange $refused 0 9]"
}
puts "scan swap: $swapped flops now scan flops, [llength $unscanned] asynchronous-clear flops left out"
foreach name $unscanned {
  puts "scan swap: left out $name"
}
