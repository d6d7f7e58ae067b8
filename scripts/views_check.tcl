set views $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

# ABSTRACT
# Read in OpenROAD beside the final database, and compared pin by pin with
# the database's block pins.
if {$check eq "lef"} {
  read_db $::env(FINAL_DB)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set expected {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set expected [$bterm getName] [lsort $shapes]
  }

  if {[catch {read_lef -library $views/riom_tpu.lef} message]} {
    stop "read_lef: $message"
  }
  set master [[ord::get_db] findMaster riom_tpu]
  if {$master eq "NULL"} {
    stop "$views/riom_tpu.lef holds no macro riom_tpu"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    stop "the abstract is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
  }

  set found {}
  set sides {}
  set layers {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict incr layers $layer
        if {[$box xMin] == 0} {
          dict incr sides west
        } elseif {[$box xMax] == [$master getWidth]} {
          dict incr sides east
        } elseif {[$box yMin] == 0} {
          dict incr sides south
        } elseif {[$box yMax] == [$master getHeight]} {
          dict incr sides north
        } else {
          stop "pin [$mterm getName] has a shape away from the edges"
        }
      }
    }
    dict set found [$mterm getName] [lsort $shapes]
  }
  puts "pins: [dict size $found] in the abstract, [dict size $expected] in the database"
  puts "pin shapes by side: $sides"
  puts "pin shapes by layer: $layers"

  set errors 0
  dict for {name shapes} $expected {
    if {![dict exists $found $name]} {
      puts "FAIL  pin $name is missing from the abstract"
      incr errors
    } elseif {[dict get $found $name] ne $shapes} {
      puts "FAIL  pin $name differs: abstract [dict get $found $name], database $shapes"
      incr errors
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      puts "FAIL  pin $name is in the abstract only"
      incr errors
    }
  }

  # Each signal layer must be blocked over the whole core, and the chip's
  # TopMetal2 must be left free.
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    puts [format "obstruction %-9s %.3f %.3f %.3f %.3f" $layer [expr {[$box xMin] / double($micron)}] \
      [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    if {[$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      lappend blocked $layer
    }
    if {$layer in {TopMetal2 TopVia2}} {
      puts "FAIL  obstruction on $layer"
      incr errors
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $blocked} {
      puts "FAIL  no obstruction covers the core on $layer"
      incr errors
    }
  }
  foreach layer {TopMetal2 TopVia2} {
    if {[dict exists $layers $layer]} {
      puts "FAIL  [dict get $layers $layer] pin shapes on $layer"
      incr errors
    }
  }

  if {$errors > 0} {
    stop "$errors faults in the abstract"
  }
  puts "PASS  abstract: every pin on its layer and side, Metal1 to Metal5 blocked over the core, nothing on TopMetal2"
  exit
}

# TIMING MODELS
# The arcs of one timer pin input and one output, in each corner's model.
if {$check eq "liberty"} {
  set ports {pin_in[0] pin_out[0]}
  foreach corner {slow typ fast} {
    if {[catch {read_liberty $views/riom_tpu_$corner.lib} message]} {
      stop "read_liberty riom_tpu_$corner.lib: $message"
    }
    set cell [get_lib_cells -quiet riom_tpu_$corner/riom_tpu]
    if {$cell eq ""} {
      stop "riom_tpu_$corner.lib holds no cell riom_tpu"
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      set to [$arc_set to]
      if {$from eq "NULL" || $to eq "NULL" || [$to name] ni $ports} continue
      foreach arc [$arc_set timing_arcs] {
        puts [format "%-5s %-10s %-11s %-6s %-6s %s" $corner [$from name] [$to name] [$arc from_edge_name] \
          [$arc to_edge_name] [$arc role]]
        dict incr arcs [$to name]
      }
    }
    foreach port $ports {
      if {![dict exists $arcs $port]} {
        stop "riom_tpu_$corner.lib has no arc to $port"
      }
    }
  }
  puts "PASS  timing models: arcs to $ports at every corner"
  exit
}

# NETLIST, CONSTRAINTS AND PARASITICS
# Read as integration would, in OpenSTA on the netlist without fill. Every
# driver must have its parasitics.
if {$check eq "timing"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)

  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/riom_tpu.v
  link_design riom_tpu
  read_sdc $views/$mode.sdc
  read_spef $views/riom_tpu_$corner.spef

  report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -format full_clock_expanded -digits 3
  set slack [sta::worst_slack_cmd [expr {$corner eq "fast" ? "min" : "max"}]]
  puts [format "worst slack %s %.3f ns" $mode [sta::time_sta_ui $slack]]

  set annotation $::env(VIEWS_OUT)/parasitics_${mode}_$corner.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set report [exec cat $annotation]
  puts $report
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    stop "no parasitic annotation count"
  }
  if {$unannotated > 0 || $partial > 0} {
    stop "$unannotated unannotated and $partial partially annotated drivers in $mode at $corner"
  }
  puts "PASS  $mode at $corner: netlist, SDC and SPEF read, every driver annotated"
  exit
}

stop "VIEWS_CHECK must be lef, liberty or timing, not $check"
