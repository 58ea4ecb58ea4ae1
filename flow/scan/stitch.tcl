# stitch scan flops into balanced chains by location; at the slice, chains run on through the engines
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set band_um 10.0
if {[info exists ::env(SCAN_BAND_UM)]} {
  set band_um $::env(SCAN_BAND_UM)
}
set report_file $::env(SCAN_REPORT)
set group_name $::env(SCAN_GROUP)
set dbu [$block getDefUnits]

proc net_of_bterm {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 2 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc out_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# a tied-low output port leaves its tie net; the tie cell goes when nothing else uses it
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# scan flops of this level in serpentine order over horizontal bands
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    set band [expr {int($y / $band_um)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
  }
}
set flops [lsort -real -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 3 "scan: $total scan flops for $chain_count chains"
}

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "denc_engine"} {
    lappend engines [$inst getName]
  }
}
set engines [lsort $engines]

# chain lengths inside the engine, from its own chain report
set engine_chain {}
if {[llength $engines] > 0} {
  set engine_report [open $::env(SCAN_ENGINE_REPORT)]
  gets $engine_report
  while {[gets $engine_report line] >= 0} {
    dict set engine_chain [lindex [split $line \t] 0] [lindex [split $line \t] 4]
  }
  close $engine_report
}

set report [open $report_file w]
puts $report "chain\tscan_in\tscan_out\tsegments\tflops\tlockup_latches"
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set net [net_of_bterm $block "scan_in\[$chain\]"]
  foreach item [lrange $flops $start [expr {$start + $length - 1}]] {
    set inst [lindex $item 2]
    [$inst findITerm SI] connect $net
    set net [out_net $block [$inst findITerm QN] "[$inst getName]_scan_q"]
  }
  incr start $length
  set segments "$group_name:$length"
  set chain_flops $length
  set latches {}

  # forward crossings only: top, engine 0, 1, 2, 3, each through a lockup latch on the upstream clock
  set upstream_clock scan_clk_top
  set engine_index 0
  foreach engine $engines {
    set latch_name "u_scan_lockup_${chain}_${engine_index}"
    set latch [odb::dbInst_create $block $latch_master $latch_name]
    if {$upstream_clock eq "scan_clk_top" && [info exists ::scan_top_latch_net]} {
      set clock_net [$block findNet $::scan_top_latch_net]
      if {$clock_net eq "NULL"} {
        utl::error FLW 4 "scan: no net $::scan_top_latch_net for the top's lockup latches"
      }
      [$latch findITerm CLK] connect $clock_net
    } else {
      [$latch findITerm CLK] connect [net_of_bterm $block $upstream_clock]
    }
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "${latch_name}_q"]
    [$latch findITerm Q] connect $net
    lappend latches "$latch_name\@$upstream_clock"

    set engine_inst [$block findInst $engine]
    set scan_in [$engine_inst findITerm "scan_in\[$chain\]"]
    set box [$engine_inst getBBox]
    set pin_box [$scan_in getBBox]
    $latch setLocation [$pin_box xMin] [expr {[$box yMin] - 4 * $dbu}]
    $latch setPlacementStatus PLACED
    $scan_in disconnect
    $scan_in connect $net

    set scan_out [$engine_inst findITerm "scan_out\[$chain\]"]
    $scan_out disconnect
    set net [odb::dbNet_create $block "${engine}_scan_out_${chain}"]
    $scan_out connect $net
    set engine_flops [dict get $engine_chain $chain]
    append segments " $engine:$engine_flops"
    incr chain_flops $engine_flops
    set upstream_clock "scan_clk_eng$engine_index"
    incr engine_index
  }

  drive_port $block "scan_out\[$chain\]" $net
  puts $report "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t$segments\t$chain_flops\t[join $latches { }]"
}
close $report
utl::report "scan: $total flops of this level in $chain_count chains, [expr {[llength $engines] * $chain_count}] lockup latches"
