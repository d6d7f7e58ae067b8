set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps fall on x = (2k+1) W/10 for VDD, where the block pins
# are, and VSS runs half a pitch to the east. The pitch is W/5 split into
# whole parts near the nominal pitch. The pitch is rounded to 0.01 um, so
# that half a pitch, from which the spacing of each rail pair follows,
# stays on the 0.005 um grid (a pitch of 73.695 um stopped pdngen with
# PDN-0118).
set parts [expr {max(1, round($die_width / 5.0 / $::env(PDN_TM1_PITCH)))}]
set tm1_pitch [expr {round($die_width / 5.0 / $parts * 100) / 100.0}]
set tm1_width $::env(PDN_TM1_WIDTH)
set vdd_first [expr {$die_width / 10.0}]
while {$vdd_first - $tm1_pitch - $tm1_width / 2.0 > $core_left} {
  set vdd_first [expr {$vdd_first - $tm1_pitch}]
}
set tm1_offset [expr {round(($vdd_first - $core_left) * 200) / 200.0}]
set tm1_spacing [expr {$tm1_pitch / 2.0 - $tm1_width}]

# Metal5 straps run closer than the 47 um height of a macro's VDD! pins, so
# every macro is crossed by both rails on both of its supply regions.
set m5_pitch $::env(PDN_M5_PITCH)
set m5_width $::env(PDN_M5_WIDTH)

# The rails climb to TopMetal1 through narrow Metal4 straps under it,
# because pdngen stalls on direct Metal1 to TopMetal1 stacks through the
# Metal5 straps.
set m4_width $::env(PDN_M4_WIDTH)

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $m4_width -pitch $tm1_pitch -spacing [expr {$tm1_pitch / 2.0 - $m4_width}] \
  -offset $tm1_offset -starts_with POWER
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -spacing [expr {$m5_pitch / 2.0 - $m5_width}] \
  -offset [expr {$m5_pitch / 4.0}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -spacing $tm1_spacing \
  -offset $tm1_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal4 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
define_pdn_grid -name sram -macro -cells $::env(MACRO) -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# BLOCK PINS
# Five pins a rail on each of the north and south edges, where the chip's
# TopMetal2 taps land.
set tm1 [[$block getTech] findLayer TopMetal1]
set depth $::env(PDN_PIN_DEPTH)
foreach net_name {VDD VSS} shift [list 0.0 [expr {$tm1_pitch / 2.0}]] {
  set net [$block findNet $net_name]
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $net setSpecial
  for {set k 0} {$k < 5} {incr k} {
    set x [expr {(2 * $k + 1) * $die_width / 10.0 + $shift}]
    set x0 [expr {round(($x - $tm1_width / 2.0) * $micron)}]
    set x1 [expr {round(($x + $tm1_width / 2.0) * $micron)}]
    foreach {y0 y1} [list 0 [expr {round($depth * $micron)}] [expr {round(($die_height - $depth) * $micron)}] [$die yMax]] {
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $tm1 $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
    }
  }
}

# CHECKS
set file [open $out/pdn.rpt w]
puts $file [format "TopMetal1 straps %.2f um wide at a pitch of %.3f um, first VDD at %.3f um" $tm1_width $tm1_pitch $vdd_first]
puts $file [format "Metal5 straps    %.2f um wide at a pitch of %.2f um" $m5_width $m5_pitch]
close $file
puts [exec cat $out/pdn.rpt]

check_power_grid -net VDD -error_file $out/VDD.errors
check_power_grid -net VSS -error_file $out/VSS.errors

write_db $out/riom_tpu.odb
