# Boxes between the west and east macro of each row, in microns, which
# carry the vertical nets across the macro field.
proc macro_column_gaps {block} {
  set micron [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set gaps {}
  foreach west $macros {
    foreach east $macros {
      if {[$west yMin] != [$east yMin] || [$west xMax] >= [$east xMin]} continue
      lappend gaps [list [expr {double([$west xMax]) / $micron}] [expr {double([$west yMin]) / $micron}] \
        [expr {double([$east xMin]) / $micron}] [expr {double([$west yMax]) / $micron}]]
    }
  }
  if {[llength $gaps] != 5} {
    error "found [llength $gaps] gaps between macro columns, not 5"
  }
  return $gaps
}
