set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(PLACE_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source flow/modes.tcl
read_mode func
source $::env(RC_SCRIPT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(CTS_DONT_USE)

set block [ord::get_db_block]

# SEQUENCER CHANNELS
# The channel regions served global placement. The legalizer keeps every
# cell outside their groups out of the channels, so a new clock buffer at a
# macro's pins was moved across the next macro row, over 300 um. The regions
# are removed before the tree.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks. The builder roots every gated clock net with the root
# cell and balances the gated levels (engine, unit, register) and the macro
# branches with chains of that same cell, so a small root keeps both cheap.
# The capture buffers' port B muxes have no generated clocks and each
# mode's case analysis picks one input, so the tree builder treats the mux
# as a gate with a tree of its own below it.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none -dont_use_dummy_load

# LEAF BUFFERS
# The builder leaves about a quarter of its leaf buffers at branch points
# of the tree, up to 780 um from the flops that they drive, and those leaf
# nets broke the clock-pin slew limit. Each leaf buffer moves to the centre
# of its sinks, and the legalizer below finds it a site.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[regexp {^(clkbuf|delaybuf)} [$sink getName]]} {
      set sinks 0
      break
    }
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr sinks
  }
  if {$sinks == 0} continue
  $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
  incr moved
}
puts "leaf buffers moved to their sinks: $moved"

# CAPTURE PORT B CLOCK
# The tree builder balances each capture buffer's write side with a chain
# of about 35 delay buffers (3.5 ns) that also feeds the clk_timer input of
# its port B clock mux, which only bist mode uses. B_CLK then came 2.8 ns
# after the BIST compare registers' clock (bist setup -1.86 ns). The mux
# input moves to a tap near the chain's source, and the chain stays for
# the write side.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *u_b_clock_mux.u_mux [string map {\\ ""} [$inst getName]]]} continue
  set input [$inst findITerm A1]
  set net [$input getNet]
  set chain {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tap [expr {[llength $chain] - $::env(CTS_CAPTURE_DELAY_KEEP)}]
  if {$tap <= 0} continue
  $input disconnect
  $input connect [[[lindex $chain $tap] findITerm X] getNet]
  incr moved
}
puts "capture clock mux inputs moved to an earlier tap: $moved"

