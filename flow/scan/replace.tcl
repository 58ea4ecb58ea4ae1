# swap every plain flop for its scan twin; SI stays open until stitching
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# synchronizer stages stay plain flops, so no chain loads a first stage
set keep_plain {*sync_q*}
if {[info exists ::env(SCAN_KEEP_PLAIN)]} {
  set keep_plain $::env(SCAN_KEEP_PLAIN)
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $keep_plain {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[$inst findITerm QN] getNet]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set scan_inst [odb::dbInst_create $block $master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  if {$out_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $out_net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus PLACED
  }
  incr swapped
}
utl::report "scan: $swapped flops swapped for scan flops, $kept synchronizer stages kept plain"
if {$swapped == 0} {
  utl::error FLW 1 "scan: no flop was swapped"
}
