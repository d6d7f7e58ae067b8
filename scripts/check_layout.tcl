read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set checks 0
set failures 0

proc result {name problems} {
  global checks failures
  incr checks
  if {[llength $problems] == 0} {
    puts "PASS  $name"
    return
  }
  incr failures
  puts "FAIL  $name"
  foreach problem $problems {
    puts "        $problem"
  }
}

proc area_um2 {width height} {
  global micron
  return [expr {double($width) * $height / ($micron * $micron)}]
}

# INSTANCE KINDS
proc kind_of {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} { return macro }
  if {$type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} $name]} { return fill }
  if {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $name]} { return antenna }
  if {[regexp {^sg13g2_tie(hi|lo)} $name]} { return tie }
  if {[regexp {^sg13g2_s?df} $name]} { return flop }
  if {[string match sg13g2_*lgcp_* $name]} { return gate }
  if {[string match sg13g2_buf_* $name]} { return buffer }
  if {[string match sg13g2_dlygate* $name]} { return delay }
  if {[string match sg13g2_inv_* $name]} { return inverter }
  return logic
}

set kinds {macro flop gate buffer delay inverter tie antenna logic fill}
foreach kind $kinds {
  set routed($kind) 0
  set synthesized($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $master]
  incr routed($kind)
  set area($kind) [expr {$area($kind) + [area_um2 [$master getWidth] [$master getHeight]]}]
}

# OUTLINE
set problems {}
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
set die_area [area_um2 [$die dx] [$die dy]]
set aspect [expr {$width / $height}]
if {![[$block getDieAreaPolygon] isRect]} {
  lappend problems "the die is not a rectangle"
}
if {abs($aspect - $::env(DIE_ASPECT)) > 0.01 * $::env(DIE_ASPECT)} {
  lappend problems [format "width to height is %.4f, more than 1%% from %s" $aspect $::env(DIE_ASPECT)]
}
result [format "outline %.3f x %.3f um, %.0f um2 (%.4f mm2), width to height %.4f" \
  $width $height $die_area [expr {$die_area / 1e6}] $aspect] $problems

# UTILIZATION
# The routed block must land within one point of the floorplan's
# utilization either way, because the core was sized from an estimate of
# the routed cell area and the part is priced on die area.
set problems {}
set margin 1.0
set core_area [area_um2 [$core dx] [$core dy]]
set cell_area 0.0
foreach kind $kinds {
  if {$kind ni {macro fill}} {
    set cell_area [expr {$cell_area + $area($kind)}]
  }
}
set utilization [expr {100.0 * ($cell_area + $area(macro)) / $core_area}]
set with_fill [expr {100.0 * ($cell_area + $area(macro) + $area(fill)) / $core_area}]
if {$cell_area == 0} {
  lappend problems "the database holds no standard cells"
}
if {abs($utilization - $::env(CORE_UTILIZATION)) > $margin} {
  lappend problems [format "utilization %.2f%% is more than %.0f point from %s%%" $utilization $margin $::env(CORE_UTILIZATION)]
}
puts [format "      core %.0f um2 (%.4f mm2), standard cells %.0f um2, macros %.0f um2, fill %.0f um2" \
  $core_area [expr {$core_area / 1e6}] $cell_area $area(macro) $area(fill)]
result [format "utilization %.2f%% without fill (%.2f%% with fill), requirement %s%%" \
  $utilization $with_fill $::env(CORE_UTILIZATION)] $problems

# SYNTHESIZED NETLIST
# Only the top module is counted. A cell type that the database does not
# know fails the count, because a hierarchical netlist would be counted short.
set problems {}
set top [$block getName]
set netlist_cells 0
set unknown {}
set in_top 0
set seen_top 0
if {![file readable $::env(SYNTH_NETLIST)]} {
  lappend problems "cannot read $::env(SYNTH_NETLIST)"
} else {
  set file [open $::env(SYNTH_NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
      set in_top [expr {$module eq $top}]
      set seen_top [expr {$seen_top || $in_top}]
      continue
    }
    if {!$in_top || ![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> type]} continue
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} {
      lappend unknown $type
      continue
    }
    incr synthesized([kind_of $master])
    incr netlist_cells
  }
  close $file
  if {!$seen_top} {
    lappend problems "$::env(SYNTH_NETLIST) has no module $top"
  }
}
if {$netlist_cells == 0} {
  lappend problems "no cell instances read from $::env(SYNTH_NETLIST)"
}
if {[llength $unknown]} {
  lappend problems "[llength $unknown] instances of cells unknown to the database: [lrange [lsort -unique $unknown] 0 9]"
}

# ROUTED AGAINST SYNTHESIZED
set routed_total 0
set synthesized_total 0
foreach kind $kinds {
  if {$kind ne "fill"} {
    incr routed_total $routed($kind)
    incr synthesized_total $synthesized($kind)
  }
}
set routed_logic [expr {$routed_total - $routed(tie) - $routed(antenna)}]
set synthesized_logic [expr {$synthesized_total - $synthesized(tie) - $synthesized(antenna)}]
if {$routed_total == 0} {
  lappend problems "no instances in $::env(LAYOUT_DB)"
}
puts [format "      %-32s %12s %8s %10s" "instances" synthesized routed difference]
foreach kind $kinds {
  puts [format "      %-32s %12d %8d %+10d" $kind $synthesized($kind) $routed($kind) [expr {$routed($kind) - $synthesized($kind)}]]
}
puts [format "      %-32s %12d %8d %+10d" "all but fill" $synthesized_total $routed_total [expr {$routed_total - $synthesized_total}]]
puts [format "      %-32s %12d %8d %+10d" "all but fill, ties and antennas" $synthesized_logic $routed_logic [expr {$routed_logic - $synthesized_logic}]]
result [format "instances without fill: %d routed, %d synthesized, %+d" \
  $routed_total $synthesized_total [expr {$routed_total - $synthesized_total}]] $problems

if {$failures} {
  puts "$failures of $checks checks failed"
  exit 1
}
