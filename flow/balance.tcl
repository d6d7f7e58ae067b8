set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(DIODE_DB)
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

set record [open $out/balance.rpt w]
fconfigure $record -buffering line
set before [connections $block]
set masters [masters $block]
extract $::env(DIODE_DB) $out
puts $record [summary "before"]

# MACRO CLOCKS
# The ECO moves a macro's clock by whole delay buffers on the parasitics of
# its round, and the next-address loop can be left with less room than one
# buffer gives (E35: engine 0's field 2 at -0.126 ns on A_DOUT, +0.163 ns
# on A_ADDR, after the last routing). Here each buffer of the macro's own
# clock chain is tried at every size in func on the extracted parasitics,
# and taking it out is judged by its delay. The move that most raises the
# worse of port A's output and input setup, while its hold keeps the
# margin, is made and checked in bist as well, until that worse slack
# reaches the margin or no move gains.
proc port_a_slacks {macros {modes {bist func}}} {
  set out INF
  set in INF
  set out_hold INF
  set in_hold INF
  foreach mode $modes {
    if {[llength $modes] > 1} {
      read_mode $mode
    }
    foreach macro $macros {
      foreach pin [get_pins -of_objects [get_cells $macro]] {
        if {[get_property $pin is_clock] || ![string match A_* [get_property $pin lib_pin_name]]} continue
        if {[get_property $pin direction] eq "output"} {
          set out [worst $out [get_property $pin slack_max]]
          set out_hold [worst $out_hold [get_property $pin slack_min]]
        } else {
          set in [worst $in [get_property $pin slack_max]]
          set in_hold [worst $in_hold [get_property $pin slack_min]]
        }
      }
    }
  }
  if {[llength $modes] > 1} {
    read_mode func
  }
  return [lmap value [list $out $in $out_hold $in_hold] {expr {$value eq "INF" ? 10.0 : $value}}]
}

proc score {slacks} {
  lassign $slacks out in
  return [expr {min($out, $in)}]
}

proc hold_kept {before after} {
  lassign $before - - out_hold in_hold
  lassign $after - - new_out_hold new_in_hold
  set margin $::env(ECO_HOLD_MARGIN)
  return [expr {$new_out_hold >= min($margin, $out_hold) && $new_in_hold >= min($margin, $in_hold)}]
}

proc clock_chain {macro} {
  set chain {}
  set inst [net_driver [[$macro findITerm A_CLK] getNet]]
  while {$inst ne "NULL" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [buffer_macros $inst] ne ""} {
    lappend chain $inst
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $chain
}

proc balance_macros {block record} {
  set margin $::env(BALANCE_SETUP_MARGIN)
  set moves 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro findITerm A_CLK] eq "NULL"} continue
    set name [db_name $macro]
    set slacks [port_a_slacks [list $name]]
    if {[score $slacks] >= $margin} continue
    puts $record [format "%s: out %.3f in %.3f out hold %.3f in hold %.3f" $name {*}$slacks]
    for {set step 1} {$step <= 6 && [score $slacks] < $margin} {incr step} {
      set behind_slacks [dict create]
      set best ""
      set best_score [score $slacks]
      foreach buffer [clock_chain $macro] {
        set buffer_name [db_name $buffer]
        set behind [buffer_macros $buffer]
        if {![dict exists $behind_slacks $behind]} {
          dict set behind_slacks $behind [port_a_slacks $behind func]
        }
        set start [dict get $behind_slacks $behind]
        set master [[$buffer getMaster] getName]
        foreach cell $::env(BALANCE_BUFFERS) {
          if {$cell eq $master} continue
          $buffer swapMaster [[ord::get_db] findMaster $cell]
          set trial [port_a_slacks $behind func]
          $buffer swapMaster [[ord::get_db] findMaster $master]
          if {[hold_kept $start $trial] && [score $trial] > $best_score + 0.002} {
            set best [list size $buffer $cell $trial]
            set best_score [score $trial]
          }
        }
        # Taking a buffer out is judged by its delay and done only when chosen
        set delay [expr {[get_property [get_pins $buffer_name/X] arrival_max_rise] - [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
        lassign $start out_setup in_setup out_hold in_hold
        set trial [list [expr {$out_setup + $delay}] [expr {$in_setup - $delay}] [expr {$out_hold - $delay}] [expr {$in_hold + $delay}]]
        if {[string match delaybuf* $buffer_name] && [hold_kept $start $trial] && [score $trial] > $best_score + 0.002} {
          set best [list remove $buffer "" $trial]
          set best_score [score $trial]
        }
      }
      if {$best eq ""} {
        puts $record "  no move gains"
        break
      }
      lassign $best action buffer cell trial
      set buffer_name [db_name $buffer]
      set master_before [[$buffer getMaster] getName]
      if {$action eq "size"} {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set text "$buffer_name made $cell"
      } else {
        if {[llength [get_cells -quiet $buffer_name]] != 1} {
          error "macro clocks: no single cell $buffer_name"
        }
        remove_buffers $buffer_name
        set text "$buffer_name removed"
      }
      set after [port_a_slacks [list $name]]
      puts $record [format "  %s: out %.3f in %.3f out hold %.3f in hold %.3f" $text {*}$after]
      if {$action eq "size" && ([score $after] <= [score $slacks] || ![hold_kept $slacks $after])} {
        $buffer swapMaster [[ord::get_db] findMaster $master_before]
        puts $record "  undone: bist gains less"
        break
      }
      incr moves
      set slacks $after
    }
  }
  return $moves
}

# SLOW WIRES
# A gate on a path that misses setup and drives its net at more than
# BALANCE_WIRE_SLEW, and a gate over its capacitance limit, gets a buffer
# beside it ahead of all its loads (E36: two drivers at 0.303 pF against
# 0.3 pF, which repair_design left). The
# sizing repair has no larger cell for some of them (E35: an
# sg13g2_o21ai_1 across 420 um to a host read register at 0.88 ns, whose
# slew alone cost 0.2 ns of setup time, -0.061 ns in bist).
proc worst_input {inst} {
  set worst ""
  set worst_slack INF
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[db_name $inst]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst_slack eq "INF" || $slack < $worst_slack)} {
      set worst $iterm
      set worst_slack $slack
    }
  }
  return $worst
}

