# holds a placed level and its flow settings to the specification's floorplan and scan targets
set level $::env(LEVEL)
set odb_file $::env(ODB)
set stage $::env(STAGE)
foreach file [glob flow/settings/$level/*.tcl] {
  source $file
}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

# routing layers
set layer_target [dict get {denc_engine M6 denc_slice M7} $level]
if {[info exists max_routing_layer]} {
  verdict routing_layers [expr {$max_routing_layer eq $layer_target}] "flow routes to $max_routing_layer, specification $layer_target"
} else {
  verdict routing_layers 0 "the flow's settings give no top routing layer, specification $layer_target"
}

# utilization and aspect
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set aspect [expr {max($width / $height, $height / $width)}]
if {$level eq "denc_engine"} {
  verdict utilization_setting [expr {$target_utilization == 0.54}] "flow sizes the core for [format %.2f $target_utilization], specification 0.54"
  if {$stage eq "final"} {
    set ok [expr {abs($utilization - 0.54) <= 0.03}]
  } else {
    set ok [expr {$utilization <= 0.56}]
  }
  verdict utilization $ok "[format %.1f [expr {100 * $utilization}]]% at $stage over a core of [format %.1f $width] x [format %.1f $height] um"
  verdict aspect [expr {$aspect <= 1.5}] "[format %.2f $aspect], at most 1.5"
}

# macro orientation, keep-outs and placement
proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set bad_orient {}
set bad_edge {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$master eq "denc_engine"} {
    if {$orient ne "R0"} {
      lappend bad_orient "$name $orient"
    }
    continue
  }
  if {$orient ni {R0 MY}} {
    lappend bad_orient "$name $orient"
  }
  if {$level eq "denc_engine"} {
    if {[string match u_tgt_bank* $name]} {
      set want R0
      set flush [expr {abs($x1 - $core_x1) < 0.01}]
    } else {
      set want MY
      set flush [expr {abs($x0 - $core_x0) < 0.01}]
    }
    if {$orient ne $want} {
      lappend bad_orient "$name $orient, wanted $want"
    }
    if {!$flush} {
      lappend bad_edge $name
    }
  }
}
verdict macro_orientation [expr {[llength $bad_orient] == 0}] "[llength $macros] macros, pins facing the logic: [join $bad_orient {, }]"
if {$level eq "denc_engine"} {
  verdict macro_flush [expr {[llength $bad_edge] == 0}] "reference and bucket on the west edge, target on the east: [join $bad_edge {, }]"
}

# no standard cell inside a macro's keep-out
set intruders 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "denc_engine"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set keep [expr {$macro_halo - 0.01}]
  set kx0 [expr {max($x0 - $keep, $core_x0)}]
  set ky0 [expr {max($y0 - $keep, $core_y0)}]
  set kx1 [expr {min($x1 + $keep, $core_x1)}]
  set ky1 [expr {min($y1 + $keep, $core_y1)}]
  foreach cell $cells {
    if {[$cell getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    if {[[$cell getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $kx1 && $cx1 > $kx0 && $cy0 < $ky1 && $cy1 > $ky0} {
      incr intruders
    }
  }
}
verdict keep_out [expr {$macro_halo >= 2.0 && $intruders == 0}] "$intruders cells inside a keep-out of $macro_halo um"

# engines in one row, engine 0 to the west, channels of at most 12 um
if {$level eq "denc_slice"} {
  set engines {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "denc_engine"} {
      lappend engines [list [$inst getName] {*}[box_um [$inst getBBox]]]
    }
  }
  set engines [lsort -index 0 $engines]
  set row_ok [expr {[llength $engines] == 4}]
  set channels {}
  for {set index 1} {$index < [llength $engines]} {incr index} {
    lassign [lindex $engines [expr {$index - 1}]] west_name wx0 wy0 wx1 wy1
    lassign [lindex $engines $index] east_name ex0 ey0 ex1 ey1
    set channel [expr {$ex0 - $wx1}]
    lappend channels [format %.2f $channel]
    if {$channel < 0 || $channel > 12.0 || abs($ey0 - $wy0) > 0.01} {
      set row_ok 0
    }
  }
  verdict engine_row $row_ok "[llength $engines] engines, channels [join $channels {, }] um"
}

# pin sides
set sides [dict get {
  denc_engine {south {load_* inst_*} north {cfg_* stat_*}}
  denc_slice {south {fab_* clk core_rst_n} north {axi_* clk_axi_en} west {test_mode scan_*}}
} $level]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  if {$want eq ""} {
    continue
  }
  incr checked
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] px0 py0 px1 py1
  set on [dict create south [expr {$py0 <= $die_y0 + 0.01}] north [expr {$py1 >= $die_y1 - 0.01}] west [expr {$px0 <= $die_x0 + 0.01}] east [expr {$px1 >= $die_x1 - 0.01}]]
  if {![dict get $on $want]} {
    lappend misplaced "$name not $want"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $checked > 0}] "$checked pins checked [join [lrange $misplaced 0 9] {, }]"

# scan chains, traced in the database
set sequential 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr sequential
  } elseif {[string match DFF* $master] && ![string match *sync_q* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $sequential > 0}] "$sequential scan flops, [llength $plain] plain flops outside synchronizers"

set engine_lengths {}
if {$level eq "denc_slice"} {
  set report [open $::env(ENGINE_CHAINS)]
  gets $report
  while {[gets $report line] >= 0} {
    dict set engine_lengths [lindex [split $line \t] 0] [lindex [split $line \t] 4]
  }
  close $report
}

# the chain's next element seen from a net, through buffers and inverters that repair may have added
proc chain_loads {net chain depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst]
    } elseif {$pin eq "scan_in\[$chain\]" && $master eq "denc_engine"} {
      lappend found [list engine $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master] && $depth < 64} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_loads $out $chain [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set lengths {}
set chain_faults {}
set in_chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set done 0
  set steps 0
  while {!$done && $net ne "NULL" && $steps < 100000} {
    incr steps
    set loads [chain_loads $net $chain 0]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain has [llength $loads] successors after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item
    switch $kind {
      port {
        set done 1
      }
      flop {
        incr length
        incr in_chains
        set net [[$item findITerm QN] getNet]
      }
      latch {
        lappend clocks [[[$item findITerm CLK] getNet] getName]
        set net [[$item findITerm Q] getNet]
      }
      engine {
        incr length [dict get $engine_lengths $chain]
        set net [[$item findITerm "scan_out\[$chain\]"] getNet]
      }
    }
  }
  if {!$done} {
    lappend chain_faults "chain $chain broken after $length flops"
  }
  if {$level eq "denc_slice" && $clocks ne {scan_clk_top scan_clk_eng0 scan_clk_eng1 scan_clk_eng2}} {
    lappend chain_faults "chain $chain lockup latches on {$clocks}"
  }
  lappend lengths $length
}
if {[llength $lengths] == 0} {
  lappend chain_faults "no scan_in ports"
  set lengths 0
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $in_chains == $sequential}] "[llength $lengths] chains hold $in_chains of $sequential scan flops of this level [join $chain_faults {, }]"
verdict scan_length [expr {$longest <= 1200 && $longest > 0}] "longest chain $longest flops, at most 1200"
verdict scan_balance [expr {$longest > 0 && $shortest >= 0.98 * $longest}] "shortest $shortest, longest $longest, within 2%"

puts "checks failed: $failures"
if {$failures > 0} {
  exit 1
}
