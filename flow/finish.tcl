source flow/common.tcl
source flow/clock.tcl

load_stage route {slow}

# the rows hold all three flavors, and each needs fill of its own
set fills {}
foreach cell $fill_cells {
  foreach flavor {L R SL} { lappend fills [regsub {_R$} $cell _$flavor] }
}
filler_placement $fills
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
