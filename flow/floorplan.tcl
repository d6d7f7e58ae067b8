set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design riom_tpu
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ABC BUFFERS
remove_buffers

# SCAN FLOPS
# TAP flops stay plain, because they hold the test control during scan.
# Scan inputs are stitched after global placement.
set tap_flops [all_registers -clock tck -cells]
set_dont_touch $tap_flops
scan_replace
unset_dont_touch $tap_flops

set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [string match sg13g2_sdf* [[$inst getMaster] getName]] == 0} continue
  $enable connect $scan_en
  incr swapped
}
puts "scan flops: $swapped, TAP flops left plain: [llength $tap_flops]"

# Synthesis tied the test enable of its register gates low.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SYNTH_GATE)} continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net ne "NULL" && $net eq $scan_en} continue
  $enable disconnect
  $enable connect $scan_en
}

# AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core holds the grown cell area and the macros at the target
# utilization. The die is aspect * H by H with a margin of whole sites and
# whole rows around the core, so (aspect * H - 2 mx) (H - 2 my) = core area.
set core_area [expr {($cell_area * $::env(AREA_GROWTH) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set aspect $::env(DIE_ASPECT)
set b [expr {2.0 * ($aspect * $margin_y + $margin_x)}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * (4.0 * $margin_x * $margin_y - $core_area))) / (2.0 * $aspect)}]

set core_width [expr {ceil(($aspect * $height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO ROWS
# R1 and R5 sit on the north and south core edges and R3 on the middle. The
# rest of each half is split between the sequencer channel and the capture
# band, and every macro faces its pins to the channel or band it serves.
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $micron}]
set macro_height [expr {double([$master getHeight]) / $micron}]
# A gap between the two columns gives vertical Metal2 and Metal4 tracks across
# the macro rows, which block both layers. Without it every net between a
# channel and its band detoured west or ran over a macro.
set east_x [expr {round(($core_right - $macro_width) * 200) / 200.0}]
set west_x [expr {round(($east_x - $::env(MACRO_COLUMN_GAP) - $macro_width) * 200) / 200.0}]

set r1 [expr {$core_top - $macro_height}]
set r3 [expr {($core_bottom + $core_top - $macro_height) / 2.0}]
set r5 $core_bottom
set free [expr {$r1 - $r3 - 2.0 * $macro_height}]
set channel [expr {$::env(CHANNEL_SHARE) * $free}]
set r2 [expr {$r1 - $channel - $macro_height}]
set r4 [expr {$r5 + $macro_height + $channel}]

# Patterns match names as written in the netlist, without the escapes of
# the database.
proc find_macro {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern '$pattern' matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set rows [list \
  R1 $r1 R0 R0 \
  R2 $r2 MX MX \
  R3 $r3 MX R0 \
  R4 $r4 R0 R0 \
  R5 $r5 MX MX]
set placed 0
foreach {row y west_orient east_orient} $rows {
  lassign $::env(MACROS_$row) west_pattern east_pattern
  foreach pattern [list $west_pattern $east_pattern] x [list $west_x $east_x] orient [list $west_orient $east_orient] {
    set inst [find_macro $macros $pattern]
    set x_grid [expr {round($x * 200) / 200.0}]
    set y_grid [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x_grid $y_grid] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%s %-8s %-4s %9.3f %9.3f %s" $row [expr {$x == $west_x ? "west" : "east"}] $orient $x_grid $y_grid [$inst getName]]
    incr placed
  }
}
if {$placed != [llength $macros]} {
  error "placed $placed of [llength $macros] macros"
}

set halo $::env(MACRO_HALO)

# COLUMN GAPS
# In R1 and R2 the 60 um gaps filled with cells, and over 400 nets between
# a channel and its band detoured west by up to 2.5 mm. The gaps are now
# wider and hold no rows, so that all their tracks cross the macro rows.
# A placement blockage would not serve, because global placement counts its
# whole area into every region.
cut_rows -halo_width_x $halo -halo_width_y $halo
source flow/gaps.tcl
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach gap [macro_column_gaps $block] {
    lassign $gap x0 y0 x1 y1
    if {[$box xMin] < round($x1 * $micron) && round($x0 * $micron) < [$box xMax] && \
        [$box yMin] < round($y1 * $micron) && round($y0 * $micron) < [$box yMax]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "rows removed from the column gaps: $removed"

# SEQUENCER CHANNELS
# Each sequencer's registers are held in the channel that its four macros
# face, so the fetch register stays beside the DOUT pins. Only registers
# keep their RTL names through flat synthesis, so the region is inclusive and
# their logic follows them in.
set field_left [expr {$west_x - $halo}]
set channels [list \
  0 [expr {$r2 + $macro_height + $halo}] [expr {$r1 - $halo}] \
  1 [expr {$r5 + $macro_height + $halo}] [expr {$r4 - $halo}]]
foreach {engine bottom top} $channels {
  set region [odb::dbRegion_create $block sequencer_$engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($field_left * $micron)}] [expr {round($bottom * $micron)}] \
    [expr {round($core_right * $micron)}] [expr {round($top * $micron)}]
  set group [odb::dbGroup_create $region sequencer_$engine]
  set pattern $::env(SEQUENCER_$engine)
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp -- $pattern [string map {\\ ""} [$inst getName]]]} continue
    $group addInst $inst
    incr members
  }
  if {$members == 0} {
    error "sequencer pattern '$pattern' matches no cells"
  }
  puts "sequencer $engine: $members cells in [format %.1f [expr {$top - $bottom}]] um of channel"
}

# CAPTURE BANDS
# Capture buffer 0 faces north into band 0 over the west column, capture
# buffer 1 faces south into band 1 over the east column. The read registers
# beside each macro and the BIST compare registers of all five macros of an
# engine follow the DOUT pins that they sample.
set bands [list \
  0 $field_left [expr {$west_x + $macro_width}] [expr {$r3 + $macro_height + $halo}] [expr {$r2 - $halo}] \
  1 $east_x $core_right [expr {$r4 + $macro_height + $halo}] [expr {$r3 - $halo}]]
foreach {engine left right bottom top} $bands {
  set region [odb::dbRegion_create $block capture_$engine]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $micron)}] [expr {round($bottom * $micron)}] \
    [expr {round($right * $micron)}] [expr {round($top * $micron)}]
  set group [odb::dbGroup_create $region capture_$engine]
  set pattern $::env(CAPTURE_$engine)
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp -- $pattern [string map {\\ ""} [$inst getName]]]} continue
    $group addInst $inst
    incr members
  }
  if {$members == 0} {
    error "capture pattern '$pattern' matches no cells"
  }
  puts "capture $engine: $members cells in [format %.1f [expr {$top - $bottom}]] um of band"
}

