# procedures of the routed clock balance (flow/route_fix.tcl) that walk the built tree: kept apart from
# flow/clock.tcl, which every level's tree and global-route stages read, so that the routed repair can change
# without building the trees again; the balance after global route (balance_blocks in flow/clock.tcl) sums the
# blocks' register latency the same way inline

# mean arrival (ps) at the registers inside the blocks at SS: the clock pin's, midway between early and late
# as for the level's own registers and in scripts/clock_tree.sh, and the view's insertion; the late arrival
# alone carries the 5% derate, which reads the blocks about 10 ps later than they are
proc block_register_latency {engines} {
  set sum 0.0
  foreach inst $engines {
    set pin [get_pins [$inst getName]/clk]
    set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow] * 1e12}]
    set sum [expr {$sum + $arrival + [block_insertion [[$inst getMaster] getName]]}]
  }
  return [expr {$sum / [llength $engines]}]
}

# mean of a block's shortest and longest clock tree path (ps) in its view at a corner
proc block_tree_mean {block corner} {
  set stream [open $::env(FLOW_DIR)/$block/views/${block}_$corner.lib]
  set text [read $stream]
  close $stream
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {pin\("clk"\).*?timing_type : %s;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} { error "no $type for clk in the $block view at $corner" }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# the head of a register clock pin's branch: the gate above it, else the free branch's buffer
proc clock_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return "" }
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    if {[string match clkcore_free* [$inst getName]]} { return $inst }
    set iterm [$inst findITerm A]
  }
}
