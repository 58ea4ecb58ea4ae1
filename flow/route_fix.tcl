# repair with new and resized cells on the routed database, sourced by flow/route_eco.tcl for a fix step:
# the repairs that the step names (actions, set by flow/route_eco.tcl: the top's clock branches against each
# other and the engines' against the top's, port registers against their clock's mean, clock-pin slew, slew
# and load, hold, and a closing round's measured hold endpoints), then the nets that the edits changed are routed again, globally by the incremental router
# and in detail, while every other net keeps its wires. The session has read the database, which was never
# extracted, the libraries of the step's corner alone and the step's constraints, and it reads the extracted
# parasitics itself.

set block [ord::get_db_block]

# slack and electrical checks of the session, appended to the step's report
proc fix_report {title} {
  set file [open $::fix_report_file a]
  puts $file "== $title"
  close $file
  report_tns >> $::fix_report_file
  report_wns >> $::fix_report_file
  report_worst_slack -max >> $::fix_report_file
  report_worst_slack -min >> $::fix_report_file
  report_check_types -max_slew -max_capacitance -violators >> $::fix_report_file
}
set fix_report_file $out/reports/route_eco_${index}_fix_edits.txt
file delete $fix_report_file

# every net gets a placement estimate, with the figures fitted to extraction (runs/rc_calibration.rst), and
# the routed nets then read their extracted parasitics over it; a net that the edits make or change is
# estimated again
source $platform/setRC.tcl
set_wire_rc -signal {*}$estimate_rc(signal)
set_wire_rc -clock {*}$estimate_rc(clock)
estimate_parasitics -placement
foreach loaded $corners {
  read_spef -corner $loaded $spef
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# the cells, their masters and places, and every net's pins, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

fix_report "before the edits"
puts "route fix: $step_mode at $corner: $actions"

# clock pins over the limit at SS where the session loads it, else at the step's corner, register and memory
# clock pins over one limit and the inputs of the tree's own buffers over another: those pins form clusters
# of at most fix_clock_cluster_reach um around their centroids, and the loads of the net nearer a cluster's
# centroid than the net's driver move to a new buffer at that centroid, fed by the net. The buffer stands
# beside the far loads,
# so its own input is the one long wire left on the net. The copy of the SPEF that the balance reads leaves
# the net out, so that it is estimated as its new wires will run, not read as its old ones ran
proc pin_slew {pin corner} {
  set keys(-corner) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set value [$vertex slew_scenes_string $rf $scenes max 0 4]
      if {[string is double -strict $value] && $value > $worst} { set worst $value }
    }
  }
  return [expr {[sta::time_ui_sta $worst] * 1e12}]
}
proc clock_sink_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] { dict set pins [get_full_name $pin] $pin }
  foreach pattern {*/CLK */clk} {
    foreach pin [get_pins -quiet -hierarchical $pattern] { dict set pins [get_full_name $pin] $pin }
  }
  return [dict values $pins]
}
# a new buffer fed by the net, placed at x y, which takes over the given loads
proc buffer_loads {net master stem type loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $stem]
  set output [odb::dbNet_create $block ${stem}_net]
  $output setSigType $type
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}
proc fix_clock_slew {limit tree_limit corner} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [clock_sink_pins] {
    set slew [pin_slew $pin $corner]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch]} continue
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  # the fixed structure's own cells (root, trunk and scan clock lines) keep their nets
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[pin_slew [sta::find_pin [$inst getName]/A] $corner] <= $tree_limit} continue
    dict lappend nets [$net getName] $iterm
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net $name has no driver" }
    set dxy [lrange [$driver getAvgXY] 1 2]
    # the pins over the limit in clusters of at most the reach around their centroid, each with a buffer of
    # its own: one buffer at the centroid of scattered pins left a register 98 um from it in the ninth run
    set clusters {}
    foreach iterm [dict get $nets $name] {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set found -1
      for {set k 0} {$k < [llength $clusters]} {incr k} {
        lassign [lindex $clusters $k] cx cy members
        if {abs($x - $cx) + abs($y - $cy) <= $::fix_clock_cluster_reach * 1000} { set found $k; break }
      }
      if {$found < 0} {
        lappend clusters [list $x $y [list $iterm]]
        continue
      }
      lassign [lindex $clusters $found] cx cy members
      lappend members $iterm
      set n [llength $members]
      lset clusters $found [list [expr {$cx + ($x - $cx) / double($n)}] [expr {$cy + ($y - $cy) / double($n)}] $members]
    }
    # every other load goes to the nearest cluster where that is nearer than the net's driver
    set moved {}
    set taken {}
    foreach cluster $clusters {
      lappend moved [lindex $cluster 2]
      foreach iterm [lindex $cluster 2] { dict set taken $iterm 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $driver || [[$iterm getInst] isDoNotTouch]} continue
      if {[dict exists $taken $iterm]} continue
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set best -1
      set nearest [expr {abs($x - [lindex $dxy 0]) + abs($y - [lindex $dxy 1])}]
      for {set k 0} {$k < [llength $clusters]} {incr k} {
        lassign [lindex $clusters $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} { set best $k; set nearest $distance }
      }
      if {$best >= 0} { lset moved $best [concat [lindex $moved $best] [list $iterm]] }
    }
    lappend ::pin_renames [list "" "" "" "" "" $name]
    foreach cluster $clusters loads $moved {
      lassign $cluster cx cy members
      set master [expr {[llength $loads] > 8 ? $::fix_clock_buffers(large) : $::fix_clock_buffers(small)}]
      set stem clkfix${::index}_[incr count]_[string map {/ _} [[$driver getInst] getName]]
      buffer_loads $net $master $stem CLOCK $loads $cx $cy
      puts "route fix: clock net $name, [llength $members] pins over the limit at $corner within\
        $::fix_clock_cluster_reach um, [llength $loads] loads to $stem ($master)"
    }
  }
  return $count
}

