# Detailed route, then antenna repair rounds until none is left or ANTENNA_ROUNDS are spent

source flow/clocked.tcl
load_clocked_stage [expr {[info exists ::env(DROUTE_IN)] ? $::env(DROUTE_IN) : "8_groute"}]
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_args [list -output_drc $build/9_droute_drc.rpt -or_seed 42 -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/9_droute_antennas.rpt
if {![design_is_routed]} {
  error "detail_route: nets are left unrouted"
}
save_stage 9_droute
