# Design and timing repair on a routed database, with the parasitics of flow/extract.tcl.
# REPAIR_IN is the routed stage (9_droute for the first round, 10_repair for the ECO
# round 11_eco), and REPAIR_OUT the stage that flow/repair_route.tcl writes after it
# routes the opened nets of REPAIR_OUT_edit.

source flow/clocked.tcl
set stage_in [expr {[info exists ::env(REPAIR_IN)] ? $::env(REPAIR_IN) : "9_droute"}]
set stage_out [expr {[info exists ::env(REPAIR_OUT)] ? $::env(REPAIR_OUT) : "10_repair"}]
load_clocked_stage $stage_in
bar_cells
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage_in.spef
}
set block [ord::get_db_block]
set setup_margin $::env(REPAIR_SETUP_MARGIN_PS)
set hold_margin $::env(REPAIR_HOLD_MARGIN_PS)

# Optional: a slew margin for design repair, in percent of the limit
# (REPAIR_SLEW_MARGIN_PCT), and a larger hold margin at the endpoints whose names match a
# pattern (REPAIR_HOLD_PIN_MARGINS, pairs of pattern and ps)
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN_PCT)] ? $::env(REPAIR_SLEW_MARGIN_PCT) : 0}]
set pin_margins [expr {[info exists ::env(REPAIR_HOLD_PIN_MARGINS)] ? $::env(REPAIR_HOLD_PIN_MARGINS) : {}}]
if {[llength $pin_margins] % 2 != 0} {
  error "REPAIR: REPAIR_HOLD_PIN_MARGINS needs pairs of pattern and margin: $pin_margins"
}
proc endpoint_margin {name} {
  global hold_margin pin_margins
  set margin $hold_margin
  foreach {pattern value} $pin_margins {
    if {[string match $pattern $name]} {
      set margin [expr {max($margin, $value)}]
    }
  }
  return $margin
}
proc largest_margin {} {
  global hold_margin pin_margins
  set margin $hold_margin
  foreach {pattern value} $pin_margins {
    set margin [expr {max($margin, $value)}]
  }
  return $margin
}

