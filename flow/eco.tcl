set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(ROUTE_DB)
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

set record [open $out/eco.rpt w]
set before [connections $block]

# UNLOADED BUFFERS
# Moving a capture clock mux to an earlier tap leaves the end of its delay
# chain driving nothing. Such buffers are removed, from the end of the chain.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts $record "unloaded buffers removed: $removed"

source flow/scan_hold.tcl

# USEFUL SKEW
# The tree balances each macro branch with chains of delay buffers, so a
# program macro is clocked up to 1.6 ns after the BIST compare registers
# that sample its data outputs, and those registers carried most of the
# failing endpoints of E9 (202 of 282, worst -0.817 ns) with 0.6 ns or more
# to spare on the paths that they launch. A register whose D pin misses
# setup gets delay cells at its clock pin, as far as the paths from its Q
# pin and the hold check at its D pin leave room in func and bist. Port
# registers keep their clock, since sign-off bounds their skew from the
# mean.
proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}


proc register_slacks {registers} {
  # Worst over func and bist of D setup, D hold and the setup of paths
  # from Q, for each register.
  set result [dict create]
  foreach mode {bist func} {
    read_mode $mode
    foreach name $registers {
      lassign [pin_slacks [get_pins $name/D]] d_setup d_hold
      set q_setup [get_property [get_pins $name/Q] slack_max]
      if {[dict exists $result $name]} {
        lassign [dict get $result $name] s h q
        set d_setup [worst $d_setup $s]
        set d_hold [worst $d_hold $h]
        set q_setup [worst $q_setup $q]
      }
      dict set result $name [list $d_setup $d_hold $q_setup]
    }
  }
  return $result
}

proc useful_skew {block record round} {
  set margin $::env(ECO_SKEW_MARGIN)
  # Delay cells by their delay at the slow corner with one flop as load
  set cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.25}
  read_mode func
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0 -scenes slow] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_(s?dfrbpq|dfrbp)_} $master]} continue
    set name [get_full_name $cell]
    if {[regexp {meta|sync} $name]} continue
    set port 0
    foreach object [concat [get_fanin -to [get_pins $name/D] -startpoints_only -flat] [get_fanout -from [get_pins $name/Q] -endpoints_only -flat]] {
      if {[get_property $object is_port]} {
        set port 1
        break
      }
    }
    if {$port} continue
    lappend candidates $name
  }
  set candidates [lsort -unique $candidates]
  set inserted 0
  set delayed {}
  for {set pass 1} {$pass <= 3 && [llength $candidates]} {incr pass} {
    set slacks [register_slacks $candidates]
    set next {}
    foreach name $candidates {
      lassign [dict get $slacks $name] d_setup d_hold q_setup
      if {$d_setup eq "INF" || $d_setup >= $margin} continue
      set need [expr {$margin - $d_setup}]
      set room [expr {min($q_setup eq "INF" ? 10.0 : $q_setup, $d_hold eq "INF" ? 10.0 : $d_hold) - $margin}]
      set choice ""
      foreach {cell delay} $cells {
        if {$delay <= $room && $delay <= $need + 0.1} {
          set choice $cell
          break
        }
      }
      if {$choice eq "" && [lindex $cells end] <= $room && $need > 0.0} {
        set choice [lindex $cells end-1]
      }
      if {$choice eq ""} continue
      set clock_pin [get_pins $name/CLK]
      insert_buffer -buffer_cell $choice -load_pins $clock_pin \
        -buffer_name skew_${round}_$inserted -net_name skew_${round}_$inserted
      incr inserted
      lappend delayed $name
      lappend next $name
    }
    set candidates $next
  }
  read_mode func
  return "useful skew: $inserted delay cells at the clock pins of [llength [lsort -unique $delayed]] registers"
}

