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

# clock tree latency inside a hardened block, from its slow view: the mean of its shortest and longest
# tree path, as the slice's tree and scripts/clock_tree.sh count it; the longest alone left the fifth routed
# slice 28.3 ps late against the engines at SS, since the balance after global route then padded nothing
proc block_insertion {block} {
  set stream [open $::env(FLOW_DIR)/$block/views/${block}_slow.lib]
  set text [read $stream]
  close $stream
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {pin\("clk"\).*?timing_type : %s;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} { error "no $type for clk in the $block view" }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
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

# chains at the blocks' clock pins, or ahead of this level's root mux and its copies, so that the registers
# inside the blocks see the same latency as this level's own; in rounds, since each chain loads the port
proc balance_blocks {{apply 1} {spef ""}} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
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

    set pins {}
    if {$missing > 0} {
      foreach inst $insts { lappend pins [$inst findITerm clk] }
    } else {
      foreach name [dict keys [latency_by_source]] {
        set inst [$block findInst $name]
        if {[string match AO21* [[$inst getMaster] getName]]} { lappend pins [$inst findITerm A1] }
      }
    }
    if {![llength $pins]} { error "no clock pin to pad" }
    foreach pin $pins {
      pad_chain [$pin getNet] [list $pin] [expr {max(20, abs($missing) * 0.8)}] \
        clkdelay${round}_[string map {/ _} [[$pin getInst] getName]]
    }
    detailed_placement
    # the new chains are estimated; after global route every other net reads its global-route parasitics
    # again, which the estimate replaces (the seventh run's second round read the top's registers 81 ps
    # later on placement estimates than the first had on global-route wires)
    estimate_parasitics -placement
    if {$spef ne ""} { read_spef $spef }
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
  set roots {}
  set gates {}
  dict for {name mean} [latency_by_source] {
    set inst [$block findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[string match clone* $name]} {
      lappend roots $inst
    } else {
      set roots [linsert $roots 0 $inst]
    }
  }
  if {![llength $roots]} { error "no ungated registers to balance the gates against" }

  # the tree builder may clone the mux, so each copy's tree hangs from it by a buffer of its own
  set entries {}
  foreach inst $roots {
    set net [[$inst getFirstOutput] getNet]
    set tree {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { lappend tree $pin }
    }
    set prefix clkhang_[string map {/ _} [$inst getName]]
    pad_chain $net $tree 0 $prefix
    dict set entries $inst [[$block findInst ${prefix}_0] findITerm A]
  }
  set root [[[lindex $roots 0] getFirstOutput] getNet]
  foreach inst $gates {
    set prefix clkhang_[string map {/ _} [$inst getName]]
    pad_chain $root [list [$inst findITerm CLK]] 0 $prefix
    dict set entries $inst [[$block findInst ${prefix}_0] findITerm A]
  }

  # a buffer's delay depends on its wire, so the pads grow in rounds and stop short of the target
  for {set round 0} {$round < 5} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set means [latency_by_source]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    dict for {inst entry} $entries {
      set missing [expr {$target - [dict get $means [$inst getName]]}]
      if {$missing < 12} continue
      set prefix clkpad${round}_[string map {/ _} [$inst getName]]
      pad_chain [$entry getNet] [list $entry] [expr {max(20, $missing * 0.8)}] $prefix
      dict set entries $inst [[$block findInst ${prefix}_0] findITerm A]
      incr padded
    }
    puts "clock gates: round $round, target [format %.1f $target] ps, $padded branches padded"
    if {!$padded} break
  }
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

# registers on port paths that the tree left far from their clock's mean move to a nearby leaf whose
# registers are close to it, since port budgets count from the mean
proc align_port_registers {window reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

  # each leaf net with the median arrival of its registers, by clock
  set leaves {}
  set means {}
  dict for {clock pins} $latencies {
    set sum 0.0
    set arrivals {}
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners slow] * 1e12}]
      set sum [expr {$sum + $time}]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict lappend arrivals [$iterm getNet] $time
    }
    dict set means $clock [expr {$sum / [dict size $pins]}]
    dict for {net times} $arrivals {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      dict set leaves $clock $net [list [lindex [lsort -real $times] [expr {[llength $times] / 2}]] \
        {*}[lrange [$driver getAvgXY] 1 2] 0]
    }
  }

  set registers {}
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    lappend registers $inst
  }
  set moved 0
  set left 0
  foreach inst [lsort -unique $registers] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set found ""
    dict for {clock nets} $leaves {
      if {[dict exists $nets $net]} { set found $clock }
    }
    if {$found eq ""} continue
    set mean [dict get $means $found]
    set now [lindex [dict get $leaves $found $net] 0]
    if {abs($now - $mean) <= $window} continue
    lassign [$pin getAvgXY] ok x y
    set best ""
    dict for {candidate spec} [dict get $leaves $found] {
      lassign $spec time leaf_x leaf_y added
      if {$added >= 8 || abs($time - $mean) > $window / 2.0} continue
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach * $units} continue
      if {[clock_source $pin] ne [clock_source [$candidate getFirstOutput]]} continue
      if {$best eq "" || abs($time - $mean) < abs([lindex [dict get $leaves $found $best] 0] - $mean)} {
        set best $candidate
      }
    }
    if {$best eq ""} { incr left; continue }
    $pin disconnect
    $pin connect $best
    dict set leaves $found $best [lreplace [dict get $leaves $found $best] 3 3 \
      [expr {[lindex [dict get $leaves $found $best] 3] + 1}]]
    incr moved
  }
  puts "port registers: $moved moved toward their clock's mean, $left with no leaf in reach"
}
