# Clock arrival at the registers on port paths, and a delay ahead of the early ones
#
# Sign-off holds the registers on port paths within 5% of the period of their mean
# clock arrival at every corner (50 ps at 1 GHz). In run top-20 the four delta rows'
# output registers sat on their rows' gated trees at about 758, 667, 648 and 715 ps at
# SS, so that 215 of 634 port registers lay more than 50 ps from the mean. The tree
# builder balances each gated tree on its own and cannot see that these registers
# belong together.
#
# balance_port_skew puts a chain of buffers ahead of each group of early port registers
# (those on one clock net), until the group's earliest register reaches a floor that
# stands span ps under the latest port register. Only the port registers move: the
# other registers of the net keep their buffer. Hold repair then mends the paths into
# the delayed registers at their own pins.

# Scene arguments for the timing commands: the flow's sessions have two scenes, and
# judge this at the slow one
proc port_skew_scene {} {
  if {[info exists ::port_skew_scene]} {
    return [list -scenes $::port_skew_scene]
  }
  return {}
}

# Clock pins of the registers of clock clk on paths from an input or to an output,
# leaving out the clocks, the resets and the scan controls
proc port_register_clock_pins {clk skip} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set found {}
  foreach path [find_timing_paths {*}[port_skew_scene] -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || [get_full_name [get_property $path endpoint_clock]] ne $clk} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  foreach path [find_timing_paths {*}[port_skew_scene] -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[$pin is_top_level_port] || [get_full_name [get_property $path startpoint_clock]] ne $clk} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $found]
}

# A register's clock arrival, the mean of its early and late arrival (ps): the capture
# clock's delay of its worst setup path (early) and of its worst hold path (late)
proc clock_pin_arrival {name} {
  set inst [[get_pins $name] instance]
  set inputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $name} {
      lappend inputs $pin
    }
  }
  set times {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}[port_skew_scene] -to $inputs -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      return ""
    }
    lappend times [expr {[[lindex $paths 0] target_clk_delay] * 1e12}]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Arrivals of the given clock pins as a dict, and their mean and largest deviation
proc port_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin]
    if {$time eq ""} {
      error "PORT SKEW: no timing path into the register of $pin"
    }
    dict set arrivals $pin $time
  }
  return $arrivals
}
proc port_skew_figures {arrivals} {
  set sum 0.0
  dict for {pin time} $arrivals {
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set worst 0.0
  set worst_pin ""
  dict for {pin time} $arrivals {
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin $pin
    }
  }
  return [list $mean $worst $worst_pin]
}

proc balance_port_skew {clk skip span cell passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [port_register_clock_pins $clk $skip]
  set arrivals [port_arrivals $pins]
  lassign [port_skew_figures $arrivals] mean worst worst_pin
  puts [format "PORT SKEW before: %d port registers of %s, mean %.1f ps, largest deviation %.1f ps at %s" \
    [llength $pins] $clk $mean $worst $worst_pin]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $span}]
  puts [format "PORT SKEW: latest %.1f ps, floor %.1f ps" $latest $floor]
  set inserted 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Early port registers, grouped by the net that clocks them
    set groups {}
    dict for {pin time} $arrivals {
      if {$time < $floor} {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        dict lappend groups $net $pin
      }
    }
    puts "PORT SKEW: pass $pass, [dict size $groups] clock nets with port registers under the floor"
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net group} $groups {
      set xs 0.0
      set ys 0.0
      foreach pin $group {
        set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set location [list [expr {$xs / [llength $group] / $dbu}] [expr {$ys / [llength $group] / $dbu}]]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $group] -location $location \
        -buffer_name port_skew_$inserted
      incr inserted
    }
    set arrivals [port_arrivals $pins]
  }
  lassign [port_skew_figures $arrivals] mean worst worst_pin
  puts [format "PORT SKEW after: %d buffers, mean %.1f ps, largest deviation %.1f ps at %s" \
    $inserted $mean $worst $worst_pin]
  return $inserted
}
