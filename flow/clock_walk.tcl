# procedures of the routed clock balance (flow/route_fix.tcl) that walk the built tree: kept apart from
# flow/clock.tcl, which every level's tree and global-route stages read, so that the routed repair can change
# without building the trees again; the balance after global route (balance_blocks in flow/clock.tcl) sums the
# blocks' register latency the same way inline

# mean arrival (ps) at the registers inside the blocks: clock pin and the view's insertion
proc block_register_latency {engines} {
  set sum 0.0
  foreach inst $engines {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set sum [expr {$sum + $arrival + [block_insertion [[$inst getMaster] getName]]}]
  }
  return [expr {$sum / [llength $engines]}]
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
