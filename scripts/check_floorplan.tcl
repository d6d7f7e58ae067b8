read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $::env(PLACE_DB)}]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS  $name"
    return
  }
  incr failures
  puts "FAIL  $name"
  foreach problem [lrange $problems 0 19] {
    puts "        $problem"
  }
  if {[llength $problems] > 20} {
    puts "        and [expr {[llength $problems] - 20}] more"
  }
}

proc um {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}

# Fill cells of the routed database count as free area.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    lappend cells $inst
  }
}

# OUTLINE AND UTILIZATION
set problems {}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $::env(DIE_ASPECT)) > 0.01 * $::env(DIE_ASPECT)} {
  lappend problems [format "die width to height is %.3f, not %s" $aspect $::env(DIE_ASPECT)]
}
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set margin [expr {[info exists ::env(UTILIZATION_MARGIN)] ? $::env(UTILIZATION_MARGIN) : 0}]
if {$utilization > $::env(CORE_UTILIZATION) + $margin} {
  lappend problems [format "utilization %.1f%% is over %s%%" $utilization [expr {$::env(CORE_UTILIZATION) + $margin}]]
}
result [format "outline %s x %s um, utilization %.1f%%" [um [$die dx]] [um [$die dy]] $utilization] $problems

# MACROS
# Rows from north to south, west column first, with the orientation that
# turns the pins to the channel or band.
set problems {}
set orients {R0 R0 MX MX MX R0 R0 R0 MX MX}
set ordered [lsort -command {apply {{a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  if {$ya != $yb} { return [expr {$yb - $ya}] }
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}}} $macros]
if {[llength $macros] != 10} {
  lappend problems "[llength $macros] macros, not 10"
}
foreach inst $ordered orient $orients {
  if {$inst eq ""} break
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    lappend problems "$name is [$inst getOrient], not $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "$name is off the 5 nm grid at ([um [$box xMin]], [um [$box yMin]])"
  }
  if {![$inst isFixed]} {
    lappend problems "$name is not fixed"
  }
}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b || [$a getName] > [$b getName]} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      lappend problems "[$a getName] overlaps [$b getName]"
    }
  }
}
set top [lindex $ordered 0]
set bottom [lindex $ordered end]
if {[[$top getBBox] yMax] != [$core yMax] || [[$bottom getBBox] yMin] != [$core yMin]} {
  lappend problems "rows R1 and R5 do not sit on the north and south core edges"
}
set gap [expr {round($::env(MACRO_COLUMN_GAP) * $micron)}]
foreach {west east} $ordered {
  set spacing [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {abs($spacing - $gap) > $micron || [[$east getBBox] xMax] != [$core xMax]} {
    lappend problems "[$west getName] and [$east getName] do not stand $::env(MACRO_COLUMN_GAP) um apart at the east core edge"
  }
}
result "macro rows, orientation, grid and overlap" $problems

# KEEP-OUTS
set problems {}
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] && \
        [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      lappend problems "[$inst getName] is inside the halo of [$macro getName]"
    }
  }
}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    foreach inst [$region getRegionInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$boundary xMin] || [$box xMax] > [$boundary xMax] || \
          [$box yMin] < [$boundary yMin] || [$box yMax] > [$boundary yMax]} {
        lappend problems "[$inst getName] lies outside [$region getName]"
      }
    }
  }
}
result "keep-outs: macro halos and sequencer channels" $problems

# PINS
proc pin_box {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc side {x y} {
  global die
  if {$x == [$die xMin]} { return west }
  if {$x == [$die xMax]} { return east }
  if {$y == [$die yMin]} { return south }
  if {$y == [$die yMax]} { return north }
  return inside
}

set problems {}
set timer_count 0
foreach term [$block getBTerms] {
  if {[string match pin_in* [$term getName]]} {
    incr timer_count
  }
}
set previous_y [expr {[$die yMax] + 1}]
for {set k 0} {$k < $timer_count} {incr k} {
  foreach port [list "pin_in\[$k\]" "pin_out\[$k\]" "pin_oe\[$k\]"] {
    lassign [pin_box $port] x y layer
    if {$x eq "" || [side [expr {$x - [$die xMin] < 2 * $micron ? [$die xMin] : $x}] $y] ne "west"} {
      lappend problems "$port is not on the west edge"
      continue
    }
    if {$y >= $previous_y} {
      lappend problems "$port is not south of the port before it"
    }
    set previous_y $y
  }
}

set field_left [$core xMax]
foreach macro $macros {
  set field_left [expr {min($field_left, [[$macro getBBox] xMin])}]
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || [string match pin_* $name]} continue
  set wanted [expr {[regexp {^(tck|trst_n|tms|tdi|tdo|scan_.*|test_mode)} $name] ? "south" : "north"}]
  lassign [pin_box $name] x y layer
  if {$x eq ""} {
    lappend problems "$name is not placed"
    continue
  }
  set edge [expr {abs($y - [$die yMax]) < 2 * $micron ? "north" : (abs($y - [$die yMin]) < 2 * $micron ? "south" : "other")}]
  if {$edge ne $wanted} {
    lappend problems "$name is on the $edge edge, not the $wanted"
  } elseif {$x < [$core xMin] || $x > $field_left} {
    lappend problems "$name at x [um $x] is not above the middle column"
  }
}
result "pin sides and timer pin order ($timer_count timer pins)" $problems

