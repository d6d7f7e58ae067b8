set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(BALANCE_DB)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
source flow/modes.tcl
read_mode func

set block [ord::get_db_block]

# SUPPLY PINS
# The grid stage draws each TopMetal1 block pin at an exact tenth of the die
# width, up to 4 nm off the 5 nm drawing grid (DRC 3.1 on R2), while its
# strap sits on the grid. Each pin takes the x extent of its strap.
set tm1 [[$block getTech] findLayer TopMetal1]
set aligned 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $tm1 && ![$sbox isVia]} {
        lappend straps $sbox
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $tm1} continue
        set strap ""
        foreach sbox $straps {
          if {[$sbox xMin] < [$box xMax] && [$box xMin] < [$sbox xMax] && [$sbox yMin] <= [$box yMin] && [$box yMax] <= [$sbox yMax]} {
            set strap $sbox
          }
        }
        if {$strap eq ""} {
          error "the $net_name pin at x [$box xMin] lies on no TopMetal1 strap"
        }
        if {[$box xMin] == [$strap xMin] && [$box xMax] == [$strap xMax]} continue
        set y0 [$box yMin]
        set y1 [$box yMax]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm1 [$strap xMin] $y0 [$strap xMax] $y1
        $pin setPlacementStatus FIRM
        incr aligned
        break
      }
    }
  }
}
puts "supply pins aligned to their straps: $aligned"

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside some
# cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/riom_tpu.odb
write_def $out/riom_tpu.def
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $out/riom_tpu.v

# EXTRACTION
# The hand-off SPEF is nominal. The reports scale its capacitance for each
# corner as sign-off does for maximum and minimum RC.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/riom_tpu.spef
foreach corner {slow fast} factor [list $::env(RC_SLOW_CAP) $::env(RC_FAST_CAP)] {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $out/riom_tpu_$corner.spef
  read_spef -corner $corner $out/riom_tpu_$corner.spef
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $out/setup_func.rpt
report_checks -path_delay min -group_path_count 5 -scenes {slow fast} -format full_clock_expanded > $out/hold_func.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_func.rpt
report_clock_skew -setup -digits 3 > $out/skew.rpt
source flow/clock_report.tcl
clock_tree_report $out/clock_tree.rpt slow

set file [open $out/final.rpt w]
foreach mode {shift bist func} {
  read_mode $mode
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $file [format "%-6s %-5s setup wns %8.3f ns  tns %10.3f ns  hold wns %8.3f ns  tns %10.3f ns" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
set count 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getName] in $fill_masters} {
    incr fill
  } else {
    incr count
  }
}
puts $file "cells $count, fill $fill"
close $file
puts [exec cat $out/final.rpt]