# signal pins over fix_signal_slew_limit at the step's corner, judged on the extracted parasitics, which the
# placement estimate under-reads where the router detours (a net across an engine runs on M2 and M3 round
# its top edge): the net gets a chain of buffers along its routed path from the driver to its slowest pin,
# one for every fix_signal_slew_segment um of it past the first and at least one, each where a block leaves
# a site, and the loads beyond each buffer move to it
proc route_graph {net} {
  set graph [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $graph }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set nodes [dict create]
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set nodes $point 1
      if {$previous ne "" && $previous ne $point} { lappend segments [list $previous $point] }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    }
  }
  # the router ends a path on the middle of another, so each segment is cut at every point on it
  foreach segment $segments {
    lassign $segment from to
    lassign $from x0 y0
    lassign $to x1 y1
    set on {}
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list $node [expr {abs($x - $x0) + abs($y - $y0)}]]
      }
    }
    set on [lsort -integer -index 1 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] a da
      lassign [lindex $on $i] b db
      if {$db == $da} continue
      dict lappend graph $a [list $b [expr {$db - $da}]]
      dict lappend graph $b [list $a [expr {$db - $da}]]
    }
  }
  return $graph
}
proc nearest_node {graph xy} {
  set best ""
  set distance inf
  foreach node [dict keys $graph] {
    set d [expr {abs([lindex $node 0] - [lindex $xy 0]) + abs([lindex $node 1] - [lindex $xy 1])}]
    if {$d < $distance} { set best $node; set distance $d }
  }
  return $best
}
# distances and predecessors from one node
proc route_distances {graph start} {
  set distance [dict create $start 0]
  set previous [dict create]
  set open [list $start]
  while {[llength $open]} {
    set node [lindex [lsort -integer -index 1 [lmap n $open {list $n [dict get $distance $n]}]] 0 0]
    set open [lsearch -all -inline -exact -not $open $node]
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set d [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
        if {![dict exists $distance $next]} { lappend open $next }
        dict set distance $next $d
        dict set previous $next $node
      }
    }
  }
  return [list $distance $previous]
}
proc inside_block {x y} {
  foreach box $::fix_block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
proc fix_signal_slew {limit corner master} {
  set block [ord::get_db_block]
  set ::fix_block_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::fix_block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set_max_transition $limit [current_design]
  set report [file tempfile path]
  close $report
  report_check_types -max_slew -violators > $path
  # back to the SDC's limit on every pin at this stage
  set_max_transition 320 [current_design]
  set stream [open $path]
  set nets {}
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] 1
  }
  close $stream
  file delete $path

  set count 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set graph [route_graph $net]
    if {![dict size $graph]} { puts "route fix: $name has no wires, left"; continue }
    # the slowest load and the path to it
    set slowest ""
    set worst -1
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $driver} continue
      lappend loads $iterm
      set slew [pin_slew [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
      if {$slew > $worst} { set worst $slew; set slowest $iterm }
    }
    if {$slowest eq ""} continue
    set start [nearest_node $graph [lrange [$driver getAvgXY] 1 2]]
    lassign [route_distances $graph $start] distance previous
    set end [nearest_node $graph [lrange [$slowest getAvgXY] 1 2]]
    if {![dict exists $distance $end]} { puts "route fix: $name has no routed path to its slowest pin, left"; continue }
    set path [list $end]
    while {[lindex $path 0] ne $start} { set path [linsert $path 0 [dict get $previous [lindex $path 0]]] }
    # buffers along the path one segment length apart, at least one: on the seventh routed slice one
    # buffer at the middle left the first half of four nets of 270 to 320 um over the limit, where the
    # net's own driver is weaker than the new buffer
    set length [dict get $distance $end]
    set buffers [expr {max(1, int(ceil($length / ($::fix_signal_slew_segment * 1000.0))) - 1)}]
    # for each buffer, the point nearest its share of the path outside every block, every 100 nm along
    # the path, and the path's node after it
    set points {}
    for {set j 1} {$j <= $buffers} {incr j} {
      set target [expr {$length * $j / double($buffers + 1)}]
      set best ""
      set best_off inf
      set beyond ""
      for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        set d0 [dict get $distance [lindex $path [expr {$i - 1}]]]
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set s 0} {$s < $segment} {incr s 100} {
          set x [expr {$x0 + ($x1 - $x0) * $s / double($segment)}]
          set y [expr {$y0 + ($y1 - $y0) * $s / double($segment)}]
          set off [expr {abs($d0 + $s - $target)}]
          if {$off < $best_off && ![inside_block $x $y]} {
            set best [list $x $y]
            set best_off $off
            set beyond [lindex $path $i]
          }
        }
      }
      # two shares that find the same node get one buffer
      if {$best eq "" || ([llength $points] && [lindex $points end 1] eq $beyond)} continue
      lappend points [list $best $beyond]
    }
    if {![llength $points]} { puts "route fix: $name has no site along its path, left"; continue }
    # each load's nodes on its path from the driver
    set through [dict create]
    foreach iterm $loads {
      set node [nearest_node $graph [lrange [$iterm getAvgXY] 1 2]]
      set nodes [list $node]
      while {$node ne $start && [dict exists $previous $node]} {
        set node [dict get $previous $node]
        lappend nodes $node
      }
      dict set through $iterm $nodes
    }
    # a chain from the driver: each buffer takes the loads whose path runs through the node after it, off the
    # net of the buffer before it
    set input $net
    set placed {}
    foreach point $points {
      lassign $point xy beyond
      set moved {}
      foreach iterm $loads {
        if {$beyond in [dict get $through $iterm] || $iterm eq $slowest} { lappend moved $iterm }
      }
      set stem slewfix${::index}_[incr count]_[string map {/ _} [[$driver getInst] getName]]
      buffer_loads $input $master $stem SIGNAL $moved {*}$xy
      set input [$block findNet ${stem}_net]
      lappend placed "$stem ([llength $moved] loads) at [format {%.1f %.1f} {*}[lmap v $xy {expr {$v / 1000.0}}]]"
    }
    puts "route fix: net $name, slowest pin [[$slowest getInst] getName]/[[$slowest getMTerm] getName]\
      [format %.1f $worst] ps at $corner, routed path [format %.1f [expr {$length / 1000.0}]] um, [llength $loads] loads:\
      [join $placed {, }]"
  }
  return $count
}

