set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(CTS_DB)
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

set block [ord::get_db_block]

# LAYERS
# Signals stay on Metal2 to Metal5 on the floorplan's tracks. Metal2 and
# Metal3 lose most capacity to cell pins and the rails' vias, so they are
# derated hard to keep the detailed router off them.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# The column gaps hold no cells, so their Metal2 has no pins to leave room
# for and keeps most of its tracks.
source flow/gaps.tcl
foreach gap [macro_column_gaps $block] {
  set_global_routing_region_adjustment $gap -layer Metal2 -adjustment $::env(GRT_ADJUST_GAP)
}

# MACRO PIN DIODES
# Pins that the tree stage's repairs moved to new nets are served again
# before the first route (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
set diode_record [open $out/macro_diodes.rpt w]
lassign [add_macro_diodes $block $::env(DIODE_REACH) macro_diode] new reused
puts $diode_record "after the tree: $reused diodes connected again, $new new"
global_connect
report_macro_diodes $block $::env(DIODE_REACH) $diode_record "after the tree" 1

# GLOBAL ROUTE
# Overflow stops the stage here, before detailed routing.
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose

# ELECTRICAL REPAIR
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# SETUP REPAIR
# Global-route parasitics put the long nets into the pin strip and into the
# sequencer's compare about 0.8 ns behind the tree's estimate, so setup is
# repaired again on them, with the moves used at placement.
read_mode func
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -sequence $::env(GRT_REPAIR_SEQUENCE)
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_setup.rpt
write_db $out/riom_tpu_setup.odb

# HOLD REPAIR
# Global-route parasitics moved hold from gated registers to the ungated
# ones at the root by up to 0.4 ns, so hold is repaired again in the modes
# of GRT_HOLD_MODES, func last. The repair runs on one thread and each
# mode's result is saved, because the router's pin access crashed in a
# worker thread during the bist repair (signal 11, runs E26 and E31).
source flow/scan_hold.tcl
set_thread_count 1
foreach mode $::env(GRT_HOLD_MODES) {
  read_mode $mode
  estimate_parasitics -global_routing
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
  if {$mode eq "shift"} {
    puts [scan_hold_branches $block $existing]
  }
  write_db $out/riom_tpu_hold_$mode.odb
}
set_thread_count $::env(THREADS)

# Setup repair's clones and the hold buffers left fanouts of up to 16 on the
# limit of 8, so the electrical repair runs once more.
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_hold.rpt

# Pins that the repairs here moved to new nets are served again.
lassign [add_macro_diodes $block $::env(DIODE_REACH) macro_diode] new reused
puts $diode_record "after repair: $reused diodes connected again, $new new"
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_diodes.rpt
report_macro_diodes $block $::env(DIODE_REACH) $diode_record "after repair" 1
close $diode_record
puts [exec cat $out/macro_diodes.rpt]

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $out/antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $out/setup_func.rpt
report_checks -path_delay min -group_path_count 5 -scenes {slow fast} -format full_clock_expanded > $out/hold_func.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_func.rpt

set file [open $out/grt.rpt w]
foreach mode {shift bist func} {
  read_mode $mode
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "%-6s %-5s setup wns %8.3f ns  tns %10.3f ns  hold wns %8.3f ns  tns %10.3f ns" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr count
  }
}
puts $file "cells $count"
close $file
puts [exec cat $out/grt.rpt]

write_db $out/riom_tpu.odb
