source flow/common.tcl
source flow/clock.tcl

# sessions after global route, one for each step of eco_steps and a last one that routes the whole layout
# globally again for the detailed router; the constraints set a global named mode, so the step's mode has
# a name of its own
set index $::env(STEP)
if {$index > [llength $eco_steps]} { exit 3 }
set last [expr {$index == [llength $eco_steps]}]
if {$last} {
  set step {report func slow}
} else {
  set step [lindex $eco_steps $index]
}
lassign $step kind step_mode corner
if {$kind ni {balance repair report}} { error "unknown step $kind in eco_steps" }

read_db $out/grt.odb
read_libraries $corner
set_dont_use_cells
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out/reports/eco_${index}_congestion.rpt
set spef $out/eco_${index}.spef
estimate_parasitics -global_routing -spef_file $spef
# the SDC chooses the port budgets' reference register, the one nearest the mean clock arrival, when it is
# read, so it comes after these wires, and the wires again after it, whose loads it sets; OpenSTA cannot
# replace an input delay with a reference pin, so the SDC is read once (design review C20)
set ::clock_tree_built 1
read_constraints $step_mode
set_propagated_clock [all_clocks]
read_spef $spef
set report $out/reports/eco_${index}_${kind}_${step_mode}_$corner.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

if {$last} {
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  write_db $out/grt.odb
  exit
}

# the branches below the root mux drift apart on global-route wires, so each early one gets a short chain
# at its entry, ahead of its gate or of the free branches' buffers, for 90% of what it lacks
if {$kind eq "balance"} {
  set means [latency_by_source]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name mean} $means {
    set missing [expr {$target - $mean}]
    if {$missing < 15} continue
    set inst [$block findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      set pins {}
      foreach buffer [$block getInsts] {
        if {[string match clkcore_free* [$buffer getName]]} { lappend pins [$buffer findITerm A] }
      }
    }
    if {![llength $pins]} { error "no entry to pad for the branch of $name" }
    foreach pin $pins {
      set fixed [[$pin getInst] isDoNotTouch]
      [$pin getInst] setDoNotTouch 0
      pad_chain [$pin getNet] [list $pin] [expr {$missing * 0.9}] clkeco${index}_[string map {/ _} [[$pin getInst] getName]]
      [$pin getInst] setDoNotTouch $fixed
    }
  }
  puts "clock balance: target [format %.1f $target] ps"
  # global-route wires read the top's registers 72 to 80 ps later than extraction and the engines' 25 ps
  # later (design review C17), so a balance of the engines against the top here delays the engines by some
  # 50 ps more than the routed layout needs (the ninth run: three BUFx4, 100 ps routed, at each engine's
  # clock pin, under the routed balance's own), and the routed balance can only add to it. The engines are
  # measured here and balanced on the extracted wires of the routed layout (flow/route_fix.tcl); the new
  # chains get placement estimates, every other net keeps its global-route parasitics
  estimate_parasitics -placement
  read_spef $spef
  balance_blocks 0 $spef
}

# clock nets whose far registers see too much slew get a second driver beside the first, fed like it, and
# each drives the loads of one half of the net; a net with one or two loads gets a stronger driver instead.
# Both stay where the first stood: drivers moved to their halves' centroids drew long wires from the net
# above (82 ps at FF ahead of one), which put their registers up to 100 ps behind their neighbours and left
# hold misses at FF that repair did not reach (u_slice_stats/drop_seen, -24.9 ps)
proc split_clock_nets {limit} {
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
    set twin [odb::dbInst_create $block [$inst getMaster] clksplit${::index}_[string map {/ _} [$inst getName]]]
    set output [odb::dbNet_create $block clksplit${::index}_[string map {/ _} [$inst getName]]_net]
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $output
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    foreach sink [lindex $groups 1] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
    puts "clock nets: $name split, [llength [lindex $groups 1]] of [llength $sorted] loads to a second driver"
  }
}

# repair on global-route delays without the incremental router, which stalls on this layout; the next
# step's global route measures the result
if {$kind eq "repair"} {
  if {$step_mode eq "func" && $corner eq "slow"} {
    split_clock_nets $clock_slew_limit
  }

  # the nets that these edits and the resizer change get placement estimates, every other net keeps its
  # global-route parasitics; the estimate is the platform's M3 figures scaled by estimate_detour, since a
  # round on the figures fitted to extraction found one setup miss where global route showed 203
  set_wire_rc -signal -resistance [expr {3.63251e-02 * $estimate_detour}] \
    -capacitance [expr {1.53955e-01 * $estimate_detour}]
  estimate_parasitics -placement
  read_spef $spef
  if {$step_mode eq "func" && $corner eq "slow"} {
    set_max_fanout $max_fanout [current_design]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -repair_tns 100 -max_passes $repair_passes {*}$setup_repair_args
  }
  repair_timing -hold -hold_margin $hold_margin -max_passes $repair_passes
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -min >> $report
}

detailed_placement
if {$kind eq "repair" && $step_mode eq "func" && $corner eq "slow"} {
  # legalizing moves some of the new buffers tens of um from where the resizer put them (56.6 um at most in
  # a round on c6201f2), which leaves long wires that only the next round's global route shows; the moved
  # cells' nets are estimated again and repaired once more
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  detailed_placement
}
check_placement -verbose
global_connect
write_db $out/grt.odb
