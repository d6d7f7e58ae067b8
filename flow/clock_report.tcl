# CLOCK TREE REPORT
# Per clock at one corner: tree cells by master, buffer levels from
# the clock port, insertion delay and spread over the register and macro
# clock pins against their targets, the ECO's delay cells at clock pins, and
# the tree's power at full clock activity. Reads an STA session with the clocks propagated and parasitics
# in place.
proc clock_tree_report {file scene} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out [format "%-10s %6s %6s %8s %8s %8s %9s %7s %8s %8s  %s" clock sinks levels "min ns" "max ns" "spread" "power mW" verdict "offsets" "max ns" "cells by master"]
  foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} continue

    # tree cells by a walk from the port, counting buffer levels
    set masters [dict create]
    set cells {}
    set levels 0
    set front [list [list [$port getNet] 0]]
    set seen [dict create]
    while {[llength $front]} {
      set next {}
      foreach item $front {
        lassign $item net depth
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          set name [$inst getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          set output NULL
          foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} { set output $candidate }
          }
          if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
          set kind [$master getName]
          if {![regexp {buf|inv|slgcp|lgcp|mux|dly} $kind]} continue
          dict incr masters $kind
          lappend cells [string map {\\ ""} $name]
          set step [expr {[regexp {buf|inv|dly} $kind] ? $depth + 1 : $depth}]
          set levels [expr {max($levels, $step)}]
          lappend next [list [$output getNet] $step]
        }
      }
      set front $next
    }

    # insertion over register and macro clock pins, every edge
    set low 1e9
    set high -1e9
    set latency [file rootname $file].latency
    report_clock_latency -clocks $clock -scenes $scene -digits 3 > $latency
    set stream [open $latency]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> first last]} {
        set low [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
      }
    }
    close $stream
    file delete $latency
    if {$high < $low} {
      error "no clock latency reported for $clock"
    }
    set sinks [llength [all_registers -clock $clock -clock_pins]]

    # deliberate offsets
    # Delay cells that the ECO puts at a register's clock pin for useful
    # skew or port timing are counted apart, with the largest offset.
    set offsets 0
    set offset_max 0.0
    foreach cell [get_cells -quiet -regexp {(skew|port)_[0-9]+_[0-9]+}] {
      set output [get_pins -quiet [get_full_name $cell]/X]
      if {$output eq "" || [lsearch -exact [lmap object [get_property $output clocks] {get_full_name $object}] $clock] < 0} continue
      set input [get_pins [get_full_name $cell]/A]
      incr offsets
      set offset_max [expr {max($offset_max, [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise])}]
    }

    # tree power at full clock activity
    set power 0.0
    if {[llength $cells]} {
      foreach cell $cells {
        set values [sta::instance_power [sta::find_instance $cell] [sta::find_scene $scene]]
        set power [expr {$power + [lindex $values 3]}]
      }
    }
    set summary {}
    dict for {kind count} $masters { lappend summary "$kind $count" }
    set verdict PASS
    if {$high > [dict get $::env(CTS_INSERTION_TARGET) $clock] || $high - $low > [dict get $::env(CTS_SPREAD_TARGET) $clock]} {
      set verdict FAIL
    }
    puts $out [format "%-10s %6d %6d %8.3f %8.3f %8.3f %9.3f %7s %8d %8.3f  %s" $clock $sinks $levels $low $high [expr {$high - $low}] [expr {$power * 1e3}] $verdict $offsets $offset_max [join $summary ", "]]
  }
  close $out
}