proc slow_wires {block record round} {
  set limit $::env(BALANCE_WIRE_SLEW)
  set drivers [dict create]
  foreach mode {func bist} {
    read_mode $mode
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0 -scenes slow] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      set net [[sta::sta_to_db_pin $endpoint] getNet]
      for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} break
        set master [[$driver getMaster] getName]
        set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set pin [get_pins "[db_name $driver]/[[$output getMTerm] getName]"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit && ![regexp {^sg13g2_(buf|dlygate|antenna)} $master]} {
          dict set drivers [db_name $driver] [list $driver $output [format "%.3f ns of slew" $slew]]
        }
        set input [worst_input $driver]
        if {$input eq ""} break
        set net [$input getNet]
      }
    }
  }
  read_mode func
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit load]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set output [sta::sta_to_db_pin $pin]
    set driver [$output getInst]
    if {[[$driver getMaster] isBlock]} continue
    dict set drivers [db_name $driver] [list $driver $output [format "%.4f pF against %.4f pF" $load $limit]]
  }
  set inserted 0
  dict for {name item} $drivers {
    lassign $item driver output reason
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[db_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
      }
    }
    set buffer slow_wire_${round}_$inserted
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [string map {\\ ""} [$net getName]]] -load_pins $loads \
      -buffer_name $buffer -net_name $buffer
    # insert_buffer may number the name, so the buffer is found as the
    # driver's one load
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match slow_wire_* [[lindex $loads 0] getName]]} {
      error "slow wires: no single buffer after $name"
    }
    lassign [$driver getLocation] x y
    [lindex $loads 0] setLocation $x $y
    puts $record [format "round %d: %s drove %s at %s, buffer %s" $round $name [$net getName] $reason $buffer]
    incr inserted
  }
  return $inserted
}

# ROUNDS
set far [report_macro_diodes $block $::env(DIODE_REACH) $record "before"]
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  set masters [masters $block]
  set moves [balance_macros $block $record]
  puts $record "round $round: macro clocks, $moves moves"
  # Cells resized in the database leave the estimator's state behind the
  # parasitics, and insert_buffer then stops (EST-0104)
  if {$moves} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $out/eco_$corner.spef
    }
  }
  set buffered [slow_wires $block $record $round]
  puts $record "round $round: slow wires, $buffered buffers"
  if {$moves + $buffered == 0} break
  set before [route_changed $block $record "round $round" round_$round $masters $before]
  write_db $out/routed.odb
  extract $out/routed.odb $out
  file delete $out/routed.odb
  puts $record [summary "round $round"]
}

# REPAIR
# The macro clock pins keep their diodes: a removed buffer leaves its diode
# on the joined net, and every pin is checked again below.
set worst [worst_slacks]
puts $record [format "worst slack over the modes: %.3f ns" $worst]
if {$worst < 0} {
  set before [repair_round $block $record balance $before]
}
if {[report_macro_diodes $block $::env(DIODE_REACH) $record "after"] > $far} {
  lassign [add_macro_diodes $block $::env(DIODE_REACH) macro_diode 0] new reused
  puts $record "served: $reused diodes connected again, $new new"
  set masters [masters $block]
  global_connect
  set before [route_changed $block $record "balance diodes" balance_diodes $masters $before]
  report_macro_diodes $block $::env(DIODE_REACH) $record "after serving"
}
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $out/riom_tpu.odb

# REPORTS
extract $out/riom_tpu.odb $out
foreach mode {func bist shift} {
  read_mode $mode
  puts $record [summary $mode]
}
read_mode func
close $record
puts [exec cat $out/balance.rpt]
