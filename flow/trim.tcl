set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# CLOCK-TREE TRIMS
# On the ECO's routed database: delay stages ahead of a clock gate whose
# registers come later than a clock's insertion target are removed, the
# free-running trees of ungated registers get smaller buffers where their
# registers allow, and tree buffers on the latest remaining paths are made
# larger. Setup sizing and hold repair follow, and only the changed nets
# are routed again.
read_db $::env(ECO_DB)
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

set record [open $out/trim.rpt w]
fconfigure $record -buffering line
set before [connections $block]
extract $::env(ECO_DB) $out
puts $record [summary "before"]

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc register {inst} {
  return [regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]
}

# Clock pins below a net, through buffers and delay cells, as
# {instance pin} pairs
proc clocked_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      lappend sinks {*}[clocked_below [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc sink_pins {sinks} {
  return [lmap sink $sinks {get_pins [db_name [lindex $sink 0]]/[lindex $sink 1]}]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc stage_delay {inst} {
  set name [db_name $inst]
  return [expr {[arrival [get_pins $name/X]] - [arrival [get_pins $name/A]]}]
}

# Latest clock pin of a clock at the slow corner, as the clock-tree report
# reads it: the largest network latency over both edges
proc latest_pin {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -scenes slow -digits 3
  set report [sta::redirect_string_end]
  set latest ""
  set time -1e9
  foreach line [split $report "\n"] {
    if {[regexp {^\s{6,}([-0-9.]+) network latency (\S+)$} $line -> value pin] && $value > $time} {
      set time $value
      set latest $pin
    }
  }
  if {$latest eq ""} {
    error "no clock latency reported for $clock"
  }
  return [list [get_pins $latest] $time]
}

# The latest pin of a clock, its arrival and its clock net, where it lies
# above the clock's insertion target less the margin; empty otherwise
proc over_target {clock target} {
  lassign [latest_pin $clock] pin time
  if {$time <= $target - $::env(TRIM_TREE_MARGIN)} {
    return {}
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [list $pin $time [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
}

# Worst slacks of the cells clocked below a net, in the given modes: setup
# and hold at their data inputs, and setup and hold of the paths from their
# outputs. The session stays in func between the steps, and another mode is
# read only for its turn (read_mode reads the whole SDC again).
proc slacks_below {net modes} {
  set result {10.0 10.0 10.0 10.0}
  foreach mode $modes {
    if {$mode ne "func"} {
      read_mode $mode
    }
    foreach sink [clocked_below $net] {
      set inst [lindex $sink 0]
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          set offset 0
        } elseif {[$iterm isOutputSignal]} {
          set offset 2
        } else {
          continue
        }
        set pin [get_pins [db_name $inst]/[[$iterm getMTerm] getName]]
        foreach property {slack_max slack_min} index [list $offset [expr {$offset + 1}]] {
          set value [get_property $pin $property]
          if {$value ne "INF"} {
            lset result $index [expr {min([lindex $result $index], $value)}]
          }
        }
      }
    }
    if {$mode ne "func"} {
      read_mode func
    }
  }
  return $result
}

# A change keeps the setup of the data inputs and of the paths from the
# outputs where it stays at the margin or does not get worse. Hold is left
# to the repair after the trims: a clock that comes later by some delay
# leaves its inputs that much more setup, and one that comes earlier leaves
# that much more to the paths from its outputs, so a delay cell on the path
# mends the hold that it costs.
proc kept {before after} {
  foreach index {0 2} {
    if {[lindex $after $index] < min([lindex $before $index], $::env(ECO_SETUP_MARGIN)) - 0.001} {
      return 0
    }
  }
  return 1
}

proc slack_text {slacks} {
  return [format "setup in %.3f hold in %.3f setup out %.3f hold out %.3f" {*}$slacks]
}

# LATE GATE CHAINS
# The tree builder balances each clock gate's branch with a chain of delay
# stages ahead of the gate, and a chain can keep the gate's registers later
# than their own paths need (runs/e34_clock_trims.rst). While a clock's
# latest pin lies above its insertion target less the margin, the stage
# nearest to that pin's gate is removed, if it clocks nothing but the gate;
# it is put back where the cells below the gate would lose setup that they
# had in func or bist. A max-delay path from another clock, which the clock
# does not move, keeps its slack.
proc late_gate_chains {block} {
  set lines {}
  set removed 0
  foreach {clock target} $::env(CTS_INSERTION_TARGET) {
    while {[llength [set late [over_target $clock $target]]]} {
      lassign $late pin time net
      set gate NULL
      while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        if {[$driver findITerm GCLK] ne "NULL"} {
          set gate $driver
          break
        }
        if {![tree_cell $driver]} break
        set net [[$driver findITerm A] getNet]
      }
      if {$gate eq "NULL"} {
        lappend lines [format "%s %.3f ns at %s: no clock gate above" $clock $time [get_full_name $pin]]
        break
      }
      set stage [net_driver [[$gate findITerm CLK] getNet]]
      if {$stage eq "NULL" || ![string match delaybuf* [$stage getName]]
          || ![string match sg13g2_buf_* [[$stage getMaster] getName]]
          || [llength [clocked_below [[$stage findITerm X] getNet]]] != 1} {
        lappend lines [format "%s %.3f ns at %s: no delay stage of its own ahead of %s" $clock $time [get_full_name $pin] [db_name $gate]]
        break
      }
      set below [[$gate findITerm GCLK] getNet]
      set name [db_name $stage]
      set master [[$stage getMaster] getName]
      set delay [stage_delay $stage]
      set slacks [slacks_below $below {bist func}]
      remove_buffers $name
      set after [slacks_below $below {bist func}]
      if {![kept $slacks $after]} {
        insert_buffer -buffer_cell $master -load_pins [get_pins [db_name $gate]/CLK] -buffer_name $name -net_name $name
        lappend lines [format "%s %.3f ns at %s: %s (%.3f ns) kept below %s, %s" $clock $time [get_full_name $pin] $name $delay [db_name $gate] [slack_text $after]]
        break
      }
      incr removed
      lappend lines [format "%s %.3f ns at %s: %s removed (%.3f ns) below %s, %s" $clock $time [get_full_name $pin] $name $delay [db_name $gate] [slack_text $after]]
    }
  }
  return "late gate chains: $removed stages removed\n  [join $lines "\n  "]"
}

# QUIET TREES
# While the engines are halted, the clock runs on through the trees of the
# ungated registers: synchronizers, reset holds, request registers. The tree
# builder makes them of its largest buffer, where a smaller one drives most
# of those nets within the clock-pin slew bound.
# Tree buffers whose loads are all ungated registers, none of them a port
# register (sign-off bounds those against the mean arrival), are made
# smaller from the leaves up, where the clock pins below keep their slew
# within the slow-corner bound, the registers below keep their setup in func
# and none of them comes later than its clock's insertion target less the
# margin: a smaller buffer clocks them later, which costs the setup of the
# paths from them (the timer reset synchronizer, whose output reaches every
# engine register, has little to give).
proc free_network {net} {
  # Tree cells that are not behind a clock gate or mux, top down
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![tree_cell $inst]} continue
    lappend cells $inst
    lappend cells {*}[free_network [[$inst findITerm X] getNet]]
  }
  return $cells
}

proc port_register {name} {
  foreach object [concat [get_fanin -to [get_pins $name/D] -startpoints_only -flat] [get_fanout -from [get_pins $name/Q] -endpoints_only -flat]] {
    if {[get_property $object is_port]} {
      return 1
    }
  }
  return 0
}

proc registers_only {sinks} {
  foreach sink $sinks {
    if {![register [lindex $sink 0]]} {
      return 0
    }
  }
  return [expr {[llength $sinks] > 0}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# A change keeps the clock-pin slew where it stays within the slow-corner
# bound or does not get worse
proc slew_kept {before after} {
  return [expr {$after <= max($before, $::env(ECO_CLOCK_PIN_SLEW))}]
}

proc latest_below {sinks} {
  set latest -1e9
  foreach pin [sink_pins $sinks] {
    set latest [expr {max($latest, [arrival $pin])}]
  }
  return $latest
}

proc quiet_trees {block} {
  set cell $::env(TRIM_TREE_CELL)
  set network {}
  set ceiling [dict create]
  foreach {clock target} $::env(CTS_INSERTION_TARGET) {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} continue
    foreach inst [free_network [$port getNet]] {
      lappend network $inst
      dict set ceiling [$inst getName] [expr {$target - $::env(TRIM_TREE_MARGIN)}]
    }
  }
  set ports [dict create]
  set early [dict create]
  foreach inst $network {
    foreach sink [clocked_below [[$inst findITerm X] getNet]] {
      set load [lindex $sink 0]
      if {![register $load] || [dict exists $early [db_name $load]]} continue
      dict set early [db_name $load] [arrival [get_pins [db_name $load]/CLK]]
      dict set ports [db_name $load] [port_register [db_name $load]]
    }
  }
  set resized {}
  set kept_slew 0
  set kept_slack 0
  foreach inst [lreverse $network] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_8 sg13g2_buf_16}} continue
    set sinks [clocked_below [[$inst findITerm X] getNet]]
    if {![registers_only $sinks]} continue
    set port 0
    foreach sink $sinks {
      if {[dict get $ports [db_name [lindex $sink 0]]]} {
        set port 1
      }
    }
    if {$port} continue
    set name [db_name $inst]
    set net [[$inst findITerm X] getNet]
    set pins [concat [sink_pins $sinks] [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]]
    set slacks [slacks_below $net func]
    set slew [worst_slew $pins]
    set latest [latest_below $sinks]
    replace_cell [get_cells $name] $cell
    if {![slew_kept $slew [worst_slew $pins]]} {
      replace_cell [get_cells $name] $master
      incr kept_slew
      continue
    }
    if {![kept $slacks [slacks_below $net func]]
        || [latest_below $sinks] > max($latest, [dict get $ceiling [$inst getName]])} {
      replace_cell [get_cells $name] $master
      incr kept_slack
      continue
    }
    lappend resized "$name $master"
  }
  set shift {}
  dict for {name time} $early {
    lappend shift [expr {[arrival [get_pins $name/CLK]] - $time}]
  }
  set shift [lsort -real $shift]
  return [format "quiet trees: %d buffers made %s, %d kept for clock-pin slew, %d for setup or the insertion target; %d ungated registers moved %+.3f to %+.3f ns\n  %s" \
    [llength $resized] $cell $kept_slew $kept_slack [dict size $early] [lindex $shift 0] [lindex $shift end] [join $resized "\n  "]]
}

