set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# MACRO PIN DIODES ON THE ROUTED DATABASE
# The repairs after global route insert cells on the macros' nets (hold
# delay cells at macro inputs, buffers behind macro outputs), whose new
# nets then lack the diode that the earlier stages connected, and the
# macros' clock pins are served only here (flow/macro_diodes.tcl). Each
# such pin takes a free diode near it or a new one, the reserved diodes
# that no pin took are removed, and only the nets whose pins changed are
# routed again. The stage fails if a pin is left without a diode within
# DIODE_REACH.
read_db $::env(TRIM_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source flow/modes.tcl
read_mode func
source $::env(RC_SCRIPT)
set_dont_use $::env(CTS_DONT_USE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
source flow/gaps.tcl
source flow/eco_lib.tcl
source flow/macro_diodes.tcl

set record [open $out/diodes.rpt w]
fconfigure $record -buffering line
report_macro_diodes $block $::env(DIODE_REACH) $record "before"
set before [connections $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
lassign [add_macro_diodes $block $::env(DIODE_REACH) macro_diode 0] new reused
set removed [remove_free_diodes $block macro_diode]
puts $record "served: $reused diodes connected again, $new new, $removed free diodes removed"
set changed [expr {$new + $reused + $removed}]
if {$changed} {
  global_connect
  route_changed $block $record diodes diodes $masters $before
}
set missing [report_macro_diodes $block $::env(DIODE_REACH) $record "after"]
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $out/riom_tpu.odb

# REPORTS
if {$changed} {
  extract $out/riom_tpu.odb $out
  puts $record [summary "after"]
  read_mode bist
  puts $record [summary "bist"]
  read_mode shift
  puts $record [summary "shift"]
  read_mode func
}
close $record
puts [exec cat $out/diodes.rpt]
if {$missing} {
  error "$missing macro pins without a diode within $::env(DIODE_REACH) um"
}
