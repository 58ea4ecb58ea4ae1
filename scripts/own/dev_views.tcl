# netlist and placement-estimated parasitics from a placed database, for development runs only
source [file dirname [info script]]/libraries.tcl
set out $::env(OUT)
file mkdir $out

read_db $::env(ODB)
read_corner_libraries slow [split [string trim $::env(BLOCK_VIEWS)]]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/netlist.v
estimate_parasitics -placement -spef_file $out/estimated.spef
