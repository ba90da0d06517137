# Design and timing repair on the routed database, with the parasitics of flow/extract.tcl

source flow/clocked.tcl
load_clocked_stage 9_droute
bar_cells
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_droute.spef
}
set block [ord::get_db_block]
set setup_margin $::env(REPAIR_SETUP_MARGIN_PS)
set hold_margin $::env(REPAIR_HOLD_MARGIN_PS)

proc worst_slack {corner delay} {
  set worst 1e30
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Endpoints under the hold margin at either corner, shift hops included
proc hold_misses {margin} {
  if {$::env(HOLD_REPAIR_SHIFT)} {
    unset_case_analysis [get_ports scan_en]
  }
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $margin} {
      lappend misses [list [get_property $path endpoint] $slack]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}

proc report_state {when} {
  foreach corner {slow fast} {
    puts [format "REPAIR %s %s: setup %.1f ps, hold %.1f ps (scan enable held low)" $when $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}

# Pins of every net, with their cells' masters and places
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$iterm getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc copy_through {reason} {
  global build
  puts "REPAIR: $reason, so 9_droute is copied through unchanged"
  file copy -force $build/9_droute.odb $build/10_repair.odb
  exit
}

# What fails on the routed parasitics. Where nothing does, 9_droute goes through byte
# for byte, so that a signed-off route stays as it is.
report_state before

# In this OpenROAD the fanout count crashes (signal 11) unless a fanout report has run
# before it in the session
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set misses [hold_misses $hold_margin]
puts "REPAIR before: $slew slew, $capacitance capacitance, $fanout fanout violations"
puts [format "REPAIR before: setup %.1f ps (margin %s ps), %d endpoints under %s ps of hold" \
  $setup $setup_margin [llength $misses] $hold_margin]
if {$slew + $capacitance + $fanout == 0 && $setup >= $setup_margin && [llength $misses] == 0} {
  copy_through "nothing to repair"
}

# The resizer reroutes each net that it changes through the global router, which
# needs routes of its own in this session (runs/eco-1.rst)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(ROUTE_ADJUSTMENT_UPPER)]} {
  set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_UPPER)
}
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion
set pins_before [net_pins $block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Design and setup repair
global_route -start_incremental
if {$slew + $capacitance + $fanout > 0} {
  repair_design_held -verbose
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -verbose
}

# Hold by chains of buffers at the failing pins. The resizer's own hold repair moved
# 5,068 cells of a routed tile to insert two buffers (runs/eco-1.rst), which would
# cost a whole detailed route. Each buffer gives about REPAIR_BUFFER_DELAY_PS at FF,
# and endpoints still short get more, for three passes at most. The incremental
# global route gives the new nets guides, without which the detailed router leaves
# them open (runs/eco-2.rst).
#
# An output port's net is dont_touch (flow/port_buffers.tcl), so the buffers for a
# port's miss go in front of its port buffer's input: in run top-17 the resizer
# refused the port itself (RSZ-3017 at greek3_data[107]). A port without a port
# buffer stops the stage.
proc port_buffer_input {block port} {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    error "REPAIR: port $name misses hold and has no port buffer that drives it alone"
  }
  set inst [lindex $drivers 0]
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    error "REPAIR: output port $name is driven by [$inst getName], not a buffer"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "REPAIR: port buffer [$inst getName] of $name has no input"
}

set dbu [$block getDbUnitsPerMicron]
set buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set misses [hold_misses $hold_margin]
  puts "REPAIR: hold pass $pass, [llength $misses] endpoints under $hold_margin ps"
  if {[llength $misses] == 0} {
    break
  }
  foreach miss $misses {
    lassign $miss pin slack
    if {[$pin is_top_level_port]} {
      set pin [port_buffer_input $block $pin]
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set count [expr {int(ceil(($hold_margin - $slack) / $::env(REPAIR_BUFFER_DELAY_PS)))}]
    # The resizer inserts before no pin of a dont_touch cell, such as a port buffer
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(REPAIR_BUFFER_CELL) -load_pins $pin -location $location -buffer_name repair_hold_$buffers
      incr buffers
    }
    $inst setDoNotTouch $held
  }
}
puts "REPAIR: $buffers hold buffers inserted, [llength [hold_misses $hold_margin]] endpoints left under $hold_margin ps"

# Only new and resized cells are legalised. Every other cell is locked, so that the
# routed neighbours keep their places, and gets its own status back after.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus [lindex [dict get $places [$inst getName]] 1]
}
check_placement -verbose
global_connect

# Nets whose pins changed or moved lose their wires, and flow/repair_route.tcl
# routes them from 10_repair_edit. A repair that changed no net leaves 9_droute as it is.
set opened 0
dict for {name list} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr opened
}
if {$opened == 0} {
  copy_through "the repair changed no net"
}
global_route -end_incremental -allow_congestion
puts "REPAIR: $opened nets to route again"
report_state "after, before its route,"

# Read back from a database, the clock nets' non-default rule made the router flag
# 76 spacing violations on an untouched routed tile (runs/eco-2.rst). Without the
# rule it finds none, and the clock wires keep the spacing they were routed with.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
report_figures 10_repair_edit
save_stage 10_repair_edit
