# Shared setup of our OpenROAD stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# Level settings, taken from the plain assignments in the level's ORFS config
proc read_settings {path} {
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value] && ![string match {*$(*} $value]} {
      set ::env($name) [string trim $value]
    }
  }
  close $handle
}

read_settings flow/$level/config.mk

# Views
# The top reads the tile's committed hand-off views (handoff/grk_tile), so that it can be
# built beside the tile. The tile's sign-off holds each of them equal to the one that its
# own run has just built ([[rebuilt]] in signoff/grk_tile.toml).
proc tile_view {corner} {
  return handoff/grk_tile/grk_tile_[dict get {slow ss typical tt fast ff} $corner].lib
}

proc read_physical_views {} {
  global platform build level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "grk_top"} {
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef handoff/grk_tile/grk_tile.lef
  }
}

# Standard cells first, so that the session keeps their ps and fF units
proc read_timing_views {corner} {
  global platform level
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*]] {
      read_liberty $path
    }
  }
  if {$level eq "grk_top"} {
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty [tile_view $corner]
  }
}

# One stage's database at the slow corner, with the functional constraints
proc load_stage {name} {
  global build level platform
  read_timing_views slow
  read_db $build/$name.odb
  read_sdc constraints/$level.func.sdc
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Loads split by halves along the longer side of their spread, until each group spans at
# most span (dbu, width plus height) and holds at most most loads
proc leaf_groups {loads span most} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] < 2 || ($width + $height <= $span && [llength $loads] <= $most)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span $most] \
    [leaf_groups [lrange $sorted $half end] $span $most]]
}

proc place_at_loads {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Cells that the resizer must not pick
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
  if {[info exists ::env(POOR_ACCESS_CELLS)]} {
    set_dont_use $::env(POOR_ACCESS_CELLS)
  }
}

# Stage figures, printed and kept beside the database for the run table
proc report_figures {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set figures [dict create stage $stage \
    setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    cells $cells \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
  set handle [open $build/$stage.figures w]
  dict for {key value} $figures {
    puts "Figure $key $value"
    puts $handle "$key $value"
  }
  close $handle
}
