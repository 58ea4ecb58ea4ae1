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

# flat names hold slashes, so the divider is declared as | as in the sign-off's own SPEF; the estimate stands in
# for both corners
set stream [open $out/estimated.spef]
set text [read $stream]
close $stream
regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text
file mkdir $out/parasitics
foreach corner {slow fast} {
  set stream [open $out/parasitics/$corner.spef w]
  puts -nonewline $stream $text
  close $stream
}