# PINS
proc place_row {ports layer side from to} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west  { set location [list 0 $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size {0.3 1.0} -force_to_die_boundary
    incr index
  }
}

proc bus {name} {
  set bits {}
  foreach port [get_ports $name\[*\]] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# Pin k keeps its three ports together, pin 0 at the north end.
set timer_pins {}
foreach input [bus pin_in] output [bus pin_out] enable [bus pin_oe] {
  lappend timer_pins $input $output $enable
}
place_row $timer_pins Metal3 west $core_top $core_bottom

set middle_left [expr {$core_left + $::env(PIN_STRIP_SHARE) * ($field_left - $core_left)}]
set north_pins [concat [bus irq] [bus dma_req] clk_timer rst_timer_n clk_host rst_host_n \
  host_req host_we [bus host_addr] [bus host_wdata] host_ack [bus host_rdata]]
place_row $north_pins Metal2 north $middle_left $field_left

set south_pins [concat tck trst_n tms tdi tdo scan_en test_mode [bus scan_in] [bus scan_out]]
place_row $south_pins Metal2 south $middle_left $field_left

# REPORTS
set file [open $out/floorplan.rpt w]
puts $file [format "die           %.2f x %.2f um" $die_width $die_height]
puts $file [format "core          %.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $file [format "cells         %.0f um2 after scan replacement" $cell_area]
puts $file [format "macros        %.0f um2" $macro_area]
puts $file [format "utilization   %.1f%% now, %.1f%% with the expected growth" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area * $::env(AREA_GROWTH) + $macro_area) / ($core_width * $core_height)}]]
puts $file [format "channel       %.2f um, band %.2f um" $channel [expr {$free - $channel}]]
puts $file "scan flops    $swapped"
close $file
puts [exec cat $out/floorplan.rpt]

write_db $out/riom_tpu.odb
