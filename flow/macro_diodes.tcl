# MACRO PIN DIODES
# The SRAM's abstract states each pin's own wire and gate area, but not how
# the metal inside the macro joins its gates and drivers. The kit's rule
# counts a driver or diode only from the metal layer that joins it, so a net
# across the macro's edge can break the antenna ratio in the GDS while
# check_antennas, which reads only the abstract, passes it. Every signal
# input of a macro, and every cell input that a macro output drives, gets an
# sg13g2_antennanp on its net within DIODE_REACH um of the pin.
#
# Diodes take free sites found here rather than by the legalizer, which
# moved them up to 450 um where the rows beside the macros were full, and
# they are FIRM, so no later legalization moves them. Before global
# placement each macro input reserves a diode on the free site nearest it,
# not yet connected, so that the cells place around it and no repair counts
# it as a load; the cells that the macros drive keep three free sites on
# their right until legalization is done. Then each pin takes a free diode
# of its own near it, or a new one. The repairs of later stages move pins
# to new nets, so global route (flow/grt.tcl) and the diode stage
# (flow/diodes.tcl) serve the pins again the same way. Clock pins are served
# only in the diode stage: the tree builder stops on a diode on a clock net
# (signal 11 in its latency balancing), and the trims walk the trees' loads.
set diode_master_name sg13g2_antennanp

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::diode_master_name}]
}

# Pins that want a diode beside them, as {net iterm macro} triples: each
# signal input of a macro, and each cell input on a net that a macro output
# drives (MACRO is then the driving macro).
proc macro_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend targets [list $net $iterm $inst]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set load [$sink getInst]
          if {[[$load getMaster] isBlock] || [is_diode $load]} continue
          lappend targets [list $net $sink $inst]
        }
      }
    }
  }
  return $targets
}

# Distance in um from a pin to the nearest diode on its net, or -1
proc nearest_diode {block net iterm} {
  set micron [$block getDbUnitsPerMicron]
  lassign [pin_xy $iterm] x y
  set best -1
  foreach other [$net getITerms] {
    if {![is_diode [$other getInst]]} continue
    lassign [pin_xy $other] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $micron}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# FREE SITES
# Rows as {xMin yMin xMax yMax orient site_width origin_x}, by yMin, with the
# x intervals that placed cells take in each.
proc site_map {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [$row getOrigin] origin_x origin_y
    dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
      [[$row getSite] getWidth] $origin_x]
  }
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set map [dict create ys [lsort -integer [dict keys $rows]] rows $rows used $used]
  return $map
}

# The free spot of WIDTH nearest (X, Y) in the map's rows, as
# {cost x y orient}, or {} if none lies within LIMIT dbu.
proc nearest_site {map x y width limit} {
  set best {}
  set ys [dict get $map ys]
  set rows [dict get $map rows]
  set used [dict get $map used]
  foreach row_y $ys {
    foreach row [dict get $rows $row_y] {
      lassign $row x0 y0 x1 y1 orient site origin
      set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
      if {$dy > $limit || ($best ne "" && $dy >= [lindex $best 0])} continue
      set taken {}
      if {[dict exists $used $row_y]} {
        set taken [lsort -integer -index 0 [dict get $used $row_y]]
      }
      set start $x0
      foreach interval [concat $taken [list [list $x1 $x1]]] {
        lassign $interval a b
        set gap_end [expr {min($a, $x1)}]
        set left [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
        set right [expr {$origin + int(floor(double($gap_end - $width - $origin) / $site)) * $site}]
        if {$left <= $right} {
          set want [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site)) * $site}]
          set at [expr {min(max($want, $left), $right)}]
          set cost [expr {$dy + abs($at + $width / 2 - $x)}]
          if {$cost <= $limit && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $at $y0 $orient]
          }
        }
        set start [expr {max($start, $b)}]
      }
    }
  }
  return $best
}

# Takes a site near (X, Y) for a new diode PREFIX_N, FIRM, and notes it in
# the site map MAP_NAME. Returns the diode, or "" if no site lies within
# LIMIT dbu.
proc place_diode {block map_name x y limit prefix} {
  upvar $map_name map
  set master [[ord::get_db] findMaster $::diode_master_name]
  set width [$master getWidth]
  set site [nearest_site $map $x $y $width $limit]
  if {$site eq ""} {
    return ""
  }
  lassign $site cost at row_y orient
  set index [dict get $map next]
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  dict set map next [expr {$index + 1}]
  set diode [odb::dbInst_create $block $master ${prefix}_$index]
  $diode setOrient $orient
  $diode setLocation $at $row_y
  $diode setPlacementStatus FIRM
  set used [dict get $map used]
  dict lappend used $row_y [list $at [expr {$at + $width}]]
  dict set map used $used
  return $diode
}

# Reserves an unconnected diode PREFIX_N on the free site nearest each
# signal input of each macro, and names the pin in the diode's property
# macro_pin. Returns the number reserved; a pin without a free site within
# REACH um gets none.
proc reserve_macro_diodes {block reach prefix} {
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set map [site_map $block]
  dict set map next 0
  set reserved 0
  foreach target [macro_diode_targets $block] {
    lassign $target net iterm macro
    if {[$iterm getInst] ne $macro} continue
    lassign [pin_xy $iterm] x y
    set diode [place_diode $block map $x $y $limit $prefix]
    if {$diode ne ""} {
      odb::dbStringProperty_create $diode macro_pin [pin_name $iterm]
      incr reserved
    }
  }
  return $reserved
}