# LATE TREE BUFFERS
# A tree buffer of the smaller cell can drive a long wire into a large
# buffer on the path of a clock's latest pin. While a clock's latest pin
# lies above its insertion target less the margin, the tree buffers of the
# smaller cell on its path up to its gate or mux are
# made larger, the slowest first, where that moves the pin earlier and the
# cells below keep their clock-pin slew and their setup in func and bist.
proc late_tree_buffers {block} {
  set small $::env(TRIM_TREE_CELL)
  set large $::env(TRIM_UPSIZE_CELL)
  set lines {}
  set made 0
  set tried [dict create]
  foreach {clock target} $::env(CTS_INSERTION_TARGET) {
    while {[llength [set late [over_target $clock $target]]]} {
      lassign $late pin time net
      set candidates {}
      while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![tree_cell $driver]} break
        if {[string match clkbuf* [$driver getName]] && [[$driver getMaster] getName] eq $small
            && ![dict exists $tried [$driver getName]]} {
          lappend candidates [list [stage_delay $driver] $driver]
        }
        set net [[$driver findITerm A] getNet]
      }
      set moved 0
      foreach item [lsort -real -decreasing -index 0 $candidates] {
        set buffer [lindex $item 1]
        set name [db_name $buffer]
        dict set tried [$buffer getName] 1
        set below [[$buffer findITerm X] getNet]
        set slacks [slacks_below $below {bist func}]
        set pins [concat [sink_pins [clocked_below $below]] [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]]
        set slew [worst_slew $pins]
        replace_cell [get_cells $name] $large
        lassign [latest_pin $clock] - after
        set after_slacks [slacks_below $below {bist func}]
        if {$after < $time - 0.01 && [slew_kept $slew [worst_slew $pins]] && [kept $slacks $after_slacks]} {
          lappend lines [format "%s %.3f ns at %s: %s made %s, latest %.3f ns, %s" $clock $time [get_full_name $pin] $name $large $after [slack_text $after_slacks]]
          incr made
          set moved 1
          break
        }
        lappend lines [format "%s %.3f ns at %s: %s kept, latest %.3f ns with %s, %s" $clock $time [get_full_name $pin] $name $after $large [slack_text $after_slacks]]
        replace_cell [get_cells $name] $small
      }
      if {!$moved} {
        lappend lines [format "%s %.3f ns at %s: no tree buffer to make larger" $clock $time [get_full_name $pin]]
        break
      }
    }
  }
  return "late tree buffers: $made made larger\n  [join $lines "\n  "]"
}

