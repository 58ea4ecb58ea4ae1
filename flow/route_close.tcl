# closing rounds of the routed repair (flow/route_eco.tcl): measurement in one mode at one corner a session,
# and the edit phase's choice of repairs from what the sessions of its round wrote

# hold endpoints under the floor, the worst slacks and, in func at the balance corners, the mean clock
# arrival at the level's own registers and memories against the blocks' registers, both midway between
# early and late as the port budgets and scripts/clock_tree.sh count them
proc close_measure {} {
  global out eco_dir index step_mode corner hard_blocks macro_masters close_hold_floor close_balance_corners
  set report $out/reports/route_eco_${index}_close_${step_mode}_$corner.txt
  set file [open $report w]
  puts $file "extracted parasitics of $::input, $step_mode at $corner"
  close $file
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report

  set rows {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $close_hold_floor] {
    lappend rows [format "hold %.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  lappend rows [format "worst_hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  lappend rows [format "worst_setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  if {$step_mode eq "func" && $corner in $close_balance_corners && [llength $hard_blocks]} {
    set own {}
    set seen {}
    dict for {clock pins} [::clock_arrival::latencies $hard_blocks] {
      if {$clock ni {clk clk_axi}} continue
      dict for {pin corners} $pins {
        lappend own [expr {[dict get $corners $corner] * 1e12}]
        dict set seen [get_full_name $pin] 1
      }
    }
    set engines {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {$master in $macro_masters} {
        set pin [get_pins [$inst getName]/clk]
        if {[dict exists $seen [get_full_name $pin]]} continue
        lappend own [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
      } elseif {$master in $hard_blocks} {
        set pin [get_pins [$inst getName]/clk]
        set at_pin [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
        lappend engines [expr {$at_pin * 1e12 + [block_tree_mean $master $corner]}]
      }
    }
    set top [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    set inside [expr {[tcl::mathop::+ {*}$engines] / [llength $engines]}]
    lappend rows [format "balance %s %.2f %.2f" $corner $top $inside]
    set file [open $report a]
    puts $file [format "own registers and memories %d, mean %.1f ps; block registers mean %.1f ps" [llength $own] \
      $top $inside]
    close $file
  }
  lappend rows done
  set file [open $eco_dir/close_${index}_${step_mode}_$corner.txt w]
  puts $file [join $rows \n]
  close $file
}

# the repairs of a closing round: the blocks' balance where it missed, the listed hold endpoints, and the
# step's own hold repair; exits with 3 where nothing missed, or where the rounds have run out
proc close_actions {} {
  global out eco_dir index round close_modes close_corners close_balance_limit close_rounds close_fix_actions
  set worst {}
  set balance {}
  set lines {}
  foreach mode $close_modes {
    foreach corner $close_corners {
      set path $eco_dir/close_${index}_${mode}_$corner.txt
      if {![file exists $path]} { error "closing round $round: no measurement $path" }
      set stream [open $path]
      set rows [split [string trim [read $stream]] \n]
      close $stream
      if {[lindex $rows end] ne "done"} { error "closing round $round: $path is incomplete" }
      foreach row [lrange $rows 0 end-1] {
        switch [lindex $row 0] {
          hold {
            lassign $row - slack name
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
          }
          worst_hold - worst_setup {
            lappend lines "$mode $corner [lindex $row 0] [lindex $row 1] ps"
          }
          balance {
            lassign $row - at top inside
            set apart [expr {$top - $inside}]
            lappend lines [format "%s balance: own %.1f ps, blocks %.1f ps, %.1f ps apart" $at $top $inside $apart]
            if {abs($apart) > $close_balance_limit} { dict set balance $at $apart }
          }
          default { error "closing round $round: unknown row '$row' in $path" }
        }
      }
    }
  }
  lappend lines "[dict size $worst] hold endpoints under the floor"
  dict for {name slack} $worst { lappend lines "  $name $slack ps" }
  dict for {at apart} $balance { lappend lines "balance at $at over the limit: $apart ps" }
  set file [open $out/reports/route_eco_${index}_close.txt w]
  puts $file [join $lines \n]
  close $file
  puts "route eco: closing round $round\n[join $lines \n]"
  if {![dict size $worst] && ![dict size $balance]} {
    puts "route eco: closing round $round, nothing misses"
    exit 3
  }
  if {$round >= $close_rounds} {
    puts "route eco: closing round $round, misses remain after $close_rounds repair rounds"
    exit 3
  }
  set ::close_hold_list $worst
  set actions {}
  if {[dict size $balance]} { lappend actions engines }
  if {[dict size $worst]} { lappend actions listed_hold }
  return [lsort -unique [concat $actions $close_fix_actions]]
}