# Cells that the macros drive keep SITES free sites on their right in
# legalization. Returns the cells.
proc pad_macro_loads {block sites} {
  set cells [dict create]
  foreach target [macro_diode_targets $block] {
    lassign $target net iterm macro
    if {[$iterm getInst] ne $macro} {
      dict set cells [$iterm getInst] 1
    }
  }
  foreach inst [dict keys $cells] {
    dpl::set_padding_inst $inst 0 $sites
  }
  return [dict keys $cells]
}

proc unpad {cells} {
  foreach inst $cells {
    dpl::set_padding_inst $inst 0 0
  }
}

# Serves each target pin without a diode on its net within REACH um with a
# diode PREFIX_N that serves no pin of its own net (a reserved one, or one
# that a repair left on the other side of a new cell), connected to the
# pin's net: first each macro input whose own reserved diode is free takes
# it, then the other pins take the nearest within REACH, or else a new
# diode on the nearest free site. With SKIP_CLOCKS, clock pins are left
# out. Returns {new reused}; a pin without either is left to the report.
proc add_macro_diodes {block reach prefix {skip_clocks 1}} {
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {round($reach * $micron)}]
  set targets {}
  foreach target [macro_diode_targets $block] {
    lassign $target net iterm macro
    if {$skip_clocks && [$iterm isClocked]} continue
    lappend targets $target
  }
  # Diodes that serve a target on their own net stay where they are.
  set serving [dict create]
  foreach target $targets {
    lassign $target net iterm macro
    lassign [pin_xy $iterm] x y
    foreach other [$net getITerms] {
      if {![is_diode [$other getInst]]} continue
      lassign [pin_xy $other] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $limit} {
        dict set serving [[$other getInst] getName] 1
      }
    }
  }
  set own [dict create]
  foreach inst [$block getInsts] {
    if {[is_diode $inst] && [string match ${prefix}_* [$inst getName]] && ![dict exists $serving [$inst getName]]} {
      set property [odb::dbStringProperty_find $inst macro_pin]
      if {$property ne "NULL"} {
        dict set own [$property getValue] $inst
      }
    }
  }
  set reused 0
  set left {}
  foreach target $targets {
    lassign $target net iterm macro
    set distance [nearest_diode $block $net $iterm]
    if {$distance >= 0 && $distance <= $reach} continue
    set name [pin_name $iterm]
    if {[dict exists $own $name]} {
      set diode [dict get $own $name]
      lassign [pin_xy $iterm] x y
      lassign [pin_xy [$diode findITerm A]] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $limit} {
        set pin [$diode findITerm A]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $net
        dict set serving [$diode getName] 1
        incr reused
        continue
      }
    }
    lappend left $target
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[is_diode $inst] && [string match ${prefix}_* [$inst getName]] && ![dict exists $serving [$inst getName]]} {
      lappend free [list $inst {*}[pin_xy [$inst findITerm A]]]
    }
  }
  set map [site_map $block]
  dict set map next 0
  set new 0
  foreach target $left {
    lassign $target net iterm macro
    set distance [nearest_diode $block $net $iterm]
    if {$distance >= 0 && $distance <= $reach} continue
    lassign [pin_xy $iterm] x y
    set best -1
    set best_cost 0
    for {set i 0} {$i < [llength $free]} {incr i} {
      lassign [lindex $free $i] inst dx dy
      set cost [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$cost <= $limit && ($best < 0 || $cost < $best_cost)} {
        set best $i
        set best_cost $cost
      }
    }
    if {$best >= 0} {
      set diode [lindex $free $best 0]
      set free [lreplace $free $best $best]
      set pin [$diode findITerm A]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      incr reused
      continue
    }
    set diode [place_diode $block map $x $y $limit $prefix]
    if {$diode ne ""} {
      [$diode findITerm A] connect $net
      incr new
    }
  }
  return [list $new $reused]
}

# Removes the diodes PREFIX_N that no pin took. Returns their number.
proc remove_free_diodes {block prefix} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[is_diode $inst] && [string match ${prefix}_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Counts of the target pins by their nearest diode, and each pin without
# one within REACH um, clock pins left out with SKIP_CLOCKS. Returns the
# number of such pins.
proc report_macro_diodes {block reach file label {skip_clocks 0}} {
  set targets 0
  set inputs 0
  set worst 0.0
  set missing {}
  foreach target [macro_diode_targets $block] {
    lassign $target net iterm macro
    if {$skip_clocks && [$iterm isClocked]} continue
    incr targets
    if {[$iterm getInst] eq $macro} {
      incr inputs
    }
    set distance [nearest_diode $block $net $iterm]
    if {$distance < 0 || $distance > $reach} {
      lappend missing [format "%s/%s (net %s): %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$net getName] [expr {$distance < 0 ? "no diode" : [format "nearest diode %.1f um" $distance]}]]
    } elseif {$distance > $worst} {
      set worst $distance
    }
  }
  puts $file [format "%s: %d pins%s (%d macro inputs, %d cell inputs driven by a macro), %d with a diode within %.1f um (farthest %.1f um), %d without" \
    $label $targets [expr {$skip_clocks ? " without clock pins" : ""}] $inputs [expr {$targets - $inputs}] [expr {$targets - [llength $missing]}] $reach $worst [llength $missing]]
  foreach line $missing {
    puts $file "  $line"
  }
  return [llength $missing]
}
