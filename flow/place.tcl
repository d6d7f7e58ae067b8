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

# GLOBAL PLACEMENT
# Timing-driven placement repairs virtually to weight nets. Its changes are
# not kept, because they strung long chains of small buffers onto the
# sequencer's data paths, which repair_design then could not undo.
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven -keep_resize_below_overflow 0" : ""}]
global_placement -density $::env(PLACE_DENSITY) {*}$timing_driven

# SCAN CHAINS
# Flops are chained by location, clk_timer flops into the first chains and
# clk_host flops into the last. A chain never ends on the first stage of a
# synchronizer, whose output the tester could not read reliably.
proc location {inst} {
  set box [$inst getBBox]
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
  return [lsort -integer -index 1 $flops]
}

proc stitch {flops first_chain chains} {
  set block [ord::get_db_block]
  set size [expr {int(ceil([llength $flops] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
    set members {}
    foreach flop [lsort -integer -index 0 $order $band] {
      lappend members [lindex $flop 2]
    }
    set last [lindex $members end]
    if {[regexp {meta} [$last getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 $last]
    }

    set index [expr {$first_chain + $chain}]
    set previous [$block findNet "scan_in\[$index\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous
    puts "chain $index: [llength $members] flops"
  }
}

stitch [scan_flops clk_timer] 0 $::env(SCAN_TIMER_CHAINS)
stitch [scan_flops clk_host] $::env(SCAN_TIMER_CHAINS) 1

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