# MACRO CLOCKS
# The next-address loop runs from a program macro's A_CLK through A_DOUT
# and the fetch register back to A_ADDR, two periods in all, and the tree
# builder clocks each macro behind a chain of 7 to 11 delay buffers that
# balances it against the registers. On E12 the loop had room at every
# macro (0.39 to 0.62 ns over both halves), but field 2 of each engine was
# clocked late for it: -0.184 ns on its output paths against +0.642 ns on
# its input paths (engine 0). Where a macro's output paths miss the margin,
# delay buffers of its chain that clock nothing but macro clock pins are
# removed, bottom up, as far as half the difference between its input and
# output setup, and as far as the input setup and output hold of every
# macro behind them allow, in func and bist.
proc macro_clocks {block} {
  set margin $::env(ECO_SETUP_MARGIN)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set insts [dict create]
  set need [dict create]
  set room [dict create]
  set advance [dict create]
  set report {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [db_name $inst]
    dict set insts $name $inst
    lassign [macro_slacks $name] out in hold
    set allowed [expr {min($in - $margin, $hold - $hold_margin)}]
    dict set room $name $allowed
    dict set advance $name 0.0
    if {$out < $margin} {
      dict set need $name [expr {min(($in - $out) / 2.0, $allowed)}]
      lappend report [format "%s out %.3f in %.3f hold %.3f" $name $out $in $hold]
    }
  }
  set removed {}
  foreach name [dict keys $need] {
    set macro [dict get $insts $name]
    set clock [[$macro findITerm A_CLK] getNet]
    set inst [net_driver $clock]
    while {$inst ne "NULL" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set up [net_driver [[$inst findITerm A] getNet]]
      set buffer [db_name $inst]
      if {[string match delaybuf* $buffer] && [lsearch -exact $removed $buffer] < 0} {
        set behind [buffer_macros $inst]
        if {$behind ne ""} {
          set delay [expr {[get_property [get_pins $buffer/X] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
          set fits [expr {[dict get $advance $name] + $delay <= [dict get $need $name] + 0.05}]
          foreach other $behind {
            if {[dict get $advance $other] + $delay > [dict get $room $other]} {
              set fits 0
            }
          }
          if {$fits} {
            lappend removed $buffer
            foreach other $behind {
              dict set advance $other [expr {[dict get $advance $other] + $delay}]
            }
          }
        }
      }
      set inst $up
    }
  }
  # remove_buffers strips every buffer when a name matches nothing
  foreach buffer $removed {
    if {[llength [get_cells -quiet $buffer]] != 1} {
      error "macro clocks: no single cell $buffer"
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  foreach line $report {
    lassign [split $line] name
    lappend lines "$line: advanced [format %.3f [dict get $advance $name]] ns"
  }
  return "macro clocks: [llength $removed] delay buffers removed\n  [join [expr {[info exists lines] ? $lines : {}}] "\n  "]\n[macro_delays $block]"
}

# MACRO CLOCK DELAYS
# A port whose input paths miss while its outputs have room is clocked
# later instead, by a buffer at its clock pin. On E25 engine 1's field 0
# missed by 0.040 ns at A_ADDR[7] with +0.184 ns on A_DOUT and +0.152 ns
# of hold at A_ADDR, and the miss showed only on the last round's routed
# parasitics, so the hold round takes this step too.
proc macro_delays {block} {
  set margin $::env(ECO_SETUP_MARGIN)
  set hold_margin $::env(ECO_HOLD_MARGIN)
  set insts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set insts [db_name $inst] $inst
    }
  }
  set lines {}
  set delayed 0
  set ports {}
  foreach name [lsort [dict keys $insts]] {
    lappend ports $name/A $name/B
  }
  set slacks [port_slacks $ports]
  foreach item $ports {
    lassign [split $item /] name port
    lassign [dict get $slacks $item] out in in_hold
    if {$in >= $margin || $out <= $in} continue
    set room [expr {min($out - $margin, $in_hold - $hold_margin, ($out - $in) / 2.0)}]
    if {$room <= 0.0} {
      lappend lines [format "%s port %s in %.3f out %.3f input hold %.3f: no room" $name $port $in $out $in_hold]
      continue
    }
    set clock_pin [get_pins $name/${port}_CLK]
    foreach cell $::env(ECO_MACRO_DELAY_CELLS) {
      insert_buffer -buffer_cell $cell -load_pins $clock_pin -buffer_name macro_delay_$delayed -net_name macro_delay_clock_$delayed
      # insert_buffer may number the name, and remove_buffers strips
      # every buffer when a name matches nothing
      set buffer [db_name [net_driver [[[dict get $insts $name] findITerm ${port}_CLK] getNet]]]
      if {![string match macro_delay_* $buffer] || [llength [get_cells -quiet $buffer]] != 1} {
        error "macro clocks: the buffer at $name/${port}_CLK is $buffer"
      }
      lassign [dict get [port_slacks [list $item]] $item] after_out after_in after_hold
      if {$after_out >= $margin && $after_hold >= $hold_margin && min($after_in, $after_out) > min($in, $out)} {
        lappend lines [format "%s port %s in %.3f out %.3f input hold %.3f: %s, in %.3f out %.3f input hold %.3f" \
          $name $port $in $out $in_hold $cell $after_in $after_out $after_hold]
        incr delayed
        break
      }
      remove_buffers $buffer
    }
  }
  return "macro clock delays: $delayed buffers at clock pins\n  [join $lines "\n  "]"
}

# Worst output setup, input setup and input hold of macro ports
# (MACRO/A, MACRO/B) over func and bist
proc port_slacks {ports} {
  set result [dict create]
  foreach item $ports {
    dict set result $item {10.0 10.0 10.0}
  }
  foreach mode {bist func} {
    read_mode $mode
    foreach item $ports {
      lassign [split $item /] macro port
      lassign [dict get $result $item] out in in_hold
      foreach pin [get_pins $macro/${port}_*] {
        if {[get_property $pin is_clock]} continue
        if {[get_property $pin direction] eq "output"} {
          set out [worst $out [get_property $pin slack_max]]
        } else {
          set in [worst $in [get_property $pin slack_max]]
          set in_hold [worst $in_hold [get_property $pin slack_min]]
        }
      }
      dict set result $item [list $out $in $in_hold]
    }
  }
  read_mode func
  return $result
}

# QUIET CHAINS
# The tree builder balances the gated branches with chains of its root cell,
# sg13g2_buf_4 at about 0.13 ns a stage, and the chains ahead of the clock
# gates and of the ungated registers run on every clock while the engines
# are halted: 105 stages and 0.52 mW of the 3.36 mW of idle on E28's final
# database. A sg13g2_dlygate4sd3_1 gives about 0.7 ns at a fifth of the
# power per nanosecond. In every run of at least ECO_CHAIN_MIN_STAGES such
# stages outside the gates, groups of stages from the head are replaced by
# one delay cell each, and the last stage is kept, removed or doubled, so
# that the run's end arrives as before within about half a stage at the
# slow corner. At the fast corner the delay cell is about 4% slower than
# the stages that it replaces, which the hold repair below sees.
proc chain_element {inst} {
  if {$inst eq "NULL" || ![string match delaybuf* [$inst getName]]} {
    return 0
  }
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc single_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

proc free_chains {net runs} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|mux2)_} [[$inst getMaster] getName]]} continue
    # the capture buffers' port B muxes take both clocks
    if {[dict exists $::chain_visited [$inst getName]]} continue
    dict set ::chain_visited [$inst getName] 1
    if {[chain_element $inst]} {
      set run {}
      while {[chain_element $inst]} {
        lappend run $inst
        set load [single_load $inst]
        if {$load eq "NULL"} break
        lassign [$inst getLocation] x y
        lassign [[$load getInst] getLocation] load_x load_y
        # a stage that drives a long wire stays, and ends the run
        if {abs($load_x - $x) + abs($load_y - $y) > $::env(ECO_CHAIN_HOP) * 1000} break
        set inst [$load getInst]
      }
      lappend runs $run
      set inst [lindex $run end]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set runs [free_chains [$output getNet] $runs]
      }
    }
  }
  return $runs
}