# PORT REGISTERS
# Sign-off holds each port register within 0.5 ns of its clock's mean
# register arrival at every corner. The builder balances the shallow pin
# trees against its deepest branches with chains of delay buffers ahead of
# each engine's pin gate (5 and 8 buffers on E12) and the ungated registers,
# the request and interrupt registers among them, through a chain of 29
# (E12 at sign-off: mean 4.62 ns, request and interrupt registers at 5.6 to
# 5.75 ns, pin registers at 4.55 to 5.22 ns, 100 of 200 over). Delay
# buffers that clock nothing but one gate are removed from the gate
# upwards, until the median of that gate's port registers reaches the mean,
# which moves the whole pin tree, port and other registers together. Port
# registers still later than the mean allows, the request and interrupt
# registers behind the ungated chain, move to an earlier net of their own
# clock path, below their last clock gate. The request and interrupt
# registers lie beside their pins, up to 1,000 um from that net, so the net
# feeds one trunk buffer beside its driver, and the trunk a group buffer at
# the middle of each group of those registers within CTS_PORT_GROUP_REACH
# of each other. A single buffer at the tap (E35) drove all eight over
# 750 um of wire, and the repair of its clock-pin slew after routing put
# dma_req[1] 0.6 ns after the mean.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
      set inst [net_driver $net]
      while {$inst ne "NULL" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set inst [net_driver [[$inst findITerm A] getNet]]
      }
      if {$inst ne "NULL" && [$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      }
      continue
    }
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets next]
      foreach iterm [$next getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
          lappend registers $inst
        }
      }
    }
  }
  # Sorted by name: odb handles sort by their address, which differs from
  # run to run, and the order decides which registers share a tap buffer.
  set named [dict create]
  foreach inst $registers {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Mean clock arrival and port registers below each clock gate
proc port_arrivals {block} {
  set mean [mean_clock_arrival clk_timer slow]
  set below [dict create]
  foreach inst [port_registers $block] {
    set name [string map {\\ ""} [$inst getName]]
    set clock_pin [get_pins $name/CLK]
    if {[get_full_name [lindex [get_property $clock_pin clocks] 0]] ne "clk_timer"} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL"} continue
    dict lappend below [$driver getName] [get_property $clock_pin arrival_max_rise]
  }
  return [list $mean $below]
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_mode func
lassign [port_arrivals $block] mean below
set removed {}
dict for {gate arrivals} $below {
  set inst [$block findInst $gate]
  if {[$inst findITerm GCLK] eq "NULL"} continue
  set arrivals [lsort -real $arrivals]
  set shift [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $mean}]
  # Delay buffers that clock nothing but this gate, from the gate upwards
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match delaybuf* [$driver getName]] || [llength [$net getITerms]] != 2} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  set done 0.0
  set count 0
  foreach buffer $chain {
    set delay [expr {[get_property [get_pins $buffer/X] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
    if {$done + $delay / 2.0 > $shift} break
    lappend removed $buffer
    incr count
    set done [expr {$done + $delay}]
  }
  puts [format "port registers below %s: %d, median %.3f ns after the mean, %d of %d delay buffers ahead of the gate removed (%.3f ns)" \
    $gate [llength $arrivals] $shift $count [llength $chain] $done]
}
# remove_buffers strips every buffer when a name matches nothing
foreach buffer $removed {
  if {[llength [get_cells -quiet $buffer]] != 1} {
    error "port registers: no single cell $buffer"
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_mode func
set window $::env(CTS_PORT_WINDOW)
# Trunk and group buffer, at the slow corner, on placement estimates
set buffer_delay $::env(CTS_PORT_STAGES_DELAY)
set late [dict create]
set mean [mean_clock_arrival clk_timer slow]
set over 0
foreach inst [port_registers $block] {
  set name [string map {\\ ""} [$inst getName]]
  set clock_pin [get_pins $name/CLK]
  if {[get_full_name [lindex [get_property $clock_pin clocks] 0]] ne "clk_timer"} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival <= $mean + $window} continue
  incr over
  set best ""
  set best_off 0
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set source [net_driver $net]
    if {$source eq "NULL"} break
    set output [expr {[$source findITerm X] ne "NULL" ? "X" : "GCLK"}]
    set new [expr {[get_property [get_pins "[string map {\\ {}} [$source getName]]/$output"] arrival_max_rise] + $buffer_delay}]
    if {$best eq "" || abs($new - $mean) < $best_off} {
      set best $net
      set best_off [expr {abs($new - $mean)}]
    }
    if {$new < $mean} break
  }
  if {$best ne "" && $best_off < $arrival - $mean} {
    dict lappend late [$best getName] $inst
  }
}
# Groups of registers, each within reach (Manhattan, um) of its first
# register and at most eight, in name order
proc port_groups {members reach} {
  set groups {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y group
      if {[llength $group] < 8 && abs($group_x - $x) + abs($group_y - $y) <= $reach} {
        lset groups $i 2 [concat $group [list $inst]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $inst]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

proc clock_buffer {block name net_name input x y} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $net
}

set moved 0
set buffers 0
set groups 0
set left {}
set reach [expr {round($::env(CTS_PORT_GROUP_REACH) * [$block getDbUnitsPerMicron])}]
dict for {tap members} $late {
  set tap_net [$block findNet $tap]
  lassign [[net_driver $tap_net] getLocation] tap_x tap_y
  set tap_groups [port_groups $members $reach]
  for {set first 0} {$first < [llength $tap_groups]} {incr first 8} {
    # The nets' names differ from the buffers': a SPEF node of a net named
    # like an instance reads as that instance's pin (STA-1652, run E18).
    set trunk [clock_buffer $block port_tap_$buffers port_clock_$buffers $tap_net $tap_x $tap_y]
    incr buffers
    foreach group [lrange $tap_groups $first [expr {$first + 7}]] {
      set x 0
      set y 0
      foreach inst $group {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set net [clock_buffer $block port_group_$groups port_group_clock_$groups $trunk $x $y]
      incr groups
      foreach inst $group {
        set iterm [$inst findITerm CLK]
        lappend left [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
    }
  }
}
set left_nets [dict create]
foreach net $left {
  dict set left_nets [$net getName] $net
}
foreach name [lsort [dict keys $left_nets]] {
  set net [dict get $left_nets $name]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [net_driver $net]
    odb::dbNet_destroy $net
  }
}
puts [format "port registers: mean %.3f ns, %d later than %.2f ns after it, %d moved through %d trunk and %d group buffers" $mean $over $window $moved $buffers $groups]

# TRUNK TAPS
# The estimate of the two stages misses by up to 0.4 ns where the trunk
# runs 1,000 um, so each trunk is tried on every net of its clock path from
# the tap up to the last gate, and stays on the one that brings its
# registers' mean arrival nearest the mean of the clock.
proc trunk_offset {trunk mean} {
  set sum 0.0
  set count 0
  foreach group [[[$trunk findITerm X] getNet] getITerms] {
    if {![$group isInputSignal]} continue
    foreach iterm [[[[$group getInst] findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [string map {\\ ""} [[$iterm getInst] getName]]
      set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count - $mean}]
}

for {set index 0} {$index < $buffers} {incr index} {
  set trunk [$block findInst port_tap_$index]
  set input [$trunk findITerm A]
  set candidates {}
  set net [$input getNet]
  while {$net ne "NULL"} {
    lappend candidates $net
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set best ""
  set best_offset 0.0
  set first_offset ""
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [trunk_offset $trunk $mean]
    if {$first_offset eq ""} {
      set first_offset $offset
    }
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  $input disconnect
  $input connect $best
  puts [format "port_tap_%d: %+.3f ns from the mean at its tap, %+.3f ns on %s, %d nets tried" \
    $index $first_offset $best_offset [$best getName] [llength $candidates]]
}
estimate_parasitics -placement
foreach inst [port_registers $block] {
  set net [[$inst findITerm CLK] getNet]
  if {![string match port_group_clock_* [$net getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  puts [format "  %s on %s at %.3f ns, %+.3f ns from the mean" $name [$net getName] \
    [get_property [get_pins $name/CLK] arrival_max_rise] [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]]
}
estimate_parasitics -placement
detailed_placement

# CLOCK PIN SLEW
# The clock-pin slew limit is met at the slow corner. A tree buffer that
# drives a pin over it is sized up, at most twice.
set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
foreach round {1 2} {
  estimate_parasitics -placement
  set resized {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $::env(CTS_PIN_SLEW)} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || [lsearch $resized [$inst getName]] >= 0} continue
    set master [$inst getMaster]
    if {![dict exists $larger [$master getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger [$master getName]]]
    lappend resized [$inst getName]
  }
  puts "clock buffers sized up for pin slew, round $round: [llength $resized]"
}
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup -digits 3 > $out/skew_tree.rpt
report_clock_skew -hold -digits 3 >> $out/skew_tree.rpt

# TEST NETS
# Repair skips nets that case analysis holds constant, which left scan_en
# and test_mode without a buffer tree. They are repaired with the case
# analysis lifted, and the SDC read below sets it again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose

# MACRO INPUT BRANCHES
# Hold repair pads a macro's address and data pins at their driver, which
# also delayed the host-write conflict compare on port B's address by 1.2 ns
# (setup -0.46 ns). Where a net reaches logic as well as macro inputs, the
# macro pins get a buffer of their own, so that hold padding stays on them.
set split 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set macro_pins {}
    set logic 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend macro_pins [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      } else {
        incr logic
      }
    }
    if {$logic == 0 || [lsearch -exact $macro_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]] != [llength $macro_pins] - 1} continue
    set where {}
    if {[llength $macro_pins] > 1} {
      set where [list -net [get_nets [string map {\\ ""} [$net getName]]]]
    }
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) {*}$where -load_pins [get_pins $macro_pins] \
      -buffer_name macro_branch_$split -net_name macro_branch_$split
    incr split
  }
}
puts "macro input nets split from their logic loads: $split"

# TIMING REPAIR
# Port budgets count from the mean register arrival, so every mode's SDC is
# read again once the tree exists. Func is read last because it leaves no
# constraint of shift or bist behind. Setup repair works on a share of the
# failing endpoints, because paths that fail by over a nanosecond take every
# pass and gain little.
set ::clock_tree_built 1
read_mode shift
estimate_parasitics -placement
source flow/scan_hold.tcl
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
puts [scan_hold_branches $block $existing]

read_mode bist
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_TNS_SHARE) -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose

read_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_TNS_SHARE) -verbose

# Setup repair can string dozens of buffers in series on one net and still
# fail there. Those chains are taken out and the paths repaired again
# without new buffers.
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
puts "buffer chains: [llength $chained] buffers removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_TNS_SHARE) -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $out/setup_func.rpt
report_checks -path_delay min -group_path_count 5 -scenes {slow fast} -format full_clock_expanded > $out/hold_func.rpt
report_clock_skew -setup -digits 3 > $out/skew.rpt
report_clock_skew -hold -digits 3 >> $out/skew.rpt

source flow/clock_report.tcl
clock_tree_report $out/clock_tree.rpt slow

set file [open $out/cts.rpt w]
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
puts [exec cat $out/cts.rpt]

write_db $out/riom_tpu.odb
