set out $::env(STAGE_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

read_db $::env(TIMING_DB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc constraints/$mode.sdc
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# CHECKS
# The resets carry a bound instead of an input delay. The multiple-clock
# check ignores case analysis and flags the capture buffers' clock muxes.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup_$mode.rpt

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/setup_$mode.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$mode.rpt

set file [open $out/timing_$mode.rpt w]
puts $file [format "%-6s setup wns %8.3f ns  tns %10.3f ns  hold wns %8.3f ns" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file
puts [exec cat $out/timing_$mode.rpt]

# check_setup also lists endpoints that only a set_max_delay from a reset
# port reaches. Those have a timed path and are not counted.
set problems {}
set listing 0
foreach line [split [exec cat $out/check_setup_$mode.rpt] "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Warning} $line]} {
    set listing 0
    lappend problems $line
    continue
  }
  set name [string trim $line]
  if {$listing && $name ne "" && [llength [find_timing_paths -to [get_pins $name]]] > 0} continue
  if {$name ne ""} {
    lappend problems $line
  }
}
if {[llength $problems]} {
  puts [join $problems "\n"]
  puts "ERROR: check_setup found unconstrained or unclocked timing in $mode"
  exit 1
}
