# Liberty view of the loaded level at one corner

# write_timing_model gives each clocked output the clock to output of its latest path, and
# its tables have no early figure. The FF views are read for hold, so there each such table
# is moved by the earliest path's lead on the latest, per clock and output edge. Both are
# measured without port loads, as the model writer times the level. The view is written
# under a temporary name, so that a session that fails leaves none with the latest figure.
proc write_model {corner library path} {
  global level
  write_timing_model -library_name $library -cell_name $level $path.tmp
  if {$corner eq "fast"} {
    move_to_earliest $path.tmp [earliest_lead]
  }
  file rename -force $path.tmp $path
}

# Lead of the earliest path on the latest, in ps, by output, clock and output edge. The
# session keeps the zero port loads and the probe's output delays, so this comes last.
proc earliest_lead {} {
  set outputs [all_outputs]
  set_load 0 $outputs
  create_clock -name model_probe -period 1000
  set_output_delay 0 -clock model_probe $outputs
  set arrivals {}
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "model_probe"} continue
    if {[llength [find_timing_paths -fall_from $clock -to $outputs -path_delay min_max]]} {
      error "earliest_lead: an output is launched on the falling edge of [get_name $clock], which the early view does not cover"
    }
    foreach end [find_timing_paths -rise_from $clock -to $outputs -path_delay min_max \
                   -group_path_count 1000000 -endpoint_path_count 2 -unique_edges_to_endpoint] {
      set edge [dict get {^ rise v fall} [$end end_transition]]
      set key [list [get_full_name [$end pin]] [get_name $clock] $edge]
      dict set arrivals $key [$end min_max] [expr {[[$end path] arrival] * 1e12}]
    }
  }

  set leads {}
  dict for {key pair} $arrivals {
    if {![dict exists $pair min] || ![dict exists $pair max]} {
      error "earliest_lead: $key has only a [dict keys $pair] arrival"
    }
    set lead [expr {[dict get $pair max] - [dict get $pair min]}]
    if {$lead < 0} {
      error "earliest_lead: the earliest path to $key comes after the latest"
    }
    dict set leads $key $lead
  }
  return $leads
}

# Each clock to output table (cell_rise, cell_fall of a rising_edge arc) less the lead. The
# slew tables stay those of the latest path.
proc move_to_earliest {path leads} {
  set handle [open $path]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle

  set pin ""
  set clock ""
  set type ""
  set edge ""
  set moved {}
  set text {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^"]+)"?\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set clock ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?;} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      if {$type in {falling_edge combinational}} {
        error "move_to_earliest: $pin has a $type arc, which the early view does not cover"
      }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[regexp {^\s*\}} $line]} {
      set edge ""
    } elseif {$type eq "rising_edge" && $edge ne ""
              && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
      set key [list $pin $clock $edge]
      if {![dict exists $leads $key]} {
        error "move_to_earliest: no path from $clock to $pin ($edge) for its clock to output arc"
      }
      set lead [dict get $leads $key]
      set shifted {}
      foreach value [split $values ,] {
        lappend shifted [format %.5f [expr {$value - $lead}]]
      }
      set line "$head[join $shifted ,]$tail"
      dict set moved $key 1
    }
    lappend text $line
  }

  if {[dict size $moved] != [dict size $leads]} {
    error "move_to_earliest: [dict size $leads] clock to output paths, but [dict size $moved] tables in $path"
  }
  set handle [open $path w]
  puts $handle [join $text "\n"]
  close $handle
  puts "Clock to output tables moved to the earliest path: [dict size $moved]"
}