proc quiet_chains {block} {
  set cell $::env(ECO_CHAIN_CELL)
  set ::chain_visited [dict create]
  set runs {}
  foreach port {clk_timer clk_host} {
    set runs [free_chains [[$block findBTerm $port] getNet] $runs]
  }
  set cells 0
  set removed 0
  set extra 0
  set worst 0.0
  set index 0
  foreach run $runs {
    if {[llength $run] < $::env(ECO_CHAIN_MIN_STAGES)} continue
    set names {}
    foreach inst $run {
      lappend names [db_name $inst]
    }
    # the run's end is read at a load of its last stage, which stays
    foreach end [[[[lindex $run end] findITerm X] getNet] getITerms] {
      if {[$end isInputSignal]} break
    }
    set end_pin [get_pins [db_name [$end getInst]]/[[$end getMTerm] getName]]
    set target [get_property $end_pin arrival_max_rise]
    # Stages are taken from the head, each group covering the delay cell
    # and what the run's end is already late by, and the last stage is kept
    # to trim.
    set first 0
    set last [expr {[llength $names] - 2}]
    set late 0.0
    while {$first <= $last} {
      set start [get_property [get_pins [lindex $names $first]/A] arrival_max_rise]
      set need [expr {$::env(ECO_CHAIN_CELL_DELAY) + $late}]
      set group {}
      set delay 0.0
      set stage 0.0
      for {set i $first} {$i <= $last} {incr i} {
        lappend group [lindex $names $i]
        set stage [expr {[get_property [get_pins [lindex $names $i]/X] arrival_max_rise] - $start - $delay}]
        set delay [expr {$delay + $stage}]
        if {$delay >= $need - $stage / 2.0} break
      }
      if {$delay < $need - $stage / 2.0} break
      set next [lindex $names [expr {$i + 1}]]
      lassign [[sta::sta_to_db_inst [get_cells [lindex $group 0]]] getLocation] x y
      remove_buffers {*}$group
      insert_buffer -buffer_cell $cell -load_pins [get_pins $next/A] \
        -buffer_name quiet_chain_$index -net_name quiet_chain_$index
      set buffer [db_name [net_driver [[[sta::sta_to_db_inst [get_cells $next]] findITerm A] getNet]]]
      if {![string match quiet_chain_* $buffer]} {
        error "quiet chains: $next is driven by $buffer"
      }
      [sta::sta_to_db_inst [get_cells $buffer]] setLocation $x $y
      incr index
      incr cells
      incr removed [llength $group]
      set first [expr {$i + 1}]
      set late [expr {[get_property $end_pin arrival_max_rise] - $target}]
    }
    # Trim the kept stages while the end is late by more than half a stage.
    set kept [lrange $names $first end]
    foreach name $kept {
      set late [expr {[get_property $end_pin arrival_max_rise] - $target}]
      set stage [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$late < $stage / 2.0} break
      remove_buffers $name
      incr removed
    }
    # or add a stage while it is early by more than half a stage
    set late [expr {[get_property $end_pin arrival_max_rise] - $target}]
    set added 0
    while {$late < -$stage / 2.0 && $added < 2} {
      set net [get_nets -of_objects $end_pin]
      insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net $net \
        -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -buffer_name quiet_chain_$index -net_name quiet_chain_$index
      incr index
      incr added
      incr extra
      set late [expr {[get_property $end_pin arrival_max_rise] - $target}]
    }
    puts [format "quiet chains: %s, %d stages, end %+.3f ns" [lindex $names 0] [llength $names] $late]
    set worst [expr {max($worst, abs($late))}]
  }
  return [format "quiet chains: %d delay cells in place of %d stages, %d stages added, ends within %.3f ns at slow" $cells $removed $extra $worst]
}

