set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# MACRO PIN DIODES ON THE ROUTED DATABASE
# The repairs after global route insert cells on the macros' nets (hold
# delay cells at macro inputs, buffers behind macro outputs), whose new
# nets then lack the diode that the earlier stages connected, and the
# macros' clock pins are served only here (flow/macro_diodes.tcl). Each
# such pin takes a free diode near it or a new one, the reserved diodes
# that no pin took are removed, and only the nets whose pins changed are
# routed again. A pin left without a diode within DIODE_REACH, where no
# free site lies that near, is listed in the record (diodes.rpt); the
# strict antenna check of the GDS judges its net.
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
source flow/scan_hold.tcl
source flow/macro_diodes.tcl

set record [open $out/diodes.rpt w]
fconfigure $record -buffering line
report_macro_diodes $block $::env(DIODE_REACH) $record "before"
set before [connections $block]
set masters [masters $block]
lassign [add_macro_diodes $block $::env(DIODE_REACH) macro_diode 0] new reused
set removed [remove_free_diodes $block macro_diode]
puts $record "served: $reused diodes connected again, $new new, $removed free diodes removed"
set changed [expr {$new + $reused + $removed}]
if {$changed} {
  global_connect
  set before [route_changed $block $record diodes diodes $masters $before]
}

# REPAIR
# The diodes' load and the rerouted nets are timed on extracted parasitics,
# and a setup or hold miss in any mode gets the trim stage's repair round.
if {$changed} {
  write_db $out/routed.odb
  extract $out/routed.odb $out
  file delete $out/routed.odb
  puts $record [summary "routed"]
  set worst [worst_slacks]
  puts $record [format "worst slack over the modes: %.3f ns" $worst]
  if {$worst < 0} {
    set before [repair_round $block $record diodes $before]
    set missing_after_repair [report_macro_diodes $block $::env(DIODE_REACH) $record "after repair"]
    if {$missing_after_repair} {
      lassign [add_macro_diodes $block $::env(DIODE_REACH) macro_diode 0] new reused
      puts $record "served after repair: $reused diodes connected again, $new new"
      set masters [masters $block]
      global_connect
      set before [route_changed $block $record "diodes after repair" diodes_repair $masters $before]
    }
  }
}
report_macro_diodes $block $::env(DIODE_REACH) $record "after"
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $out/riom_tpu.odb

# REPORTS
if {$changed} {
  extract $out/riom_tpu.odb $out
  foreach mode {func bist shift} {
    read_mode $mode
    puts $record [summary $mode]
  }
  read_mode func
}
close $record
puts [exec cat $out/diodes.rpt]
