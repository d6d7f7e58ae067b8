# ECO PROCEDURES
# Shared by the repair rounds on the routed database (flow/eco.tcl) and the
# clock-tree trims after them (flow/trim.tcl). Each script reads the
# database, the libraries and the modes first.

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

proc worst {a b} {
  if {$a eq "INF"} { return $b }
  if {$b eq "INF"} { return $a }
  return [expr {min($a, $b)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc db_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# HOLD LEFTOVERS
# repair_timing -hold leaves some endpoints in every round (RSZ-0064), on
# E9 the scan inputs' first flops in shift (-0.717 ns) and a BIST enable
# at a program macro (-0.052 ns). Each endpoint still short of the margin
# gets a delay cell of its own at its pin, where its setup leaves room.
# Paths from input ports get a wider margin: a scan input's path has tens
# of nanoseconds of setup to give in shift, and until the stages read each
# mode with the scan inputs' case analysis taken off (flow/modes.tcl), no
# shift repair saw those paths at all (E12: scan_in[6] -0.238 ns at
# sign-off).
proc hold_leftovers {block record round mode} {
  set margin $::env(ECO_HOLD_MARGIN)
  set port_margin [expr {$margin + $::env(ECO_PORT_HOLD_MARGIN)}]
  set cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.13}
  set inserted 0
  set left 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set wanted [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $port_margin] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      set target [expr {[get_property [get_property $path startpoint] is_port] ? $port_margin : $margin}]
      if {[get_property $path slack] < $target} {
        dict set wanted [get_full_name $endpoint] $target
      }
    }
    if {![dict size $wanted]} break
    set left 0
    dict for {name target} $wanted {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input"} { incr left; continue }
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$setup eq "INF"} { set setup 10.0 }
      set need [expr {$target - $hold}]
      set room [expr {$setup - $::env(ECO_SETUP_MARGIN)}]
      set choice ""
      foreach {cell delay} $cells {
        if {$delay <= $room && $delay <= $need + 0.2} {
          set choice $cell
          break
        }
      }
      if {$choice eq "" && [lindex $cells end] <= $room} {
        set choice [lindex $cells end-1]
      }
      if {$choice eq ""} { incr left; continue }
      insert_buffer -buffer_cell $choice -load_pins $pin \
        -buffer_name holdfix_${round}_$inserted -net_name holdfix_${round}_$inserted
      incr inserted
    }
  }
  return "$mode hold leftovers: $inserted delay cells, $left endpoints without room"
}

# ROUTING OF CHANGES
# Legalizes new and resized cells, takes the wires off the nets that they
# touch, routes those nets and repairs antennas. Returns the connections
# after it, for the next call. LABEL starts each line of the record, and
# SUFFIX names the congestion and DRC reports.
proc route_changed {block record label suffix masters before} {
  set out $::env(STAGE_DIR)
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
  puts $record "$label: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"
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
  puts $record "$label: $rerouted nets routed again, $kept kept"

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
  global_route -congestion_report_file $out/congestion_$suffix.rpt -verbose
  detailed_route -output_drc $out/drc_$suffix.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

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
    puts $record "$label: antenna pass [incr pass], $unrouted nets routed again"
    if {$unrouted} {
      detailed_route -output_drc $out/drc_$suffix.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    }
  }
  return [connections $block]
}

# SETUP AND HOLD ROUND
# As in the ECO's hold round: cells of paths short of the setup margin are
# resized, then hold is repaired in each mode, and each endpoint still short
# gets a delay cell of its own, named after ROUND. Only the changed nets are
# routed again. BEFORE holds the connections before the repair, and the
# connections after it are returned.
proc repair_round {block record round before} {
  set masters [masters $block]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -verbose
  read_mode bist
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -verbose
  foreach mode {shift bist func} {
    read_mode $mode
    set existing [dict create]
    foreach inst [$block getInsts] {
      dict set existing [$inst getName] 1
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    if {$mode eq "shift"} {
      puts $record "repair: [scan_hold_branches $block $existing]"
    }
    puts $record "repair: [hold_leftovers $block $record $round $mode]"
  }
  read_mode func
  puts $record [summary "repaired"]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
  puts $record "repair: $resized cells resized, $added cells added"
  if {$resized || $added} {
    set before [route_changed $block $record repair repair $masters $before]
  } else {
    puts $record "repair: nothing changed, not routed"
  }
  return $before
}

# MACRO SLACKS
proc macro_slacks {macro} {
  # Worst output setup, input setup and output hold over func and bist
  set out INF
  set in INF
  set hold INF
  foreach mode {bist func} {
    read_mode $mode
    foreach pin [get_pins -of_objects [get_cells $macro]] {
      if {[get_property $pin is_clock]} continue
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set out [worst $out [get_property $pin slack_max]]
        set hold [worst $hold [get_property $pin slack_min]]
      } elseif {$direction eq "input"} {
        set in [worst $in [get_property $pin slack_max]]
      }
    }
  }
  read_mode func
  foreach name {out in hold} {
    if {[set $name] eq "INF"} {
      set $name 10.0
    }
  }
  return [list $out $in $hold]
}


# Macros clocked by a buffer, or "" where it clocks anything else but
# diodes
proc buffer_macros {inst} {
  set macros {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} continue
    if {[[$load getMaster] isBlock] && [$iterm isClocked]} {
      lappend macros [db_name $load]
    } elseif {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
      set below [buffer_macros $load]
      if {$below eq ""} {
        return ""
      }
      lappend macros {*}$below
    } else {
      return ""
    }
  }
  return [lsort -unique $macros]
}

# Worst setup and hold over the modes and corners
proc worst_slacks {} {
  set worst INF
  foreach mode {func bist shift} {
    read_mode $mode
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      set worst [worst $worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
      set worst [worst $worst [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
  }
  read_mode func
  return $worst
}
