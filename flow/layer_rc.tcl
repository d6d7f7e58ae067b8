# Wire parasitics for the flow's estimates (placement, tree, global route).
# The platform's values come from other designs and put Metal5 at 0.086
# fF/um, where the extraction of this layout gives about 0.2: global-route
# estimates then saw the long nets, which run on Metal5, at under half their
# capacitance, and setup fell from -0.23 ns at global route to -2.05 ns once
# routed and extracted (run E7). flow/layer_rc_fit.tcl holds nominal values
# fitted to an extracted layout; each corner scales the capacitance as the
# extraction does for maximum and minimum RC. The fit puts a via at 20 ohm,
# as the technology LEF does, where the platform's file has 2; the top vias
# take the LEF's values and Metal1 keeps the platform's.
source flow/layer_rc_fit.tcl

proc apply_layer_rc {factor args} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10 {*}$args
  dict for {layer rc} $::layer_rc_nominal {
    lassign $rc r c
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $factor}] {*}$args
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $::via_r_nominal {*}$args
  }
  set_layer_rc -via TopVia1 -resistance 4.0E-3 {*}$args
  set_layer_rc -via TopVia2 -resistance 2.2E-3 {*}$args
  lassign $::wire_rc_nominal r c
  set_wire_rc -signal -resistance $r -capacitance [expr {$c * $factor}] {*}$args
  lassign $::clock_wire_rc_nominal r c
  set_wire_rc -clock -resistance $r -capacitance [expr {$c * $factor}] {*}$args
}

# Sessions with the slow and fast corners set each; a single-corner session
# (placement, the mode reports) takes the slow corner's values.
if {[sta::find_scene slow] ne "NULL" && [sta::find_scene fast] ne "NULL"} {
  apply_layer_rc $::env(RC_SLOW_CAP) -corner slow
  apply_layer_rc $::env(RC_FAST_CAP) -corner fast
} else {
  apply_layer_rc $::env(RC_SLOW_CAP)
}
