# Hold ECO on the routed database
#
# Each endpoint that misses hold at the fast corner gets a chain of buffers in front
# of it, and only the nets of the new buffers are routed again. The resizer's own hold
# repair is not used here, since on a routed copy of the tile it moved 5,068 cells to
# insert two buffers (runs/eco-1.rst). The parasitics come from flow/extract.tcl.

source flow/clocked.tcl
load_clocked_stage 9_droute
bar_cells
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_spef $build/9_droute.spef

# Netlist edits call back into the global router, which needs routes of its own
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(ROUTE_ADJUSTMENT_UPPER)]} {
  set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_UPPER)
}
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion

# Hold misses, shift hops included
if {$::env(HOLD_REPAIR_SHIFT)} {
  unset_case_analysis [get_ports scan_en]
}
report_worst_slack -min
set margin $::env(HOLD_MARGIN_PS)
set buffer_delay $::env(ECO_BUFFER_DELAY_PS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "ECO: [llength $misses] endpoints under $margin ps of hold slack"

# Buffer chains in front of each endpoint, at its pin. The incremental global route
# gives the new nets their guides, without which the detailed router leaves them open.
global_route -start_incremental
set eco_nets {}
set buffers 0
foreach miss $misses {
  lassign $miss pin_name slack
  set count [expr {int(ceil(($margin - $slack) / $buffer_delay))}]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [$iterm getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set net [$iterm getNet]
    dict set eco_nets [$net getName] 1
    insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -net [$net getName] -load_pins [list $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold_$buffers
    dict set eco_nets [[$iterm getNet] getName] 1
    incr buffers
  }
}
puts "ECO: $buffers buffers inserted"
set_case_analysis 0 [get_ports scan_en]

# The new buffers take free sites, and their nets lose any wires
detailed_placement -incremental
check_placement -verbose
global_connect
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
puts "ECO: [dict size $eco_nets] nets to route again"

# Read back from a database, the clock nets' non-default rule made the router flag
# 76 spacing violations on an untouched routed tile. Without the rule it finds none,
# and the clock wires keep the spacing they were routed with.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The detailed router keeps the routed nets. If it rips up a routed net and then finds
# no access point on one of its pins, it stops (DRT-1231, the scan enable pin
# t2_hold[16]$_DFF_P_/SE of the tile). The nets of the pins in ECO_OPEN_PINS therefore
# lose their wires before the route, so the router routes them from the start.
if {[info exists ::env(ECO_OPEN_PINS)]} {
  foreach pin_name [regexp -all -inline {\S+} $::env(ECO_OPEN_PINS)] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin_name"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: [$net getName] of $pin_name to route again"
  }
}

# One detailed route, and none again after a failure. A route that stops leaves its
# routes and violations in the router, and a second detailed_route in the same session
# starts from them, so it reports violations that the database does not have.
detailed_route -output_drc $build/10_eco_drc.rpt -or_seed 42 \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
if {![design_is_routed -verbose]} {
  write_db $build/10_eco_unrouted.odb
  error "eco: nets are left unrouted"
}
set report [open $build/10_eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0} {
  write_db $build/10_eco_dirty.odb
  error "eco: the detailed route left $violations violations"
}
check_antennas -report_file $build/10_eco_antennas.rpt
report_figures 10_eco
save_stage 10_eco
