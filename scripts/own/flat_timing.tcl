source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/flat_design.tcl
set out $::env(OUT)
set corner $::env(CORNER)
set result [open $out/result.txt w]
proc result {args} { puts $::result [join $args \t]; flush $::result }

load_flat_design $corner
result cells [llength [get_cells -hierarchical *]]
result unlinked [llength $::unlinked] [join [lrange $::unlinked 0 4] " "]
constrain_flat_design $::env(SIGNOFF_MODE)

# annotation
if {$::with_parasitics} {
  lassign [parasitic_coverage $out/unannotated.rpt] missing drivers
  result unannotated $missing $drivers
}

# slack
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  result $word [format %.4f [expr {$worst * 1e9}]] [format %.4f [expr {$total * 1e9}]]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/$word.rpt
}

# paths through the engines' ports
set boundary [get_pins -quiet {u_engine0/* u_engine1/* u_engine2/* u_engine3/*}]
result boundary_pins [llength $boundary]
foreach {side word} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 8 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end $ends {
    result crossing $word [format %.4f [expr {[$end slack] * 1e9}]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
  report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $out/crossing_$word.rpt
}

result done
close $result