# HOLD CELLS ON LATE PATHS
# Hold repair before routing puts delay cells where the estimates and the
# clocks of that stage want them. On E20 the address half of engine 0's
# field 2 loop carried three sg13g2_dlygate4sd3_1 (1.9 ns at slow) while its
# macro pins had +1.08 ns of hold at slow and +0.39 ns at fast with them in
# place, so the macro clock could not move forward for the read half.
# Each delay cell on a path short of the setup margin in func or bist, or
# on a path into a macro whose outputs miss the margin by d that is short of
# the margin plus d, is exchanged for the fastest of buf_2, dlygate4sd1 and
# dlygate4sd2 whose loss of delay, at each corner, leaves every hold path
# through it at the hold margin in func, bist and shift. A cell's loss is taken off the room of
# the other candidates in its fan-in and fan-out.
proc min_through {name scene} {
  # Worst hold slack through a cell's output at one corner and the cell's
  # delay on that path
  set worst INF
  set delay 0.0
  foreach path [find_timing_paths -through [get_pins $name/X] -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst ne "INF" && $slack >= $worst} continue
    set worst $slack
    set input ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq "$name/A"} {
        set input [get_property $point arrival]
      } elseif {$pin eq "$name/X" && $input ne ""} {
        set delay [expr {[get_property $point arrival] - $input}]
      }
    }
  }
  return [list $worst $delay]
}

