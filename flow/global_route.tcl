# Global route, with design and timing repair on its parasitics and antenna repair
#
# Each repair moves cells, so the moved nets are routed again incrementally after each
# legalisation.

source flow/clocked.tcl
load_clocked_stage 7_cts
bar_cells

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(ROUTE_ADJUSTMENT_UPPER)]} {
  set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_UPPER)
}
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Where ROUTE_ALLOW_CONGESTION is set, what overflow is left goes on to the detailed router.
# Where ROUTE_OVERFLOW_LIMIT is set, so does an overflow of at most that many units in
# all, which each route's congestion report is held to.
set congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] || [info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? "-allow_congestion" : ""}]
proc check_overflow {report} {
  if {![info exists ::env(ROUTE_OVERFLOW_LIMIT)] || [info exists ::env(ROUTE_ALLOW_CONGESTION)]} {
    return
  }
  set total 0
  set gcells 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> units]} {
        incr total $units
        incr gcells
      } elseif {[regexp {comment:} $line]} {
        error "unread line in $report: $line"
      }
    }
    close $handle
  }
  puts "Overflow in [file tail $report]: $total units on $gcells gcells (at most $::env(ROUTE_OVERFLOW_LIMIT))"
  if {$total > $::env(ROUTE_OVERFLOW_LIMIT)} {
    error "global route left $total units of overflow, over ROUTE_OVERFLOW_LIMIT"
  }
}

pin_access
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $build/8_groute_congestion.rpt -verbose {*}$congestion
check_overflow $build/8_groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics, each followed by an incremental route
# Where DPL_MAX_DISPLACEMENT is set, each legalisation may move cells that far (see
# flow/cts.tcl)
set legalise_options {}
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  lappend legalise_options -max_displacement $::env(DPL_MAX_DISPLACEMENT)
}

# Where ROUTE_REPAIR_TEST_INPUTS is set, the scan enable and test mode trees are
# repaired too. The functional SDC holds them at 0, so otherwise only global
# placement ever buffers them.
set design_options {}
if {[info exists ::env(ROUTE_SLEW_MARGIN)]} {
  lappend design_options -slew_margin $::env(ROUTE_SLEW_MARGIN)
}
if {[info exists ::env(ROUTE_REPAIR_TEST_INPUTS)]} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design_held {*}$design_options
if {[info exists ::env(ROUTE_REPAIR_TEST_INPUTS)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
global_route -start_incremental
detailed_placement {*}$legalise_options
global_route -end_incremental -congestion_report_file $build/8_groute_congestion_design.rpt {*}$congestion
check_overflow $build/8_groute_congestion_design.rpt

estimate_parasitics -global_routing
if {$::env(ROUTE_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS) -verbose
  if {$::env(HOLD_REPAIR_SHIFT)} {
    unset_case_analysis [get_ports scan_en]
  }
  # Where ROUTE_HOLD_ITERATIONS is set, hold repair stops after that many iterations and
  # leaves what is left to the repair after the detailed route (flow/repair.tcl)
  set hold_options {}
  if {[info exists ::env(ROUTE_HOLD_ITERATIONS)]} {
    lappend hold_options -max_iterations $::env(ROUTE_HOLD_ITERATIONS)
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose {*}$hold_options
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement {*}$legalise_options
  global_route -end_incremental -congestion_report_file $build/8_groute_congestion_timing.rpt {*}$congestion
  check_overflow $build/8_groute_congestion_timing.rpt
}

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/8_groute_antennas.rpt

# After an incremental route that ends with overflow, the router no longer offers its
# routes to the estimator, so the figures fall back to placement parasitics
global_connect
if {[catch {estimate_parasitics -global_routing}]} {
  puts "Parasitics from placement: the incremental route left no routes to estimate from"
  estimate_parasitics -placement
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_figures 8_groute
save_stage 8_groute
