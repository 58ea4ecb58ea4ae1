source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set corners $::env(CORNER)
set ::clock_tree_built 1
load_stage final $corners

# constraints by mode, with every corner loaded so that each port budget is taken from the register
# nearest the mean arrival at all of them, then written out with the measured values in place
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  foreach corner $corners {
    read_spef -corner $corner $handoff/${top}_$corner.spef
  }
  read_constraints $mode
  write_sdc -no_timestamp -digits 4 $handoff/${top}_$mode.sdc
  exit
}

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${top}_$corners.spef
# the model sees the wires only once they are read back
read_spef $handoff/${top}_$corners.spef
report_parasitic_annotation

# timing model, with test_mode free so that the functional and the scan clock pins both get arcs
# the level's SDC is not read here: a model counts an input's driving cell into every arc of the clock
# pin it drives, and the slice's AXI clock, generated on an internal pin, would hide its registers
foreach port [get_ports {clk scan_clk*}] {
  set name [get_name $port]
  create_clock -name $name -period [expr {$name eq "clk" ? $clock_period : 10000}] $port
}
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# a model gives each input's setup and hold as one value, at the edge that the session sets on the input
# (design review C23), so one model is written at each edge of the kit's slew grid up to the 320 ps limit,
# on every data input at once, and flow/view_edges.py joins them into tables over the input's transition;
# the clock pins keep ideal edges
set edges {5 10 20 40 80 160 320}
set clocks [all_clocks]
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|scan_clk.*)$} [get_name $port]]} { lappend data_inputs $port }
}
# test_mode selects the clock at every root mux and is static in every mode: its arcs are the muxes'
# clock-gating checks, which its worst slack does not give, and they keep the model's values
set static_inputs {test_mode}

# the model leaves out the derates, which the level's sign-off puts on every path behind an input pin: the
# level SDC's set_timing_derate lines are read here, and at each edge each input's worst slack to each clock
# is taken with and without them, the clocks apart; flow/view_edges.py adds the difference to the model's
# setup and hold, once it has found that the slack without derates gives the model's own values
set derates {}
set file [open flow/sdc/$level.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line]} { lappend derates [string trim $line] }
}
close $file
if {![llength $derates]} { error "flow/sdc/$level.sdc sets no derate" }

proc port_slacks {path} {
  global clocks data_inputs derates
  set out [open $path w]
  puts $out [join {port clock period derated max_rise max_fall min_rise min_fall} \t]
  set_clock_groups -name edge_views -logically_exclusive {*}[concat {*}[lmap clock $clocks { list -group $clock }]]
  foreach clock $clocks {
    set_input_delay 0 -clock $clock $data_inputs
    foreach derated {0 1} {
      if {$derated} {
        foreach line $derates { uplevel #0 $line }
      }
      foreach port $data_inputs {
        set row [list [get_name $port] [get_name $clock] [get_property $clock period] $derated]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
          lappend row [get_property $port $property]
        }
        puts $out [join $row \t]
      }
      unset_timing_derate
    }
    unset_input_delay -clock $clock $data_inputs
  }
  unset_clock_groups -logically_exclusive -name edge_views
  close $out
}

# every model before any slack: after the slack passes' clock groups and input delays, the engine's model
# lost the arcs of test_mode, the root mux's select
file mkdir $handoff/edges
set models {}
foreach edge $edges {
  set_input_transition $edge $data_inputs
  write_timing_model -library_name ${top}_$corners -cell_name $top $handoff/edges/${top}_${corners}_$edge.lib
}
foreach edge $edges {
  set_input_transition $edge $data_inputs
  port_slacks $handoff/edges/${top}_${corners}_$edge.tsv
  lappend models $edge=$handoff/edges/${top}_${corners}_$edge.lib,$handoff/edges/${top}_${corners}_$edge.tsv
}
puts [exec python3 flow/view_edges.py --keep [join $static_inputs ,] $handoff/${top}_$corners.lib {*}$models]
set_input_transition 0 $data_inputs

if {$corners ne "typical"} { exit }

# netlists, with and without the cells that have supply pins only (fill, decap, taps)
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {!$signal_pins} { lappend physical_only [$master getName] }
}
set physical_only [lsort -unique $physical_only]
write_verilog -remove_cells $physical_only $handoff/$top.v
write_verilog -include_pwr_gnd $handoff/${top}_physical.v

# abstract, with every routing and supply layer of the level obstructed
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer $grid_pin_layers {
  set top_layer [expr {max($top_layer, [[$tech findLayer $layer] getRoutingLevel])}]
}
foreach layer [$tech getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {$routing_level < 1 || $routing_level > $top_layer} continue
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
