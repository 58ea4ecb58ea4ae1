# the slice linked flat over the engine's own netlist, with each level's parasitics
proc load_flat_design {corner} {
  read_corner_libraries $corner
  read_verilog $::env(ENGINE_NETLIST)
  read_verilog $::env(SLICE_NETLIST)
  link_design denc_slice

  set ::unlinked {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    if {[get_lib_cells -quiet -of_objects $inst] eq ""} { lappend ::unlinked [get_full_name $inst] }
  }
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set inst [get_cells -quiet $engine]
    if {$inst eq "" || ![get_property $inst is_hierarchical]} { lappend ::unlinked $engine }
  }

  set ::with_parasitics [expr {$::env(SLICE_SPEF) ne ""}]
  read_level_parasitics
}

proc read_level_parasitics {} {
  if {!$::with_parasitics} return
  read_spef $::env(SLICE_SPEF)
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    read_spef -path $engine $::env(ENGINE_SPEF)
  }
}

proc constrain_flat_design {mode {propagate 0}} {
  set ::env(SIGNOFF_MODE) $mode
  if {$::with_parasitics} { set ::clock_tree_built 1 }
  read_sdc $::env(SDC)

  # OpenSTA passes no rising edge through an ICG whose test enable is held at 1 ('signoff help closing'), so
  # in shift the registers behind every clock gate would have no clock. The scan enable is held at the scan
  # flops' SE pins instead of the port: the flops shift as in the SDC, and each gate's SE is left free, so
  # the clock reaches its registers through it, as the gate holds its output clock open in the circuit
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set flops {}
    foreach pin [get_pins -hierarchical */SE] {
      if {[get_property $pin is_hierarchical]} continue
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend flops $pin
    }
    if {![llength $flops]} { error "shift: no scan flop SE pin found" }
    set_case_analysis 1 $flops
  }

  # the engines' banks have a typical view only; the slice's SDC derates only its own macros, since it
  # sees each engine as a block
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

  if {$::with_parasitics || $propagate} {
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # the SDC's loads and arrival queries leave stale reduced nets, so the parasitics are read again
  read_level_parasitics
}

# loaded drivers with no or partial parasitics, over all loaded drivers; a driver with no load has none to
# extract, so it is left out on both sides
proc parasitic_coverage {file} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }

  set stream [open $file w]
  set missing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "unannotated driver $name not found" }
    if {[has_load $pin]} {
      puts $stream $name
      incr missing
    }
  }
  close $stream

  set drivers 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {![get_property $pin is_hierarchical] && [has_load $pin]} { incr drivers }
  }
  foreach port [all_inputs] {
    if {[has_load [sta::get_port_pin $port]]} { incr drivers }
  }
  return [list $missing $drivers]
}

proc has_load {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { set loaded 1; break }
  }
  $edges finish
  return $loaded
}
