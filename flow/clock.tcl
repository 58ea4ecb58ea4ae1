foreach stage {cts route} {
  if {[file exists flow/settings/$level/$stage.tcl]} { source flow/settings/$level/$stage.tcl }
}

# buffers of a built tree whose outputs reach register clock pins
proc clock_leaf_drivers {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# spread of the clock arrival at register clock pins, by clock and corner
proc report_register_latency {file} {
  set report [open $file w]
  set spread {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend spread [list $clock $corner] [expr {$seconds * 1e12}]
      }
    }
  }
  dict for {key arrivals} $spread {
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set sum 0.0
    foreach time $arrivals { set sum [expr {$sum + $time}] }
    puts $report [format "%-14s %-6s registers %6d  min %7.1f  mean %7.1f  max %7.1f  10%% %7.1f  90%% %7.1f" \
      {*}$key $count [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end] \
      [lindex $arrivals [expr {$count / 10}]] [lindex $arrivals [expr {$count * 9 / 10}]]]
  }
  close $report
}

# clock tree latency inside a hardened block, from its slow view
proc block_insertion {block} {
  set text [read [open $::env(FLOW_DIR)/$block/views/${block}_slow.lib]]
  if {![regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no clock tree latency for clk in the $block view"
  }
  return $value
}

# mean slow-corner clock arrival at this level's own registers of clk, in ps
proc own_register_latency {} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  return [expr {$sum / $count * 1e12}]
}

# a chain of buffers between the clock port and the blocks' branch, so that the registers inside the
# blocks see the same latency as this level's own
proc balance_blocks {{apply 1}} {
  set block [ord::get_db_block]
  set own [own_register_latency]
  set sum 0.0
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hard_blocks} continue
    lappend insts $inst
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set sum [expr {$sum + $arrival + [block_insertion [[$inst getMaster] getName]]}]
  }
  set inside [expr {$sum / [llength $insts]}]
  puts "clock balance: own registers [format %.1f $own] ps, block registers [format %.1f $inside] ps"
  set missing [expr {$own - $inside}]
  if {!$apply || abs($missing) < 15} { return }

  # the early side gets the chain: the blocks' branch off the port, or everything behind this level's
  # clock mux
  if {$missing > 0} {
    set branch {}
    foreach inst $insts {
      lassign [branch_top [$inst findITerm clk]] feed pin
      lappend branch $pin
    }
    set branch [lsort -unique $branch]
  } else {
    set gate [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
      expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : ""}}] ?*] 0]
    lassign [branch_top [[$block findInst $gate] findITerm CLK]] root_net pin
    set branch {}
    foreach pin [$root_net getITerms] {
      if {[$pin isInputSignal]} { lappend branch $pin }
    }
    set driver [$root_net getFirstOutput]
    set feed [odb::dbNet_create $block clkdelay_root_net]
    $feed setSigType CLOCK
    $driver disconnect
    $driver connect $feed
  }
  pad_chain $feed $branch [expr {abs($missing)}] clkdelay
}

# the net at the top of a clock branch, where buffers end at a port or a gate, and the pin on it that
# leads down to the given one
proc branch_top {pin} {
  while {1} {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list $net $pin]
    }
    set pin [[$driver getInst] findITerm A]
  }
}

# the gate or mux at the top of the buffers above a register clock pin
proc clock_source {pin} {
  while {1} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $inst }
    set pin [$inst findITerm A]
  }
}

# mean slow-corner arrival of this level's own registers, by the gate or mux above them
proc latency_by_source {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set source [clock_source [sta::sta_to_db_pin $pin]]
      if {$source eq ""} continue
      dict lappend sums [$source getName] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set means {}
  dict for {name values} $sums {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $name $mean
    puts [format "clock sources: %-40s %5d registers, %7.1f to %7.1f ps, mean %7.1f" $name [llength $values] \
      [lindex $values 0] [lindex $values end] $mean]
  }
  return $means
}

# the clock gates are hung at the root beside the ungated tree, one buffer each, and every branch is then
# padded by a buffer chain up to the latest one
proc balance_gates {} {
  set block [ord::get_db_block]
  set root ""
  set entries {}
  dict for {name mean} [latency_by_source] {
    set inst [$block findInst $name]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      set root [[$inst getFirstOutput] getNet]
    }
  }
  if {$root eq ""} { error "no ungated registers to balance the gates against" }
  set tree {}
  foreach pin [$root getITerms] {
    if {[$pin isInputSignal]} { lappend tree $pin }
  }
  pad_chain $root $tree 0 clkhang_root
  dict set entries [[$root getFirstOutput] getInst] [[$block findInst clkhang_root_0] findITerm A]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set prefix clkhang_[string map {/ _} [$inst getName]]
    pad_chain $root [list [$inst findITerm CLK]] 0 $prefix
    dict set entries $inst [[$block findInst ${prefix}_0] findITerm A]
  }

  estimate_parasitics -placement
  set means [latency_by_source]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {inst entry} $entries {
    set missing [expr {$target - [dict get $means [$inst getName]]}]
    if {$missing < 10} continue
    pad_chain $root [list $entry] $missing clkpad_[string map {/ _} [$inst getName]]
  }
  puts "clock gates: every branch padded to [format %.1f $target] ps"
}

# a chain of buffers, about 20 ps each at the slow corner, from a net to the given pins
proc pad_chain {net pins delay prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count [expr {max(1, int(round($delay / 20.0)))}]
  lassign [[lindex $pins 0] getAvgXY] found x1 y1
  lassign [list $x1 $y1] x0 y0
  if {[$net getFirstOutput] ne "NULL"} {
    lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  }
  set feed $net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {int($x0 + ($x1 - $x0) * ($index + 0.5) / $count)}]
    set y [expr {int($y0 + ($y1 - $y0) * ($index + 0.5) / $count)}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $output
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $feed
  }
  puts "clock pads: $prefix, $count buffers"
}

proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise]
}
