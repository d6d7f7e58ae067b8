set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# One corner and one mode a session, because with several corners loaded the
# fast view takes the slow corner's clock-to-output and hides hold misses at
# the top, and read_sdc adds to the constraints already read.
read_db $::env(FINAL_DB)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
# The views carry no driving cells. write_timing_model counts a port's
# driving cell into every arc, the clock port's 0.1 ns too, which made the
# model's hold at the top look better than the block's; at the top the
# real drivers time the ports.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The finish stage writes the nominal SPEF and one scaled to each corner's RC.
set spef $::env(FINAL_SPEF)
if {$corner ne "typ"} {
  set spef [file rootname $spef]_$corner.spef
}
read_spef $spef

# MEAN CLOCK ARRIVAL
# The port budgets count from each clock's mean register arrival, and the
# chip must clock its registers on those paths at about that time.
if {$mode eq "func"} {
  set arrivals [open $out/mean_arrival.txt a]
  foreach clock {clk_timer clk_host tck} {
    puts $arrivals [format "%s %s %.3f" $corner $clock [mean_clock_arrival $clock]]
  }
  close $arrivals
}

# TIMING MODEL
if {$mode eq "func"} {
  write_timing_model -library_name riom_tpu_$corner $out/riom_tpu_$corner.lib
}

# CONSTRAINTS
# The mode SDCs place the port delays at the layout's mean clock arrival,
# which write_sdc resolves to a reference pin.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/$mode.sdc
}

if {$corner ne "slow" || $mode ne "func"} {
  exit
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/riom_tpu.lef

# NETLISTS
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog $out/riom_tpu_fill.v
write_verilog -remove_cells $fill_masters $out/riom_tpu.v

# PARASITICS
# Maximum and minimum RC as the finish stage extracted them.
foreach extreme {slow fast} {
  file copy -force [file rootname $::env(FINAL_SPEF)]_$extreme.spef $out/riom_tpu_$extreme.spef
}
