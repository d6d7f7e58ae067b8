yosys -import
package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set out $::env(STAGE_DIR)
set cell_lib [lindex $::env(SLOW_LIBS) 0]

# READ
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
}
set includes {}
foreach folder [dict get $design inc] {
  lappend includes -I $folder
}
read_slang --keep-hierarchy --top $top {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -run :fine
opt -purge

# FAST CARRIES
# The default carry unit is a ripple chain, about 3 ns for 16 bits at the
# slow corner. Kogge-Stone carries serve the sequencer's adders and compares.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -run fine:check

# REGISTER NAMES
# Cells take the name of the register they drive, so that equivalence and
# the floorplan find flops by their RTL names.
yosys rename -wire t:$*_DFF* t:$*_SDFF* t:$*_ALDFF* t:$*_DLATCH*

# REGISTER CLOCK GATES
# The test enable is tied low here and joined to scan_en at the floorplan.
clockgate -pos $::env(SYNTH_GATE) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(SYNTH_GATE_MIN)

# MAPPING
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD_FF)"
close $file

# The delay-mapping script (dch, map) gave faster logic on this kit than
# the lookup-table script that ABC uses with -D alone.
setundef -zero
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS) \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Cells get public names before flattening, so that every cell keeps its
# unit's instance path and the floorplan can find a unit's logic by name.
yosys rename -enumerate -pattern cell_% t:*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# REPORTS
tee -o $out/check.rpt check -mapped
tee -o $out/cells.rpt stat -liberty $cell_lib
tee -q -o $out/cells.json stat -json -liberty $cell_lib
check -assert -mapped

set stat [json::json2dict [read [open $out/cells.json]]]
set logic 0
dict for {cell count} [dict get [lindex [dict values [dict get $stat modules]] 0] num_cells_by_type] {
  if {![regexp {^sg13g2_(buf|tie)} $cell]} {
    incr logic $count
  }
}
set file [open $out/cells.rpt a]
puts $file "\nlogic cells without buffers and ties: $logic"
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
