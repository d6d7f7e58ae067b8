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
read_sdc constraints/func.sdc
source $::env(RC_SCRIPT)
set_dont_use $::env(CTS_DONT_USE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
source flow/gaps.tcl

# The routed database is extracted in a session of its own and only the
# SPEF files come back. extract_parasitics rewrites the wires in memory as
# ordered paths, and the router then reads the stubs at off-grid port and
# macro pins as diagonal wires (DRT-1010). Placement estimates stand behind
# the extracted nets, so that nets that the repair creates or changes are
# not timed with zero wire. The kit's rules are nominal, and each corner
# scales their capacitance as sign-off does for maximum and minimum RC.
proc extract {db out} {
  set commands [list "read_db $db"]
  foreach lib $::env(SLOW_LIBS) {
    lappend commands "read_liberty $lib"
  }
  lappend commands "define_process_corner -ext_model_index 0 nominal" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  foreach corner {slow fast} factor [list $::env(RC_SLOW_CAP) $::env(RC_FAST_CAP)] {
    lappend commands "adjust_rc -cc_factor $factor -gndc_factor $factor" "write_spef $out/eco_$corner.spef"
  }
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit << [join $commands "\n"] >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_$corner.spef
  }
}

# Master, location and orientation of every cell, and the pins of every
# signal net
proc connections {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc summary {label} {
  set line [format "%-7s" $label]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %7.3f tns %9.3f hold %7.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line "  slew violations [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
  puts $line
  return $line
}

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

# SCAN HOLD BRANCHES
# Shift sees every functional path with 40 ns to spare, so it pads a scan
# input's hold at the driver that the scan input shares with functional
# loads. On E8 such a delay cell put 1.48 ns onto the port B address
# compare (setup -1.41 ns). Functional cell pins behind each new delay chain
# move back ahead of it, chains left without loads are removed, and the
# bist and func hold repair that follows pads only the paths that need it.
proc scan_inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend pins $iterm
    } elseif {[string match *buf* [[$load getMaster] getName]] && ![[$load getMaster] isBlock]} {
      lappend pins {*}[scan_inputs [[$load findITerm X] getNet]]
    }
  }
  return $pins
}

proc scan_hold_branches {block existing} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] || ![string match hold* [$inst getName]]} continue
    set head_net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$head_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && ![dict exists $existing [$driver getName]] && [string match hold* [$driver getName]]} continue
    set chain [list $inst]
    while {[llength $chain]} {
      set chain [lassign $chain cell]
      set padded [[$cell findITerm X] getNet]
      foreach iterm [$padded getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![dict exists $existing [$load getName]] && [string match hold* [$load getName]]} {
          lappend chain $load
        } elseif {[[$iterm getMTerm] getName] ne "SCD" && ![[$load getMaster] isBlock]} {
          # A buffer moves ahead with its functional loads, and the scan
          # inputs behind it come onto the padded net.
          if {[string match *buf* [[$load getMaster] getName]]} {
            set out [[$load findITerm X] getNet]
            set functional 0
            foreach pin [$out getITerms] {
              if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SCD"} {
                incr functional
              }
            }
            if {$functional == 0} continue
            foreach scan [scan_inputs $out] {
              $scan disconnect
              $scan connect $padded
            }
          }
          $iterm disconnect
          $iterm connect $head_net
          incr moved
        }
      }
    }
  }
  set unloaded 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {[dict exists $existing [$inst getName]] || ![string match hold* [$inst getName]]} continue
      set net [[$inst findITerm X] getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
    incr unloaded $removed
  }
  return "$moved functional loads moved ahead of scan hold padding, $unloaded delay cells removed"
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  # ROUTED PARASITICS
  write_db $out/round_$round.odb
  read_sdc constraints/func.sdc
  extract $out/round_$round.odb $out
  file delete $out/round_$round.odb
  puts $record [summary "before$round"]

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # PORT BUFFERS
  # Sign-off wants a buffer at every port that switches, and the registers
  # at the output ports and the logic at the inputs had none. buffer_ports
  # skips inputs under case analysis, so the scan inputs, which func holds
  # at 0, are buffered with the case lifted; the SDC is read again below.
  if {$round == 1} {
    unset_case_analysis [get_ports {scan_in[*]}]
    buffer_ports -inputs -outputs -buffer_cell $::env(ECO_PORT_BUFFER)
    read_sdc constraints/func.sdc
  }

  # REPAIR
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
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
  # SHIFT CROSSINGS
  # Shift bounds the crossings at 7.0 ns with the test clock's 0.8 ns
  # uncertainty, and the kit's scan flop times D there too, so paths from
  # the host bridge to the pin flops get a setup repair of their own.
  read_sdc constraints/shift.sdc
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_REPAIR_SEQUENCE) -verbose

  foreach mode {shift bist func} {
    read_sdc constraints/$mode.sdc
    set existing [dict create]
    foreach inst [$block getInsts] {
      dict set existing [$inst getName] 1
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    if {$mode eq "shift"} {
      puts $record "round $round: [scan_hold_branches $block $existing]"
    }
  }
  read_sdc constraints/func.sdc
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

  # LEGALIZE
  # Unchanged cells are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  # Nets of new, resized and moved cells and nets whose pins changed lose
  # their wires. Every other net keeps its wires.
  puts $record "round $round: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"
  lassign $before cells pins
  lassign [connections $block] cells_now pins_now
  set changed {}
  dict for {name cell} $cells_now {
    if {![dict exists $cells $name] || [dict get $cells $name] ne $cell} {
      dict set changed $name 1
    }
  }
  set rerouted 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [dict get $pins_now $name]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched} {
      incr kept
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts $record "round $round: $rerouted nets routed again, $kept kept"

  # INCREMENTAL ROUTE
  # The global router skips every net that still has wires and treats those
  # wires as used tracks, so a plain global_route routes exactly the changed
  # nets. -start_incremental is not used. In a session read from the routed
  # database it lets the resizer time changed nets by global routes that no
  # longer reach their pins (GRT-0703 during setup repair).
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
  foreach gap [macro_column_gaps $block] {
    set_global_routing_region_adjustment $gap -layer Metal2 -adjustment $::env(GRT_ADJUST_GAP)
  }
  global_route -congestion_report_file $out/congestion_$round.rpt -verbose
  detailed_route -output_drc $out/drc_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

  # ANTENNAS
  # Diode insertion takes the wires off the nets that it changes, and the
  # router routes only those. The first pass repairs with a margin on the
  # ratio, as the routing stage does.
  set pass 0
  set margin $::env(ROUTE_ANTENNA_MARGIN)
  while {$pass == 0 || ([check_antennas] && $pass < $::env(ROUTE_ANTENNA_ITERATIONS))} {
    repair_antennas sg13g2_antennanp -ratio_margin [expr {$pass == 0 ? $margin : 0}]
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    puts $record "round $round: antenna pass [incr pass], $unrouted nets routed again"
    if {$unrouted} {
      detailed_route -output_drc $out/drc_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    }
  }
  set before [connections $block]
}
check_antennas -report_file $out/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $out/riom_tpu.odb

# REPORTS
read_sdc constraints/func.sdc
extract $out/riom_tpu.odb $out
puts $record [summary "after"]
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $out/setup_func.rpt
report_checks -path_delay min -group_path_count 5 -scenes {slow fast} -format full_clock_expanded > $out/hold_func.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_func.rpt
close $record
puts [exec cat $out/eco.rpt]
