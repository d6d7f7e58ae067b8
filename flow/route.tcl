set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

read_db $::env(GRT_DB)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# DETAILED ROUTE
set route_args [list -output_drc $out/drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each round places diodes on the nets that still break the ratio and
# routes the changed nets again. The first round repairs with a margin on
# the ratio, because sign-off failed a net (201.7 against 200) that the
# router's own check passed.
proc diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
set placed [diodes]
repair_antennas sg13g2_antennanp -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
if {[diodes] != $placed} {
  detailed_route {*}$route_args
}
set round 0
while {[check_antennas] && $round < $::env(ROUTE_ANTENNA_ITERATIONS)} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $out/antenna.rpt

if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $out/riom_tpu.odb