proc latest_pins {record label} {
  foreach clock [dict keys $::env(CTS_INSERTION_TARGET)] {
    lassign [latest_pin $clock] pin time
    puts $record [format "%s: latest %s pin %.3f ns at %s" $label $clock $time [get_full_name $pin]]
  }
}

# The trims are routed and extracted before the repair, which then times
# them on their own wires.
set masters [masters $block]
puts $record [late_gate_chains $block]
puts $record [quiet_trees $block]
puts $record [late_tree_buffers $block]
latest_pins $record "trims"
puts $record [summary "trimmed"]
set before [route_changed $block $record trims trims $masters $before]
write_db $out/trims.odb
extract $out/trims.odb $out
file delete $out/trims.odb
latest_pins $record "trims routed"
puts $record [summary "routed"]

# SECOND PASS
# The trims judge the nets that they change on placement estimates, and the
# routed wires put the latest pin up to 0.08 ns later (E35 and E36: the
# host bridge's read registers, below the gate whose delay stages the first
# pass took off). The gate chains and tree buffers are trimmed once more on
# the extracted parasitics.
set masters [masters $block]
set chains [late_gate_chains $block]
set buffers [late_tree_buffers $block]
puts $record "second pass: $chains"
puts $record "second pass: $buffers"
if {[regexp {: (\d+) stages removed} $chains -> removed] && [regexp {: (\d+) made larger} $buffers -> made] && $removed + $made > 0} {
  set before [route_changed $block $record "second pass" second $masters $before]
  write_db $out/trims.odb
  extract $out/trims.odb $out
  file delete $out/trims.odb
  latest_pins $record "second pass routed"
  puts $record [summary "routed"]
}

# REPAIR
# As in the ECO's hold round (repair_round in flow/eco_lib.tcl).
set before [repair_round $block $record trim $before]
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $out/riom_tpu.odb

# REPORTS
read_mode func
extract $out/riom_tpu.odb $out
puts $record [summary "after"]
read_mode bist
puts $record [summary "bist"]
read_mode func
latest_pins $record "after"
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $out/setup_func.rpt
report_checks -path_delay min -group_path_count 5 -scenes {slow fast} -format full_clock_expanded > $out/hold_func.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_func.rpt
close $record
puts [exec cat $out/trim.rpt]