# Delay cells on paths, read before the next search, which frees them
proc delay_cells_on {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[regexp {^sg13g2_dlygate4sd[123]_1$} [get_property $cell ref_name]] && ![string match skew_* $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

proc late_hold_cells {block} {
  set margin $::env(ECO_HOLD_MARGIN)
  set faster {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set setup_margin $::env(ECO_SETUP_MARGIN)
  set names {}
  foreach mode {func bist} {
    read_mode $mode
    lappend names {*}[delay_cells_on [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 4 -slack_max $setup_margin]]
    # A macro whose outputs miss the margin by d moves its clock forward
    # only as far as its input paths give, so those are late below the
    # margin plus d.
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set out INF
      set inputs {}
      foreach pin [get_pins -of_objects [get_cells [db_name $inst]]] {
        if {[get_property $pin is_clock]} continue
        if {[get_property $pin direction] eq "output"} {
          set out [worst $out [get_property $pin slack_max]]
        } elseif {[get_property $pin direction] eq "input"} {
          lappend inputs $pin
        }
      }
      if {$out eq "INF" || $out >= $setup_margin} continue
      set late [expr {2.0 * $setup_margin - $out}]
      foreach pin $inputs {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack >= $late} continue
        lappend names {*}[delay_cells_on [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 4 -slack_max $late]]
      }
    }
  }
  set names [lsort -unique $names]
  # Room of each cell at each corner over the three modes, and its delay
  set room [dict create]
  set delay [dict create]
  foreach mode {func bist shift} {
    read_mode $mode
    foreach name $names {
      foreach scene {slow fast} {
        lassign [min_through $name $scene] slack cell_delay
        if {$slack eq "INF"} continue
        set left [expr {$slack - $margin}]
        if {![dict exists $room $name $scene] || $left < [dict get $room $name $scene]} {
          dict set room $name $scene $left
        }
        if {$cell_delay > 0.0 && ![dict exists $delay $name $scene]} {
          dict set delay $name $scene $cell_delay
        }
      }
    }
  }
  read_mode func
  set changed 0
  set gained 0.0
  foreach name $names {
    set original [get_property [get_cells $name] ref_name]
    set kept 1
    foreach master $faster {
      if {$master eq $original} break
      replace_cell [get_cells $name] $master
      set loss [dict create]
      set fits 1
      foreach scene {slow fast} {
        lassign [min_through $name $scene] - now
        set before [expr {[dict exists $delay $name $scene] ? [dict get $delay $name $scene] : 0.0}]
        dict set loss $scene [expr {max(0.0, $before - $now)}]
        if {[dict exists $room $name $scene] && [dict get $loss $scene] > [dict get $room $name $scene]} {
          set fits 0
        }
      }
      if {$fits} {
        set kept 0
        break
      }
    }
    if {$kept} {
      replace_cell [get_cells $name] $original
      continue
    }
    incr changed
    set gained [expr {$gained + [dict get $loss slow]}]
    set cone [concat [get_fanin -to [get_pins $name/A] -flat -only_cells] [get_fanout -from [get_pins $name/X] -flat -only_cells]]
    foreach cell $cone {
      set other [get_full_name $cell]
      if {$other eq $name || ![dict exists $room $other]} continue
      foreach scene {slow fast} {
        if {[dict exists $room $other $scene]} {
          dict set room $other $scene [expr {[dict get $room $other $scene] - [dict get $loss $scene]}]
        }
      }
    }
  }
  return [format "late hold cells: %d of %d delay cells on late paths made faster, %.2f ns at slow in all" $changed [llength $names] $gained]
}

# CLOCK PIN SLEW
# Sign-off bounds the slew at register clock pins at the typical corner. A
# leaf net can keep a far sink that the tree's clustering put with others
# (E12: g_engine[1].u_mbist.reset_hold[0], 420 um from its leaf buffer,
# 249 ps at slow and 172 ps at typical against 150 ps). Clock pins over the
# slow-corner bound get a clock buffer of their own among them, one for
# each group of such pins within 100 um of each other.
proc clock_pin_slew {block round} {
  set limit $::env(ECO_CLOCK_PIN_SLEW)
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![regexp {^sg13g2_buf_} [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_net group_x group_y pins
      if {$group_net eq [get_full_name $net] && abs($group_x - $x) + abs($group_y - $y) < 100000} {
        lset groups $i 3 [concat $pins [list $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [get_full_name $net] $x $y [list $pin]]
    }
  }
  set inserted 0
  foreach group $groups {
    lassign $group net - - pins
    set name clockslew_${round}_$inserted
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -load_pins $pins \
      -buffer_name $name -net_name $name
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    incr inserted
  }
  return "clock pin slew: $inserted clock buffers for far sinks"
}

# ELECTRICAL LEFTOVERS
# repair_design leaves a few long nets over their limits on the extracted
# layout (E11: BIST compare register outputs at 333 fF against 300 fF, a
# BIST address pin at 0.64 ns against 0.595 ns). A driver still over its
# limit gets a buffer ahead of all its loads, and a macro input over its
# slew limit a buffer of its own.
proc electrical_leftovers {round} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers {}
  set macro_pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin is_clock]} continue
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $name
    } elseif {[regexp {^RM_IHP} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_pins $name
    } else {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend drivers [get_full_name $driver]
      }
    }
  }
  set inserted 0
  foreach name [lsort -unique $drivers] {
    set net [get_nets -of_objects [get_pins $name]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength $loads] > 8 || [llength [get_ports -quiet -of_objects $net]]} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
      -buffer_name electrical_${round}_$inserted -net_name electrical_${round}_$inserted
    incr inserted
  }
  foreach name [lsort -unique $macro_pins] {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
      -buffer_name electrical_${round}_$inserted -net_name electrical_${round}_$inserted
    incr inserted
  }
  return "electrical leftovers: $inserted buffers"
}