# Clock balance on the extracted wires. The balance after global route judges the tree on global-route
# parasitics, which on the seventh run read the top's registers 72 to 80 ps later than extraction of the
# same tree, branch by branch, and the engines' 25 ps later, so routed the branch means lay 70.6 ps apart at
# SS, the south free branch (with the staging memories' clocks and axi_phase) the latest, and the engines'
# registers arrived 59 ps after the top's. Buffers go one at a time beside the clock pin at the head of each
# early branch (the gate's clock pin or the free branch buffer's input), then beside the root mux's
# functional input or each engine's clock pin, whichever side is early. The wire ahead of such a pin keeps
# its extracted parasitics: the pin is renamed to the new buffer's input in a copy of the SPEF, since the
# buffer stands where the pin was; without that the timer drops the wire's delay to the buffer (STA-1651),
# which on the seventh run hid a buffer's own delay on the dispatch gate. The new short nets are estimated.

# an instance or net name as the SPEF writes it, with brackets and dollar signs escaped; the database gives
# instance names with their brackets escaped already, so escapes are taken off first
proc spef_name {name} {
  return [string map {[ \\[ ] \\] $ \\$} [string map {\\ ""} $name]]
}
# a copy of the SPEF with each pin of pin_renames (instance, pin, new instance, its pin, its master, net)
# renamed on its net, or the net left out where no new instance is given, read for every loaded corner
proc read_balance_spef {} {
  set stream [open $::spef]
  set text [read $stream]
  close $stream
  set wanted {}
  foreach rename $::pin_renames {
    lassign $rename inst pin new_inst new_pin new_master net
    dict set wanted [spef_name $inst] 1
    dict set wanted [spef_name $net] 1
  }
  set index {}
  set map [string range $text [string first "*NAME_MAP" $text] [string first "\n*D_NET" $text]]
  foreach line [split $map \n] {
    if {[scan $line {*%d %s} number name] == 2 && [dict exists $wanted $name]} { dict set index $name $number }
  }
  foreach rename $::pin_renames {
    lassign $rename inst pin new_inst new_pin new_master net
    if {![dict exists $index [spef_name $net]]} continue
    set start [string first "\n*D_NET *[dict get $index [spef_name $net]] " $text]
    if {$start < 0} continue
    set end [string first "\n*END" $text $start]
    # a net that an edit rewired from end to end is left to the estimate
    if {$new_inst eq ""} {
      set text [string replace $text $start [expr {$end + 4}] ""]
      continue
    }
    if {![dict exists $index [spef_name $inst]]} { error "balance SPEF: $inst is not in $::spef" }
    set inst_index [dict get $index [spef_name $inst]]
    set section [string range $text $start $end]
    # the SPEF escapes instance names, not pin names
    set spin $pin
    set snew [spef_name $new_inst]
    # the pin's name as a regular expression, each special character taken literally
    set rpin [regsub -all {[][\\$.*+?(){}|^]} $spin {\\&}]
    set section [regsub -all -line "^(\\*I \\*$inst_index:$rpin I \\*D) \\S+" $section "\\1 $new_master"]
    set section [string map [list "*$inst_index:$spin " "$snew:$new_pin " "*$inst_index:$spin\n" \
      "$snew:$new_pin\n"] $section]
    set text [string replace $text $start $end $section]
  }
  set stream [open $::balance_spef w]
  puts -nonewline $stream $text
  close $stream
  estimate_parasitics -placement
  foreach loaded $::corners {
    read_spef -corner $loaded $::balance_spef
  }
  set ::fix_spef $::balance_spef
}

