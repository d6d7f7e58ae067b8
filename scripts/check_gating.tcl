# Share of flops whose clock passes a clock gate, traced back from each
# flop's clock pin through buffers, delay cells, inverters and the capture
# buffers' clock multiplexers. The requirement is at least 90%.
read_db $::env(GATING_DB)

set block [ord::get_db_block]
set gated 0
set ungated 0
set ungated_names {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match sg13g2_*df* [$master getName]]} continue
  set net [$clock getNet]
  set through_gate 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $cell]} {
      set through_gate 1
      break
    }
    if {![regexp {^sg13g2_(buf|inv|mux2|dlygate4sd[123])_} $cell]} break
    set input [expr {[string match sg13g2_mux2_* $cell] ? "A0" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  if {$through_gate} {
    incr gated
  } else {
    incr ungated
    lappend ungated_names [$inst getName]
  }
}

set total [expr {$gated + $ungated}]
if {$total == 0} {
  puts "FAIL  no flops found"
  exit 1
}
set share [expr {100.0 * $gated / $total}]
puts [format "flops %d, behind a clock gate %d (%.1f%%), ungated %d" $total $gated $share $ungated]
if {[info exists ::env(GATING_LIST)]} {
  puts [join [lsort $ungated_names] "\n"]
}
if {$share < 90.0} {
  puts "FAIL  fewer than 90% of flops behind a clock gate"
  exit 1
}
puts "PASS  at least 90% of flops behind a clock gate"
