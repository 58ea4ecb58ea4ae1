# clock net repair for the sessions after global route (flow/eco.tcl)

# clock nets whose far registers see too much slew get a second driver beside them, fed like the first;
# a net with one or two loads gets a stronger driver instead
proc split_clock_nets {limit prefix} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { error "no driver for clock net $name" }
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
      puts "clock nets: $name is driven by the fixed structure and left"
      continue
    }
    if {![string match BUF* $master]} {
      puts "clock nets: $name is driven by $master and left"
      continue
    }
    set sinks {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { lappend sinks [list $pin {*}[lrange [$pin getAvgXY] 1 2]] }
    }
    if {[llength $sinks] < 3} {
      if {$master ne [$strong getName]} {
        $inst swapMaster $strong
        puts "clock nets: $name driver now [$strong getName]"
      }
      continue
    }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set twin [odb::dbInst_create $block [$inst getMaster] ${prefix}_[string map {/ _} [$inst getName]]]
    set output [odb::dbNet_create $block ${prefix}_[string map {/ _} [$inst getName]]_net]
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $output
    foreach group $groups cell [list $inst $twin] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    foreach sink [lindex $groups 1] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
    puts "clock nets: $name split, [llength [lindex $groups 1]] of [llength $sorted] loads to a second driver"
  }
}
