source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/flat_design.tcl
set out $::env(OUT)
set result [open $out/result.txt w]
proc result {args} { puts $::result [join $args \t]; flush $::result }

load_flat_design $::env(CORNER)
result unlinked [llength $::unlinked] [join [lrange $::unlinked 0 4] " "]
constrain_flat_design shift 1
if {$::with_parasitics} {
  lassign [parasitic_coverage $out/unannotated.rpt] missing drivers
  result unannotated $missing $drivers
}
sta::worst_slack_cmd max

# rising arrival at every register clock pin of each group; the macros' clock pins are no registers of a chain
foreach group {top eng0 eng1 eng2 eng3} {
  set clock [get_clocks scan_clk_$group]
  set period [get_property $clock period]
  set rise [sta::time_sta_ui [$clock time rise]]
  set fall [sta::time_sta_ui [$clock time fall]]
  set early {}
  set late {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    # a clock pin that the clock does not reach has no arrival (INF); it is counted, and fails the check
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($min) > 1e9 || abs($max) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend early $min
    lappend late $max
  }
  result unclocked $group [llength $unclocked] [join [lrange $unclocked 0 2] " "]
  if {![llength $early]} { error "no register is clocked by scan_clk_$group" }
  result group $group scan_clk_$group $period $rise $fall [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}
result done
close $result
