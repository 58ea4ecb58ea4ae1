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
