# Detailed route of the nets that flow/repair.tcl opened (DROUTE_IN), saved as REPAIR_OUT
# (10_repair unless set)

source flow/clocked.tcl
set stage_out [expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : "10_repair"}]
load_clocked_stage $::env(DROUTE_IN)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router keeps the nets that have wires and routes the open ones in its first
# three rounds. A stop on a pin without access point (DRT-1231) ends this session,
# and scripts/droute_resume.py runs it again with that pin's net opened.
# REPAIR_ROUTE_END_ITER caps the rounds, for the failing case (make repair-bad).
set end_iter [expr {[info exists ::env(REPAIR_ROUTE_END_ITER)] ? $::env(REPAIR_ROUTE_END_ITER) : $::env(DROUTE_END_ITER)}]
set report $build/${stage_out}_drc.rpt
file delete -force $report
detailed_route -output_drc $report -or_seed 42 -droute_end_iter $end_iter -verbose 1

# Violations, open nets and antennas all fail the stage
set failures {}
if {![design_is_routed -verbose]} {
  lappend failures "nets are left unrouted"
}
if {![file exists $report]} {
  lappend failures "the router wrote no report ($report)"
} else {
  set handle [open $report]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  if {$violations > 0} {
    lappend failures "the detailed route left $violations violations ($report)"
  }
}
set antennas [check_antennas -report_file $build/${stage_out}_antennas.rpt]
if {$antennas != 0} {
  lappend failures "$antennas antenna violations ($build/${stage_out}_antennas.rpt)"
}
if {[llength $failures]} {
  write_db $build/${stage_out}_failed.odb
  foreach failure $failures {
    puts "REPAIR ROUTE FAIL $failure"
  }
  error "repair_route: [join $failures {; }]"
}
puts "REPAIR ROUTE PASS no violation, every net routed, no antenna violation"
save_stage $stage_out
