# the closing rounds' sessions, one for each mode and corner that sign-off judges, listed for flow/route_eco.sh
# without the tool
if {$::env(PHASE) eq "list"} {
  source flow/settings/$::env(LEVEL)/route_eco.tcl
  puts [join [concat {*}[lmap mode $close_modes { lmap corner $close_corners { string cat ${mode}_$corner } }]]]
  exit
}

source flow/common.tcl
source flow/clock.tcl
source flow/clock_walk.tcl
source flow/settings/$level/route_eco.tcl

# setup repair on the routed database by threshold flavor alone, one step of route_eco_steps at a time,
# then closing rounds that measure the result; a swap keeps every pin and wire in place, so nothing is
# routed again, and a fix step (flow/route_fix.tcl) adds and resizes cells and routes the changed nets
# again. Extraction drops the detailed router's patches from the database, so each step runs as two
# sessions: PHASE extract writes the parasitics, PHASE edit reads them on a database that was never
# extracted and writes it; the extract phase exits with 3 past the last step.
# A closing round extracts the last step's database, PHASE measure times it in one mode at one corner a
# session, as sign-off does, and writes the hold endpoints under close_hold_floor and the clock balance; its
# edit phase repairs them as a fix step of close_fix_mode at close_fix_corner, or exits with 3 where nothing
# missed or the rounds have run out. Every step judges its new nets on estimates, clock-pin buffers ahead
# of hold cells among them, so only a measurement after their route shows what sign-off sees
set index $::env(STEP)
set phase $::env(PHASE)
set steps [llength $route_eco_steps]
set round [expr {$index - $steps}]
if {$round >= 0 && ![info exists ::env(CLOSE)]} { exit 3 }
if {$round < 0} {
  lassign [lindex $route_eco_steps $index] kind step_mode corner step_actions
  if {$kind ni {fix swap}} { error "unknown step $kind in route_eco_steps" }
  set actions $step_actions
  if {$kind eq "fix" && ![llength $actions]} { error "fix step $index names no repairs" }
} else {
  set kind close
  set step_mode $close_fix_mode
  set corner $close_fix_corner
  set actions {}
  if {$phase eq "measure"} {
    lassign [split $::env(SESSION) _] step_mode corner
  }
}
set eco_dir $out/eco
file mkdir $eco_dir
set input [expr {$index == 0 ? "$out/route.odb" : "$eco_dir/route_eco_[expr {$index - 1}].odb"}]

# a closing round's edit phase first reads what its sessions measured, and repairs only where they missed
if {$kind eq "close"} {
  source flow/route_close.tcl
  if {$phase eq "edit"} {
    set actions [close_actions]
  }
}
read_db $input
# the swap session also loads the corners of swap_hold_guard, so that a cell keeps its flavor when its hold
# slack at any of them is short; every other session loads its own corner alone, since with several
# corners loaded a clock generated at a gate gets the slow latency up to its gate at the fast corner too
# ('signoff help closing'), which showed a fix session hold misses of -400 ps that sign-off does not have
set corners [expr {$phase eq "edit" && $kind eq "swap" ? [lsort -unique [concat $corner [dict keys $swap_hold_guard]]] : $corner}]
# a fix step whose repairs include hold at the endpoints also loads the corner whose setup slack guards it
if {$phase eq "edit" && $kind in {fix close} && ("pin_hold" in $actions || "listed_hold" in $actions)} {
  set corners [lsort -unique [list $corner $fix_pin_hold_setup_corner]]
}
read_libraries $corners
set_dont_use_cells
set block [ord::get_db_block]

set spef $eco_dir/route_eco_${index}.spef
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
# the extracted wires ahead of the constraints, as sign-off reads them: the port budgets count from the register
# nearest the mean clock arrival, which the SDC chooses when it is read ('signoff help timing'), so a session
# that read the SDC first chose it on clock arrivals without wires; the kit has one extraction model, so every
# corner reads the same file, each with its own -corner. The file is read again after the SDC, whose loads are
# timed wrongly until then
foreach loaded $corners {
  read_spef -corner $loaded $spef
}
set ::clock_tree_built 1
read_constraints $step_mode
set_propagated_clock [all_clocks]
foreach loaded $corners {
  read_spef -corner $loaded $spef
}
if {$phase eq "extract"} {
  set report $out/reports/route_eco_${index}_${kind}_${step_mode}_$corner.txt
  set file [open $report w]
  puts $file "extracted parasitics of $input"
  close $file
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  exit
}
if {$phase eq "measure"} {
  close_measure
  exit
}
if {$phase ne "edit"} { error "phase $phase of a $kind step" }
if {$kind in {fix close}} {
  source flow/route_fix.tcl
  write_db $eco_dir/route_eco_$index.odb
  exit
}
# the cells on each failing path, from the launching register on, move to the SLVT twin of their
# footprint, in rounds; a cell whose pin has less hold slack at a corner than swap_hold_guard gives for it
# keeps its flavor.
# The resizer's own flavor swap is not used: on the routed database read from disk it stopped with a
# segmentation fault in the global router's callback on its first swap
set swapped 0
set held {}
for {set round 0} {$round < 8} {incr round} {
  # the paths' cells and pins first, since a timing query frees the paths found
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [$end pin]]
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      if {[[$inst getMaster] isSequential]} {
        if {[get_full_name $pin] ne $endpoint} break
        continue
      }
      if {![dict exists $candidates [$inst getName]]} { dict set candidates [$inst getName] $pin }
    }
  }

  set count 0
  dict for {name pin} $candidates {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch] || [dict exists $held $name]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    set short 0
    dict for {guard_corner guard} $swap_hold_guard {
      set worst [find_timing_paths -through $pin -path_delay min -corner $guard_corner -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $worst] && [get_property [lindex $worst 0] slack] < $guard} { set short 1 }
    }
    if {$short} {
      dict set held $name 1
      continue
    }
    $inst swapMaster $twin
    incr count
  }
  puts "route eco: round $round, $count cells to SLVT, [dict size $held] kept for hold"
  incr swapped $count
  if {!$count} break
}
puts "route eco: $swapped cells to SLVT"
write_db $eco_dir/route_eco_$index.odb
