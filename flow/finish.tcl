source flow/common.tcl
source flow/clock.tcl

load_stage route {slow}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
