# Detailed route, then antenna repair rounds until none is left or ANTENNA_ROUNDS are spent

source flow/clocked.tcl

# Where a level's route runs in two sessions, the first saves its rounds' routes as
# 9_droute_first and the second starts from them (DROUTE_IN), since nothing of a
# detailed route survives a stop
set stage_in [expr {[info exists ::env(DROUTE_IN)] ? $::env(DROUTE_IN) : "8_groute"}]
set stage_out [expr {[info exists ::env(DROUTE_OUT)] ? $::env(DROUTE_OUT) : "9_droute"}]
load_clocked_stage $stage_in
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set end_iter [expr {$stage_out eq "9_droute_first" ? $::env(DROUTE_FIRST_END_ITER) : $::env(DROUTE_END_ITER)}]
set route_args [list -output_drc $build/${stage_out}_drc.rpt -or_seed 42 -droute_end_iter $end_iter -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args
if {$stage_out eq "9_droute_first"} {
  save_stage $stage_out
  exit
}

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
