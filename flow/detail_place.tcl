# Detailed placement with setup repair at the slow corner

source flow/common.tcl
source flow/port_buffers.tcl
load_stage 5_gplace
bar_cells
if {[info exists ::env(PLACE_PADDING)]} {
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}

# Where DPL_MAX_DISPLACEMENT is set (x and y in um), the first legalisation may move a
# cell further than its default window of 500 sites and 100 rows. At the top, design
# repair after global placement puts wire buffers along long nets, and in run top-15
# one stood in the middle of tile 6, 42 um from the nearest row.
read_settings flow/$level/route.mk
set legalise_options {}
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  lappend legalise_options -max_displacement $::env(DPL_MAX_DISPLACEMENT)
}
detailed_placement {*}$legalise_options
hold_port_buffers

# The resizer does not leave FIRM cells alone: in run top-15 setup repair widened
# three of the top's scan port buffers where they stood, and the check after
# legalisation found them overlapping their neighbours. Where route.mk sets
# PORT_BUFFERS_DONT_TOUCH, the port buffers are dont_touch from here on.
if {[info exists ::env(PORT_BUFFERS_DONT_TOUCH)]} {
  foreach entry [port_buffers] {
    [lindex $entry 0] setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
report_port_buffers
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_figures 6_dplace
save_stage 6_dplace

# Quick global route, for congestion and a closer look at timing; not kept
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations $::env(ROUTE_ESTIMATE_ITERATIONS) -verbose -congestion_report_file $build/6_dplace_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