# POWER PINS
set problems {}
foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    lappend problems "$net_name has no block pin"
    continue
  }
  set north 0
  set south 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend problems "$net_name pin on [[$box getTechLayer] getName]"
      }
      if {[$box yMax] == [$die yMax]} { incr north }
      if {[$box yMin] == [$die yMin]} { incr south }
    }
  }
  if {$north != 5 || $south != 5} {
    lappend problems "$net_name has $north north and $south south pins, not five each"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend problems "[$net getName] draws TopMetal2"
        break
      }
    }
  }
}
result "power pins on TopMetal1, five a rail on each of north and south, no TopMetal2" $problems

# ROUTING LAYERS
set problems {}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend problems "[$term getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach layer $allowed {
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  if {$grid eq "NULL"} {
    lappend problems "$layer has no tracks"
    continue
  }
  set x_pitch [um [lindex [$grid getGridPatternX 0] 2]]
  set y_pitch [um [lindex [$grid getGridPatternY 0] 2]]
  if {$x_pitch != 0.480 || $y_pitch != 0.420} {
    lappend problems "$layer tracks at $x_pitch x $y_pitch um, not 0.48 x 0.42"
  }
}
result "signal pins and tracks on Metal1 to Metal5" $problems

# SCAN CHAINS
# The clock port behind a flop, through buffers, delay cells, inverters,
# clock gates and the capture buffers' muxes in their functional setting.
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set iterm [$driver findITerm A] }
      sg13g2_*lgcp_* { set iterm [$driver findITerm CLK] }
      sg13g2_mux2_* { set iterm [$driver findITerm A0] }
      default { return [$driver getName] }
    }
  }
}

# Hold repair after the tree puts delay cells on the scan paths, so the
# chain is traced through them as through buffers.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set flop [next_flop [[[$iterm getInst] findITerm X] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc drives_port {net port} {
  foreach term [$net getBTerms] {
    if {$term eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      if {[drives_port [[[$iterm getInst] findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# A scan output is known after reset only behind a flop that a reset port
# or a reset synchronizer clears. Flops without a reset have RESET_B tied.
proc reset_source {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return none
  }
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return "[$driver getName] ([[$driver getMaster] getName])"
    }
    set iterm [$driver findITerm A]
  }
}

set problems {}
set chained 0
set chains 0
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
  incr chains
  set flop [next_flop [$term getNet]]
  set length 0
  set clocks {}
  set last ""
  while {$flop ne "" && $length < 100000} {
    incr length
    lappend clocks [clock_of $flop]
    set last $flop
    set net [[$flop findITerm Q] getNet]
    set flop [next_flop $net]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$length == 0} {
    lappend problems "scan_in\[$index\] reaches no flop"
    continue
  }
  if {![drives_port $net $out]} {
    lappend problems "chain $index does not end at scan_out\[$index\]"
  }
  if {[llength [lsort -unique $clocks]] != 1} {
    lappend problems "chain $index mixes clocks [lsort -unique $clocks]"
  }
  if {[regexp {meta} [$last getName]]} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  set source [reset_source $last]
  if {![regexp {^rst_(timer|host)_n$|reset_sync} $source]} {
    lappend problems "chain $index ends on [$last getName], whose reset comes from $source"
  }
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    lappend problems "chain $index holds $length flops, over $::env(SCAN_MAX_LENGTH)"
  }
  incr chained $length
}
set scan_flops 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops are on a chain"
}
result "scan chains: $chains chains, $chained flops" $problems

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
