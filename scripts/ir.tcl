set out $::env(IR_OUT)
set volts $::env(IR_VOLTS)
set_thread_count $::env(IR_THREADS)

read_db $::env(IR_DB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(IR_SPEF)
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SUPPLY SOURCES
# The chip's TopMetal2 taps land on the block's TopMetal1 pins, so each pin
# becomes one source at the rail's own level.
foreach rail {VDD VSS} level [list $volts 0.0] {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "ERROR: no net $rail"
    exit 1
  }
  set north 0
  set south 0
  set file [open $out/$rail.vsrc w]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "TopMetal1"} {
          puts "ERROR: $rail pin on $layer at [$box xMin] [$box yMin]"
          exit 1
        }
        if {[$box yMin] == [$die yMin]} {
          incr south
        } elseif {[$box yMax] == [$die yMax]} {
          incr north
        } else {
          puts "ERROR: $rail pin at [$box xMin] [$box yMin] is on neither the north nor the south edge"
          exit 1
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set size [expr {min([$box getDX], [$box getDY]) / double($micron)}]
        puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $level]
      }
    }
  }
  close $file
  puts "$rail sources: $north north, $south south"
  if {$north != 5 || $south != 5} {
    puts "ERROR: $rail has $north pins on the north edge and $south on the south edge instead of five each"
    exit 1
  }
  set_pdnsim_net_voltage -net $rail -voltage $level
}

# SOLVE
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv
}

# WORST POINTS
# The voltage file holds every instance supply pin. The worst pin of each
# rail is kept, and for VDD also the worst of the macros' VDDARRAY! pins,
# which the grid stage joins to VDD.
set figures [open $out/figures.txt w]
foreach rail {VDD VSS} {
  set file [open $out/$rail.voltage.csv]
  gets $file header
  set worst {}
  set array {}
  set pins 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? $volts - $voltage : $voltage}]
    incr pins
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $x $y $layer $instance $terminal]
    }
    if {$terminal eq "VDDARRAY!" && ($array eq "" || $drop > [lindex $array 0])} {
      set array [list $drop $x $y $layer $instance $terminal]
    }
  }
  close $file
  if {$pins == 0} {
    puts "ERROR: $out/$rail.voltage.csv holds no pins"
    exit 1
  }
  puts $figures "$rail pins $pins"
  puts $figures "$rail worst [join $worst { }]"
  if {$array ne ""} {
    puts $figures "$rail array [join $array { }]"
  }
}
close $figures
puts [exec cat $out/figures.txt]