proc worst_slack {corner delay} {
  set worst 1e30
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Endpoints under their hold margin at either corner, shift hops included, with the
# margin that each endpoint needs
proc hold_misses {} {
  if {$::env(HOLD_REPAIR_SHIFT)} {
    unset_case_analysis [get_ports scan_en]
  }
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max [largest_margin] -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set pin [get_property $path endpoint]
    set margin [endpoint_margin [get_full_name $pin]]
    if {$slack < $margin} {
      lappend misses [list $pin $slack $margin]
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
  global build stage_in stage_out
  puts "REPAIR: $reason, so $stage_in is copied through unchanged"
  file copy -force $build/$stage_in.odb $build/$stage_out.odb
  exit
}

# What fails on the routed parasitics. Where nothing does, the routed stage goes through
# byte for byte, so that a signed-off route stays as it is.
report_state before

# In this OpenROAD the fanout count crashes (signal 11) unless a fanout report has run
# before it in the session
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slew [sta::max_slew_violation_count]
# With a slew margin, design repair runs whatever the count at the limit itself
set design_repair [expr {$slew_margin > 0}]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set misses [hold_misses]
puts "REPAIR before: $slew slew (margin $slew_margin%), $capacitance capacitance, $fanout fanout violations"
puts [format "REPAIR before: setup %.1f ps (margin %s ps), %d endpoints under %s ps of hold (%s)" \
  $setup $setup_margin [llength $misses] $hold_margin $pin_margins]
if {!$design_repair && $slew + $capacitance + $fanout == 0 && $setup >= $setup_margin && [llength $misses] == 0} {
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

# Hold buffers on setup paths (REPAIR_UNBUFFER_HOLD = 1). The hold repairs of the clock
# tree and global route stages judge on estimated parasitics, and can put a buffer in the
# trunk of a wide net: in run top-20, five of them sat ahead of bank 7's write records on
# bank_cancel's tree, and the routed parasitics showed that no endpoint needed them. A
# buffer of either hold repair on a path under the setup margin is removed where at most
# REPAIR_UNBUFFER_MAX_PINS endpoints behind it would then miss their hold margin; the
# hold repair below then buffers those endpoints at their own pins.
proc hold_buffer_name {name} {
  regexp {(^|/)(hold|repair_hold_)[0-9]+$} $name
}
proc setup_hold_buffers {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {[hold_buffer_name [get_full_name $inst]]} {
        dict set found [get_full_name $inst] $inst
      }
    }
  }
  return [dict values $found]
}
# The input and output pins of a buffer (an STA instance)
proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach pin [get_pins -of_objects $inst] {
    switch [get_property $pin direction] {
      input { set input $pin }
      output { set output $pin }
    }
  }
  if {$input eq "" || $output eq ""} {
    error "REPAIR: [get_full_name $inst] is not a buffer with one input and one output"
  }
  return [list $input $output]
}
# Endpoints behind the buffer's output that would miss their hold margin without its
# delay, counted at either corner
proc unbuffered_hold_misses {inst} {
  if {$::env(HOLD_REPAIR_SHIFT)} {
    unset_case_analysis [get_ports scan_en]
  }
  lassign [buffer_pins $inst] input output
  set delay 1e30
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -through $output -group_path_count 1] {
      set at_input ""
      set at_output ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq $input} { set at_input [get_property $point arrival] }
        if {$pin eq $output} { set at_output [get_property $point arrival] }
      }
      if {$at_input ne "" && $at_output ne ""} {
        set delay [expr {min($delay, $at_output - $at_input)}]
      }
    }
  }
  set misses {}
  if {$delay < 1e29} {
    foreach path [find_timing_paths -path_delay min -through $output -slack_max [expr {[largest_margin] + $delay}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {[get_property $path slack] - $delay < [endpoint_margin $name]} {
        dict set misses $name 1
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return [list $delay [dict size $misses]]
}
if {[info exists ::env(REPAIR_UNBUFFER_HOLD)] && $::env(REPAIR_UNBUFFER_HOLD)} {
  set removed {}
  foreach inst [setup_hold_buffers $setup_margin] {
    set db_inst [sta::sta_to_db_inst $inst]
    lassign [buffer_pins $inst] input output
    set input_net [[sta::sta_to_db_pin $input] getNet]
    if {$input_net eq "NULL" || [llength [$input_net getBTerms]] > 0 || [$db_inst isDoNotTouch]} {
      continue
    }
    lassign [unbuffered_hold_misses $inst] delay count
    puts [format "REPAIR: hold buffer %s on a setup path, %.1f ps, %d endpoints would miss hold without it" \
      [get_full_name $inst] $delay $count]
    if {$delay < 1e29 && $count <= $::env(REPAIR_UNBUFFER_MAX_PINS)} {
      lappend removed $inst
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "REPAIR: [llength $removed] hold buffers removed from setup paths"
  report_state "after the hold buffers' removal,"
}
# Port register skew (REPAIR_PORT_SKEW_SPAN_PS, flow/port_skew.tcl), ahead of the
# timing repairs, which then see the delayed clocks
if {[info exists ::env(REPAIR_PORT_SKEW_SPAN_PS)]} {
  source flow/port_skew.tcl
  set ::port_skew_scene slow
  balance_port_skew clk_core {clk_core pclk scan_en test_mode rst_core_n presetn} \
    $::env(REPAIR_PORT_SKEW_SPAN_PS) $::env(REPAIR_PORT_SKEW_CELL) 5
  report_state "after the port registers' clock delays,"
}

if {$design_repair || $slew + $capacitance + $fanout > 0} {
  if {$slew_margin > 0} {
    repair_design_held -slew_margin $slew_margin -verbose
  } else {
    repair_design_held -verbose
  }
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
  set misses [hold_misses]
  puts "REPAIR: hold pass $pass, [llength $misses] endpoints under their margin"
  if {[llength $misses] == 0} {
    break
  }
  foreach miss $misses {
    lassign $miss pin slack margin
    if {[$pin is_top_level_port]} {
      set pin [port_buffer_input $block $pin]
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set count [expr {int(ceil(($margin - $slack) / $::env(REPAIR_BUFFER_DELAY_PS)))}]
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
puts "REPAIR: $buffers hold buffers inserted, [llength [hold_misses]] endpoints left under their margin"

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
# routes them from REPAIR_OUT_edit. A repair that changed no net leaves the routed stage
# as it is.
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
report_figures ${stage_out}_edit
save_stage ${stage_out}_edit
