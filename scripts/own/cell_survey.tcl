# cell counts and areas by threshold flavor, macros and the level's boxes, from one database
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $::micron}] }
}

puts "top\t[$block getName]"
puts "die\t[join [microns [$block getDieArea]] \t]"
puts "core\t[join [microns [$block getCoreArea]] \t]"

# physical cells (taps, fill, decap) have no signal pin and are counted apart
set count {}
set sum {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    puts "macro\t[$inst getName]\t[$master getName]\t$area\t[join [microns [$inst getBBox]] \t]"
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals} {
    set kind physical
  } elseif {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind]} {
    set kind other
  }
  dict incr count $kind
  dict set sum $kind [expr {[dict exists $sum $kind] ? [dict get $sum $kind] + $area : $area}]
}
dict for {kind number} $count {
  puts "cells\t$kind\t$number\t[format %.3f [dict get $sum $kind]]"
}
