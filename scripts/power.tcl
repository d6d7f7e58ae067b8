set out $::env(POWER_OUT)
set_thread_count $::env(POWER_THREADS)

read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
read_spef $::env(POWER_SPEF)
report_parasitic_annotation > $out/parasitics.rpt
set parasitics [exec cat $out/parasitics.rpt]
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial_drivers]} {
  puts "ERROR: no parasitic annotation count"
  exit 1
}

# ACTIVITY
# The origin of every pin's activity is counted, because
# report_activity_annotation counts the macro outputs as annotated while
# OpenSTA leaves their activity unknown.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/annotation.rpt

set origins {}
foreach pin [get_pins -hierarchical *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]

# POWER
# design_power lists internal, switching, leakage and total power for the
# design, then for the sequential, combinational, clock, macro and pad groups.
report_power > $out/report_power.rpt
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  puts "ERROR: report_power gave [llength $power] figures instead of 24"
  exit 1
}
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
if {![string is double -strict $total] || $total <= 0.0} {
  puts "ERROR: report_power gave no total power"
  exit 1
}

# FIGURES
set file [open $out/figures.txt w]
puts $file "pins $pins"
puts $file "annotated_pins $annotated"
dict for {origin count} $origins {
  puts $file "origin_$origin $count"
}
puts $file "unannotated_drivers $unannotated_drivers"
puts $file "partial_drivers $partial_drivers"
puts $file [format "total_mw %.4f" [expr {1e3 * $total}]]
puts $file [format "cells_mw %.4f" [expr {1e3 * ($total - $macro - $pad)}]]
puts $file [format "macros_mw %.4f" [expr {1e3 * $macro}]]
foreach {group offset} {sequential 7 combinational 11 clock 15} {
  puts $file [format "%s_mw %.4f" $group [expr {1e3 * [lindex $power $offset]}]]
}
close $file
puts [exec cat $out/figures.txt]
