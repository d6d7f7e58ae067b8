set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(PDN_DB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_sdc constraints/func.sdc
source $::env(RC_SCRIPT)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

# MACRO PIN DIODES
# Each macro input reserves a diode beside it before the cells are placed,
# and the cells that the macros drive keep room for one (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
set diode_record [open $out/macro_diodes.rpt w]
puts $diode_record "reserved: [reserve_macro_diodes $block $::env(DIODE_REACH) macro_diode] diodes"
set padded [pad_macro_loads $block 3]
puts $diode_record "padded: [llength $padded] cells"
global_connect

# GLOBAL PLACEMENT
# Timing-driven placement repairs virtually to weight nets. Its changes are
# not kept, because they strung long chains of small buffers onto the
# sequencer's data paths, which repair_design then could not undo. Nets are
# weighted once, because the virtual rebuffering at the default second
# point (overflow 0.2) stopped the tool on a sequencer pin (RSZ-2008, wire
# step options empty) once the core shrank.
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? [list -timing_driven -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW)] : ""}]
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven

# SCAN CHAINS
# Every chain starts and ends beside its own ports on the south edge. The
# flops of a clock are split into sectors of equal size around the scan
# ports, and each chain runs through its sector as a serpentine of radial
# lanes, out and back.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops [list {*}[location $inst] $inst]
    }
  }
  return $flops
}

# A flop without a reset has RESET_B tied high and is unknown after reset.
# A flop with one turns unknown again once it loads data that depends on
# such a flop or on a macro output. A chain must end on a flop that is
# known after reset, so that its scan output is, and never on the first
# stage of a synchronizer, whose output the tester could not read reliably.
proc reset_by_function {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return [regexp {reset_sync} [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc known_after_reset {} {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![reset_by_function $inst])} {
      lappend queue $inst
    }
  }

  # Unknown data
  # Any gate that an unknown value reaches is taken as unknown. That is
  # pessimistic, but never calls an unknown flop known.
  set unknown [dict create]
  set reached [dict create]
  for {set position 0} {$position < [llength $queue]} {incr position} {
    foreach output [[lindex $queue $position] getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [dict exists $reached $net]} continue
      dict set reached $net 1
      foreach input [$net getITerms] {
        if {![$input isInputSignal]} continue
        set inst [$input getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $unknown $inst]} continue
        if {![$master isSequential] || [[$input getMTerm] getName] eq "D"} {
          dict set unknown $inst 1
          lappend queue $inst
        }
      }
    }
  }

  set known [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![dict exists $unknown $inst] && [reset_by_function $inst] && ![regexp {meta} [$inst getName]]} {
      dict set known $inst 1
    }
  }
  return $known
}

proc stitch {flops known first_chain chains lanes} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set last_chain [expr {$first_chain + $chains - 1}]

  # Last flops
  # Each scan output takes the nearest free flop that is known after reset
  # before the sectors are cut. Such flops are few, mostly the pin units'
  # level registers, and most sectors hold none near the ports.
  set endings {}
  for {set index $first_chain} {$index <= $last_chain} {incr index} {
    lassign [port_location "scan_out\[$index\]"] out_x out_y
    set best -1
    set nearest 0
    set position 0
    foreach flop $flops {
      lassign $flop x y inst
      set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
      if {($best < 0 || $distance < $nearest) && [dict exists $known $inst]} {
        set best $position
        set nearest $distance
      }
      incr position
    }
    if {$best < 0} {
      error "no flop known after reset is left for scan_out\[$index\]"
    }
    lappend endings [list [lindex $flops $best 2] $nearest]
    set flops [lreplace $flops $best $best]
  }

  # Sectors from west to east
  set port_x {}
  for {set index $first_chain} {$index <= $last_chain} {incr index} {
    lappend port_x [lindex [port_location "scan_in\[$index\]"] 0] [lindex [port_location "scan_out\[$index\]"] 0]
  }
  set origin_x [expr {([tcl::mathfunc::min {*}$port_x] + [tcl::mathfunc::max {*}$port_x]) / 2.0}]
  set origin_y [lindex [port_location "scan_in\[$first_chain\]"] 1]
  set polar {}
  foreach flop $flops {
    lassign $flop x y inst
    set dx [expr {$x - $origin_x}]
    set dy [expr {$y - $origin_y}]
    lappend polar [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
  }
  set polar [lsort -real -decreasing -index 1 $polar]
  set size [expr {int(ceil([llength $polar] / double($chains)))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set sector [lrange $polar [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set index [expr {$first_chain + $chain}]

    # Lanes alternate outward and inward, so an even count ends at the ports
    set lane_size [expr {int(ceil([llength $sector] / double($lanes)))}]
    set members {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set part [lrange $sector [expr {$lane * $lane_size}] [expr {($lane + 1) * $lane_size - 1}]]
      set order [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -real -index 2 $order $part] {
        lappend members [lindex $flop 0]
      }
    }
    lassign [lindex $endings $chain] last distance
    lappend members $last

    set previous [$block findNet "scan_in\[$index\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous
    puts [format "chain %d: %d flops, ends on %s at %.0f um from scan_out" $index [llength $members] \
      [$last getName] [expr {double($distance) / $micron}]]
  }
}

# Six lanes gave the least scan wiring on the placement of run E6 (162 mm,
# against 182 mm with four lanes and 168 mm with eight).
set lanes 6
set known [known_after_reset]
stitch [scan_flops clk_timer] $known 0 $::env(SCAN_TIMER_CHAINS) $lanes
stitch [scan_flops clk_host] $known $::env(SCAN_TIMER_CHAINS) 1 $lanes

# REGIONS
# The channel and band regions steer global placement only. The legalizer
# keeps every other cell out of a region, which would push repair buffers
# and shared logic out of the macro field, so the regions go before repair.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPAIR
repair_tie_fanout -separation $::env(TIE_SEPARATION) sg13g2_tielo/L_LO
repair_tie_fanout -separation $::env(TIE_SEPARATION) sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
if {[catch {detailed_placement} message]} {
  write_db $out/unlegalized.odb
  error $message
}

# TIMING REPAIR
# Setup only, on legal positions: hold is repaired after the clock tree,
# when skew is known. The buffers that it adds are legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -sequence $::env(PLACE_REPAIR_SEQUENCE)
detailed_placement

# MACRO PIN DIODES
# Each pin but the clock pins takes its diode once the cells are legal.
unpad $padded
lassign [add_macro_diodes $block $::env(DIODE_REACH) macro_diode] new reused
puts $diode_record "served: $reused reserved diodes connected, $new new"
global_connect
report_macro_diodes $block $::env(DIODE_REACH) $diode_record "placed" 1
close $diode_record
puts [exec cat $out/macro_diodes.rpt]
check_placement -verbose

# REPORTS
set file [open $out/place.rpt w]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr count
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $file [format "cells            %d, %.0f um2" $count $cell_area]
puts $file [format "macros           %.0f um2" $macro_area]
puts $file [format "utilization      %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $file
puts [exec cat $out/place.rpt]

write_db $out/riom_tpu.odb
