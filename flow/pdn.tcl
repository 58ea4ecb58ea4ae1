source flow/common.tcl

read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, then straps, each layer joined to the one below
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set below M2
foreach {layer strap} $straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  set connect [list -grid core -layers [list $below $layer]]
  if {[dict exists $cut_pitches $layer]} { lappend connect -cut_pitch [dict get $cut_pitches $layer] }
  add_pdn_connect {*}$connect
  set below $layer
}

# macros and blocks meet the straps that cross them, or straps of their own
if {![info exists grid_halo]} { set grid_halo $macro_halo }
foreach {master layers} $macro_grids {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo [lrepeat 4 $grid_halo]
  if {[info exists macro_straps] && [dict exists $macro_straps $master]} {
    foreach {layer strap} [dict get $macro_straps $master] {
      lassign $strap width spacing pitch offset
      add_pdn_stripe -grid $master -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
  }
  foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
    set connect [list -grid $master -layers [list $lower $upper]]
    if {[dict exists $cut_pitches $upper]} { lappend connect -cut_pitch [dict get $cut_pitches $upper] }
    add_pdn_connect {*}$connect
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