# HOLD ROUND
# A round's hold repair times the nets that it changes by placement
# estimates, and the routed wires differ: on E20 a program macro's B_DIN[2]
# read -0.003 ns at fast after the last round, though each round's repair
# had left it at the margin. After the repair rounds, one more round on the
# routed parasitics gives each hold endpoint still short of the margin a
# delay cell of its own, and is routed only if it changed anything.
for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {
  # ROUTED PARASITICS
  write_db $out/round_$round.odb
  read_mode func
  extract $out/round_$round.odb $out
  file delete $out/round_$round.odb
  puts $record [summary "before$round"]

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  if {$round > $::env(ECO_ROUNDS)} {
    # On E25 to E28 the last round's routing left engine 1's field 0 loop at
    # -0.040 ns at A_ADDR[7], through two sg13g2_buf_1 of 0.27 and 0.39 ns
    # and a hold cell that its fast-corner hold keeps, where the macro's
    # clock had no single buffer small enough to give. The hold round
    # resizes the cells of paths short of the setup margin first.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -verbose
    read_mode bist
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -verbose
    read_mode func
    puts $record "hold round: [macro_delays $block]"
    foreach mode {shift bist func} {
      read_mode $mode
      puts $record "hold round: [hold_leftovers $block $record $round $mode]"
    }
    read_mode func
    set resized 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
      }
    }
    puts $record "hold round: $resized cells resized"
    if {[llength [$block getInsts]] == [dict size $masters] && $resized == 0} {
      puts $record "hold round: nothing changed, not routed"
      break
    }
  } else {
    # PORT BUFFERS
    # Sign-off wants a buffer at every port that switches, and the registers
    # at the output ports and the logic at the inputs had none. buffer_ports
    # skips inputs under case analysis, so the scan inputs, which func holds
    # at 0, are buffered with the case lifted; the SDC is read again below.
    if {$round == 1} {
      unset_case_analysis [get_ports {scan_in[*]}]
      buffer_ports -inputs -outputs -buffer_cell $::env(ECO_PORT_BUFFER)
      read_mode func
      puts $record "round $round: [quiet_chains $block]"
    }

    # REPAIR
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    puts $record "round $round: [clock_pin_slew $block $round]"
    puts $record "round $round: [useful_skew $block $record $round]"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_REPAIR_SEQUENCE) -verbose

    # Setup repair strung up to 25 buffers in series on one side path of the
    # sequencer (1.46 ns lost after routing). Such chains are taken out and
    # the paths repaired again without new buffers.
    set chained {}
    foreach inst [$block getInsts] {
      if {![string match rebuffer* [$inst getName]]} continue
      set loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        lappend chained [$inst getName] [[lindex $loads 0] getName]
      }
    }
    set chained [lsort -unique $chained]
    puts $record "round $round: [llength $chained] chained buffers removed"
    if {[llength $chained]} {
      remove_buffers {*}$chained
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -verbose
    }
    # BIST CROSSINGS
    # Bist clocks each capture macro's port B from clk_timer, and its paths
    # from B_DOUT to the host read registers are bounded at 7.0 ns there,
    # while func times them within clk_host. Without a bist repair of its
    # own, the ECO of XA left one such path at -0.026 ns at sign-off
    # (B_DOUT[17] of engine 0's capture macro: an inv_1 into a 62 fF wire).
    read_mode bist
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_REPAIR_SEQUENCE) -verbose
    read_mode func

    # The address half of the next-address loop is repaired and its late
    # hold cells made faster first, so that the macro clocks move on the
    # slack that these leave (X5: before repair, engine 0's fields 1 and 2
    # had no input slack to give).
    puts $record "round $round: [late_hold_cells $block]"
    puts $record "round $round: [macro_clocks $block]"

    # SHIFT CROSSINGS
    # Shift bounds the crossings at 7.0 ns with the test clock's 0.8 ns
    # uncertainty, and the kit's scan flop times D there too, so paths from
    # the host bridge to the pin flops get a setup repair of their own.
    read_mode shift
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_REPAIR_SEQUENCE) -verbose

    foreach mode {shift bist func} {
      read_mode $mode
      set existing [dict create]
      foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
      }
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
      if {$mode eq "shift"} {
        puts $record "round $round: [scan_hold_branches $block $existing]"
      }
      puts $record "round $round: [hold_leftovers $block $record $round $mode]"
    }
    read_mode func
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    puts $record "round $round: [electrical_leftovers $round]"
  }

  set before [route_changed $block $record "round $round" $round $masters $before]
}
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
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $out/setup_func.rpt
report_checks -path_delay min -group_path_count 5 -scenes {slow fast} -format full_clock_expanded > $out/hold_func.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_func.rpt
close $record
puts [exec cat $out/eco.rpt]