# a buffer beside a clock pin, which takes the pin over
proc pad_clock_pin {pin master stem {type CLOCK}} {
  set inst [$pin getInst]
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [$pin getNet]
  lappend ::pin_renames [list [$inst getName] [[$pin getMTerm] getName] $stem A $master [$net getName]]
  buffer_loads $net $master $stem $type [list $pin] {*}[lrange [$pin getAvgXY] 1 2]
  $inst setDoNotTouch $fixed
  return [[ord::get_db_block] findInst $stem]
}
# the buffer out again, its pin back on the net ahead of it
proc unpad_clock_pin {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  foreach iterm [$output getITerms] {
    if {$iterm eq [$buffer findITerm Y]} continue
    set inst [$iterm getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $inst setDoNotTouch $fixed
  }
  set name [$buffer getName]
  set ::pin_renames [lsearch -all -inline -not -index 2 -exact $::pin_renames $name]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# mean arrival (ps) of each branch's registers and memories at the session's corner
proc branch_means {} {
  set block [ord::get_db_block]
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies $::hard_blocks] {
    if {$clock ni {clk clk_axi}} continue
    dict for {pin corners} $pins {
      set head [clock_branch [sta::sta_to_db_pin $pin]]
      if {$head ne ""} { dict lappend arrivals [$head getName] [expr {[lindex [dict values $corners] 0] * 1e12}] }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} continue
    set head [clock_branch [$inst findITerm clk]]
    if {$head eq ""} continue
    dict lappend arrivals [$head getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  }
  set means {}
  dict for {name values} $arrivals {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
# each branch earlier than the latest by more than the tolerance gets a buffer a round; a branch stops within
# the tolerance, when it comes closer than half its last buffer's step, or when that buffer took it further
# past the latest than it was before, in which case the buffer comes out again
proc fix_branch_balance {tolerance master} {
  set block [ord::get_db_block]
  set count 0
  set last {}
  set pads {}
  set done {}
  set target ""
  for {set round 0} {$round < 8} {incr round} {
    set means [branch_means]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set padded 0
    set undone 0
    dict for {name mean} $means {
      set missing [expr {$target - $mean}]
      puts "route fix: branch round $round, $name [format %.1f $mean] ps, [format %.1f $missing] ps before\
        [format %.1f $target] ps"
      if {[dict exists $done $name]} continue
      if {[dict exists $last $name]} {
        set before [dict get $last $name]
        if {$missing < 0 && -$missing > $before} {
          unpad_clock_pin [dict get $pads $name]
          incr count -1
          incr undone
          dict set done $name 1
          puts "route fix: branch $name, its last buffer out again"
          continue
        }
        set step [expr {$before - $missing}]
        if {$missing <= $tolerance || $step <= 0 || $missing < $step / 2.0} { dict set done $name 1; continue }
      } elseif {$missing <= $tolerance} {
        continue
      }
      dict set last $name $missing
      set inst [$block findInst $name]
      set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      dict set pads $name [pad_clock_pin $pin $master clkbranch${::index}_[incr count]_[string map {/ _} $name]]
      incr padded
    }
    if {$padded || $undone} { read_balance_spef }
    if {!$padded} break
  }
  return $count
}

# the engines' registers against the top's, with the same rules, one buffer a round on the early side
proc fix_block_balance {tolerance master} {
  set block [ord::get_db_block]
  set mux ""
  set engines {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *u_clk_mux/* [$inst getName]] && [string match AO21* $name]} { set mux $inst }
    if {$name in $::hard_blocks} { lappend engines $inst }
  }
  if {$mux eq "" || ![llength $engines]} { error "balance: no root mux or no block" }
  set count 0
  set last ""
  set pads {}
  for {set round 0} {$round < 8} {incr round} {
    set own [own_register_latency]
    set inside [block_register_latency $engines]
    set missing [expr {$own - $inside}]
    puts "route fix: balance round $round, own registers [format %.1f $own] ps, block registers\
      [format %.1f $inside] ps"
    if {abs($missing) <= $tolerance} break
    if {$last ne ""} {
      if {$missing * $last < 0 && abs($missing) > abs($last)} {
        foreach buffer $pads { unpad_clock_pin $buffer }
        incr count -[llength $pads]
        read_balance_spef
        puts "route fix: balance, the last buffers out again"
        break
      }
      set step [expr {abs($last - $missing)}]
      if {$missing * $last < 0 || $step <= 0 || abs($missing) < $step / 2.0} break
    }
    set last $missing
    if {$missing < 0} {
      set pins [list [$mux findITerm A1]]
    } else {
      set pins [lmap inst $engines { $inst findITerm clk }]
    }
    set pads {}
    foreach pin $pins {
      lappend pads [pad_clock_pin $pin $master clkbal${::index}_[incr count]_[string map {/ _} [[$pin getInst] getName]]]
    }
    read_balance_spef
  }
  return $count
}

# lockup latches of the engines' shift groups with their group's registers: a latch on an engine's scan clock
# stands at this level on that clock's net to the engine, so it takes the clock at the engine's pin, while
# the engine's registers take it the engine's scan-clock insertion later (the view's min_clock_tree_path
# of scan_clk); the latches are then their group's earliest edge, which sets the gap to the group before.
# Each latch gets delay cells ahead of its clock pin, one a round, until it is within the tolerance of the
# engine's pin arrival plus that insertion, at the slowest loaded corner
proc block_scan_insertion {block} {
  set stream [open $::env(FLOW_DIR)/$block/views/${block}_slow.lib]
  set text [read $stream]
  close $stream
  set start [string first {pin("scan_clk")} $text]
  set end [string first {pin("} $text [expr {$start + 1}]]
  set pattern {timing_type : min_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {$start < 0 || ![regexp $pattern [string range $text $start $end] -> value]} {
    error "no min_clock_tree_path for scan_clk in the $block view"
  }
  return $value
}
proc fix_latch_stagger {tolerance master} {
  set block [ord::get_db_block]
  set latches {}
  set behind {}
  set stream [open $::out/reports/scan_chains.tsv]
  set table [string trim [read $stream]]
  close $stream
  foreach chain [split $table \n] {
    foreach item [lrange [split $chain \t] 5 end] {
      foreach latch [split $item " "] {
        if {![regexp {^(\S+)@scan_clk_eng([0-9])$} $latch -> name group]} continue
        dict set latches $name u_engine$group
      }
    }
  }
  if {![dict size $latches]} { error "latches: no lockup latch on an engine's scan clock in the chain table" }
  # each engine's scan clock pin and the insertion behind it, from its master's view, read once
  set insertions {}
  foreach engine [lsort -unique [dict values $latches]] {
    set view [[[$block findInst $engine] getMaster] getName]
    if {![dict exists $insertions $view]} { dict set insertions $view [block_scan_insertion $view] }
    dict set behind $engine [dict get $insertions $view]
  }
  set count 0
  set done {}
  for {set round 0} {$round < 6} {incr round} {
    set padded 0
    dict for {name engine} $latches {
      if {[dict exists $done $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "latches: no instance $name" }
      set target [expr {[get_property [get_pins $engine/scan_clk] arrival_max_rise] + [dict get $behind $engine]}]
      set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
      set missing [expr {$target - $arrival}]
      if {$round == 0 || $missing <= $tolerance} {
        puts "route fix: latch round $round, $name [format %.1f $arrival] ps, target [format %.1f $target] ps"
      }
      if {$missing <= $tolerance} { dict set done $name 1; continue }
      pad_clock_pin [$inst findITerm CLK] $master clklatch${::index}_[incr count]_$name
      incr padded
    }
    if {!$padded} break
    read_balance_spef
  }
  puts "route fix: latches, $count delay cells at [dict size $latches] lockup latches"
  return $count
}

# hold at the endpoints on the extracted wires: an endpoint whose hold slack at the hold corner is under the
# margin gets a delay cell beside its pin, in rounds, one cell a round, each the smallest of fix_hold_cells
# that covers what is missing times the cover factor (else the largest), and only where the endpoint's setup
# slack at the setup corner keeps the guard after that cell's delay there. The wire ahead of the pin keeps its extraction (the
# pin is renamed in the SPEF copy, as for the balance), so the cell lengthens no routed path. Paths of a
# clock generated at a gate are left out: with two corners loaded, such a clock gets the slow corner's
# latency up to its gate at the fast one too ('signoff help closing'). Where the level says so, endpoints
# whose worst hold path starts at an input port are left out and counted. A cell whose endpoint ends the
# rounds under the guard at the setup corner comes out again
proc endpoint_setup_slack {pin corner} {
  set worst [find_timing_paths -to $pin -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} { return 1e6 }
  return [get_property [lindex $worst 0] slack]
}
# a delay cell ahead of an output port, at the port's pin, which takes the port over; the net ahead is left to
# the estimate, since its extraction names the port as its end
proc pad_output_port {bterm master stem} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  lappend ::pin_renames [list "" "" "" "" "" [$net getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $stem]
  set output [odb::dbNet_create $block ${stem}_net]
  $output setSigType SIGNAL
  [$buffer findITerm A] connect $net
  $bterm disconnect
  $bterm connect $output
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc fix_pin_hold {hold_corner setup_corner margin guard cells skip_clocks cover skip_inputs} {
  set count 0
  set pads {}
  set end_pins {}
  set limited {}
  set from_inputs {}
  for {set round 0} {$round < 4} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set skip 0
      foreach end {startpoint_clock endpoint_clock} {
        set clock [get_property $path $end]
        if {$clock ne "" && [get_property $clock name] in $skip_clocks} { set skip 1 }
      }
      if {$skip} continue
      set pin [get_property $path endpoint]
      if {$skip_inputs && [[get_property $path startpoint] is_top_level_port]} {
        dict set from_inputs [get_full_name $pin] [get_property $path slack]
        continue
      }
      dict set ends [get_full_name $pin] [list $pin [get_property $path slack]]
      dict set end_pins [get_full_name $pin] $pin
    }
    set padded 0
    dict for {name info} $ends {
      lassign $info pin slack
      set iterm [sta::sta_to_db_pin $pin]
      set bterm "NULL"
      if {$iterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
          puts "route fix: pin hold cannot pad $name ([format %.1f $slack] ps)"
          continue
        }
      } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        puts "route fix: pin hold cannot pad $name ([format %.1f $slack] ps), a pin on a clock net"
        continue
      }
      set need [expr {($margin - $slack) * $cover}]
      set setup [endpoint_setup_slack $pin $setup_corner]
      set choice ""
      foreach cell $cells {
        lassign $cell master hold_delay setup_delay
        if {$setup - $setup_delay < $guard} break
        set choice $cell
        if {$hold_delay >= $need} break
      }
      if {$choice eq ""} {
        dict set limited $name [list $slack $setup]
        continue
      }
      set stem holdpad${::index}_[incr count]_[string map {/ _ [ _ ] _} $name]
      if {$bterm ne "NULL"} {
        dict lappend pads $name [pad_output_port $bterm [lindex $choice 0] $stem]
      } else {
        dict lappend pads $name [pad_clock_pin $iterm [lindex $choice 0] $stem SIGNAL]
      }
      incr padded
    }
    puts "route fix: pin hold round $round, [dict size $ends] endpoints under [format %.1f $margin] ps at\
      $hold_corner, $padded cells, [dict size $limited] kept by setup at $setup_corner"
    if {!$padded} break
    read_balance_spef
  }
  # the setup corner's guard after the rounds: the last cell at an endpoint under it comes out
  set undone 0
  dict for {name buffers} $pads {
    if {[endpoint_setup_slack [dict get $end_pins $name] $setup_corner] >= $guard} continue
    unpad_clock_pin [lindex $buffers end]
    incr count -1
    incr undone
  }
  if {$undone} { read_balance_spef }
  dict for {name figures} $limited {
    puts "route fix: pin hold left $name, hold [format %.1f [lindex $figures 0]] ps, setup\
      [format %.1f [lindex $figures 1]] ps at $setup_corner"
  }
  if {[dict size $from_inputs]} {
    set worst [tcl::mathfunc::min {*}[dict values $from_inputs]]
    puts "route fix: pin hold left [dict size $from_inputs] endpoints whose worst hold path starts at an input\
      port (worst [format %.1f $worst] ps)"
  }
  puts "route fix: pin hold, $count cells at [dict size $pads] endpoints, $undone out again for setup"
  return $count
}

# hold at the endpoints that a closing round's sessions measured under the floor, in whichever mode and at
# whichever corner: each gets the smallest delay cell that covers what is missing up to the margin, by its
# delay at FF, which is the smallest of the corners' (the session's own repair leaves out the clocks generated
# at a gate and sees the merged mode alone)
proc fix_listed_hold {listed setup_corner margin guard cells cover} {
  set count 0
  set left 0
  dict for {name slack} $listed {
    set pin [sta::find_pin $name]
    set iterm [expr {$pin eq "NULL" || $pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "route fix: listed hold cannot pad $name ([format %.1f $slack] ps)"
      incr left
      continue
    }
    set need [expr {($margin - $slack) * $cover}]
    set setup [endpoint_setup_slack $pin $setup_corner]
    set choice ""
    foreach cell $cells {
      lassign $cell master hold_delay setup_delay
      if {$setup - $setup_delay < $guard} break
      set choice $cell
      if {$hold_delay >= $need} break
    }
    if {$choice eq ""} {
      puts "route fix: listed hold left $name, hold [format %.1f $slack] ps, setup [format %.1f $setup] ps at\
        $setup_corner"
      incr left
      continue
    }
    pad_clock_pin $iterm [lindex $choice 0] holdlist${::index}_[incr count]_[string map {/ _ [ _ ] _} $name] SIGNAL
    puts "route fix: listed hold $name, [format %.1f $slack] ps, [lindex $choice 0]"
  }
  if {$count} { read_balance_spef }
  puts "route fix: listed hold, $count cells, $left endpoints left"
  return $count
}

# the clock's slew, the balance, the port registers and the signals' slew, each judged on the extracted
# wires with the nets that the ones before changed estimated; the signals' slew changes no net that the
# others read, and its new nets are estimated after it
set clock_fixes 0
set signal_fixes 0
set balance_buffers 0
set fix_spef $spef
set pin_renames {}
set balance_spef $eco_dir/route_eco_${index}_balance.spef
# the clock's slew first, so that the balance measures the tree as it will be routed
if {"clock" in $actions} {
  set clock_fixes [fix_clock_slew $fix_clock_slew_limit $fix_clock_tree_slew_limit \
    [expr {"slow" in $corners ? "slow" : $corner}]]
  if {$clock_fixes} { read_balance_spef }
}
if {"balance" in $actions} {
  set balance_buffers [fix_branch_balance $fix_balance_tolerance $fix_balance_buffer]
}
if {"balance" in $actions || "engines" in $actions} {
  incr balance_buffers [fix_block_balance $fix_balance_tolerance $fix_balance_buffer]
}
# registers on port paths whose leaf is far from their clock's mean on the extracted wires move to a leaf of
# the same branch source near it (flow/clock.tcl), as after the tree
if {"ports" in $actions} {
  align_port_registers {*}$fix_port_alignment
}
if {"signal" in $actions} {
  set signal_fixes [fix_signal_slew $fix_signal_slew_limit $corner $fix_signal_buffer]
}
if {$signal_fixes || $clock_fixes || $balance_buffers} {
  estimate_parasitics -placement
  foreach loaded $corners {
    read_spef -corner $loaded $fix_spef
  }
}
if {"design" in $actions} {
  set_max_fanout $max_fanout [current_design]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
}
set latch_cells 0
if {"latches" in $actions} {
  set latch_cells [fix_latch_stagger $fix_latch_tolerance $fix_latch_cell]
}
set hold_cells 0
if {"listed_hold" in $actions} {
  set hold_cells [fix_listed_hold $close_hold_list $fix_pin_hold_setup_corner $fix_hold_margin $fix_pin_hold_guard \
    $fix_hold_cells $fix_pin_hold_cover]
}
if {"pin_hold" in $actions} {
  incr hold_cells [fix_pin_hold $corner $fix_pin_hold_setup_corner $fix_hold_margin $fix_pin_hold_guard \
    $fix_hold_cells $fix_pin_hold_skip_clocks $fix_pin_hold_cover $fix_pin_hold_skip_inputs]
}
if {"hold" in $actions} {
  repair_timing -hold -hold_margin $fix_hold_margin -max_passes $repair_passes
}

# only new, resized and moved cells move in legalizing
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend kept $inst
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement -verbose

# the nets whose pins changed, or whose cells are new, resized or moved, lose their wires and are routed
# again
set changed {}
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} continue
    if {[lindex [dict get $before $name] 0] ne [lindex $now 0]} { incr resized }
  } else {
    dict incr added [lindex $now 0]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
puts "route fix: $balance_buffers balance buffers, $clock_fixes clock buffers, $signal_fixes slew buffers, $latch_cells latch clock cells, $hold_cells hold cells;\
  cells added by master: $added; $resized resized;\
  [dict size $changed] nets to route again"
# pins on which an earlier session of this step found no access point (DRT-1231): their nets lose their
# wires too
proc pin_net {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return "NULL" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}
set unroute_file $eco_dir/route_eco_${index}_no_access.txt
if {[file exists $unroute_file]} {
  set stream [open $unroute_file]
  foreach name [split [string trim [read $stream]] \n] {
    set net [pin_net $block $name]
    if {$net eq "NULL"} { error "$name from $unroute_file is on no net" }
    puts "route fix: no access point on $name in an earlier session, [$net getName] routed again"
    dict set changed [$net getName] 1
  }
  close $stream
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/route_eco_${index}_congestion.rpt

fix_report "after the edits, on placement estimates for the changed nets"

# the detailed router works on the nets without wires. It can stop with DRT-1231 on a pin that it finds no
# access to, on a net that the edits did not change ('signoff help closing'). A second detailed_route in the
# same session kept the stopped pass's partial wires, with 437 violations that 64 iterations did not clear,
# so the session writes the pin to a file and exits with 5, and flow/route_eco.sh runs the step's edit
# session again, which then routes that pin's net again too
set log $out/reports/route_eco_${index}_droute.log
utl::teeFileBegin $log
set failed [catch {
  detailed_route -output_drc $out/reports/route_eco_${index}_drc.rpt -droute_end_iter $route_iterations \
    -drc_report_iter_step 5 -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} { error "detailed route of the fix: $message" }
  set stream [open $unroute_file a]
  foreach {- name} $pins { puts $stream $name }
  close $stream
  puts "route fix: detailed route stopped on a pin without access point, listed in $unroute_file"
  exit 5
}

if {[check_antennas -report_file $out/reports/route_eco_${index}_antennas.txt]} {
  repair_antennas
  detailed_route -output_drc $out/reports/route_eco_${index}_drc.rpt -droute_end_iter $route_iterations \
    -verbose 1
  check_antennas -report_file $out/reports/route_eco_${index}_antennas.txt
}
