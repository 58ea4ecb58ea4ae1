yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source flow/settings/$level/synth.tcl

# libraries at the slow corner
proc slow_libs {groups flavors} {
  set files {}
  foreach flavor $flavors {
    foreach group $groups {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
    }
  }
  return $files
}

# abc reads no compressed Liberty
file mkdir $out/lib
set logic_libs {}
foreach file [slow_libs {AO INVBUF OA SIMPLE} $vt_flavors] {
  set plain $out/lib/[file rootname [file tail $file]]
  if {[file extension $file] ne ".gz"} { set plain $file }
  if {![file exists $plain]} { exec zcat $file > $plain }
  lappend logic_libs $plain
}
set flop_lib [slow_libs SEQ [lindex $vt_flavors 0]]
set all_libs [concat $flop_lib [slow_libs SEQ [lrange $vt_flavors 1 end]] $logic_libs]

set liberty_args {}
foreach file $all_libs { lappend liberty_args -liberty $file }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# cells and macros as black boxes
foreach file $all_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
foreach master $macro_masters {
  read_liberty -overwrite -lib $lib_dir/$master.lib
}

set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach block $hard_blocks { lappend slang_args --blackboxed-module $block }
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $top

# synth's coarse steps, with memory -nowiden
# memory_share would join neighbouring words of an array into one register named after the first word,
# and the RTL comparison matches registers by name
proc coarse {} {
  procs
  opt_expr
  opt_clean
  check
  opt -nodffe -nosdff
  fsm
  opt
  wreduce
  peepopt
  opt_clean
  alumacc
  share
  opt
  memory -nomap -nowiden
  opt_clean
}

# every module keeps its boundary, so pipeline registers of equal lanes stay apart
coarse
setattr -mod -set keep_hierarchy 1 *
flatten
coarse
synth -top $top -noabc -run fine:

chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops on the first flavor, logic on all
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
abc -D $clock_period {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# hard blocks stand with their default parameters, which the netlist leaves out
foreach block $hard_blocks {
  set text [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    setparam -unset $name t:$block
  }
}

set tie [lindex $vt_flavors 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie H -locell TIELOx1_ASAP7_75t_$tie L
insbuf -buf BUFx2_ASAP7_75t_$tie A Y
check -assert -mapped

# reports
file mkdir $out/reports
tee -q -o $out/reports/synth_stat.txt stat -top $top {*}$liberty_args
tee -q -o $out/reports/synth_check.txt check

write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

proc count {pattern} {
  regexp {(\d+)} [tee -q -s result.string select -count t:$pattern] count
  return $count
}

design -save mapped
flatten
set total [count *_ASAP7_75t_*]
set report [open $out/reports/synth_cells.txt w]
puts $report [format "%-10s %8d" cells $total]
foreach flavor $vt_flavors {
  set count [count *_ASAP7_75t_$flavor]
  puts $report [format "%-10s %8d %6.1f%%" ${flavor}VT $count [expr {100.0 * $count / $total}]]
}
foreach master [concat $macro_masters $hard_blocks] {
  puts $report [format "%-10s %8d" $master [count $master]]
}
close $report
design -load mapped
