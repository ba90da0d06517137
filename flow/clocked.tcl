# Shared setup of the stages from the clock tree on
#
# The clocks are propagated, and the SDC's port budgets follow the built tree's mean
# arrival. The platform estimates clock wires at 51 ohm/um; the tree runs on M5,
# which has 19.

source flow/common.tcl
read_settings flow/$level/route.mk

proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Slow and fast corners in one session, so that hold is repaired where it is tightest
proc read_timing_corners {} {
  global platform level
  define_corners slow fast
  source $platform/liberty_suppressions.tcl
  foreach corner {slow fast} {
    set kit_corner [dict get {slow SS fast FF} $corner]
    foreach vt {LVT SLVT} {
      foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*]] {
        read_liberty -corner $corner $path
      }
    }
    if {$level eq "grk_top"} {
      read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
      read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
      read_liberty -corner $corner [tile_view $corner]
    }
  }
}

proc load_clocked_stage {name} {
  global build level platform
  read_timing_corners
  read_db $build/$name.odb

  # Every later legalisation keeps the placement's padding. Without it, in run top-11,
  # the tree's and the repairs' buffers and the cells that they displaced left 26,085
  # pairs of neighbours abutting at global route, none after detailed placement.
  if {[info exists ::env(PLACE_PADDING)]} {
    set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
  }
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  source $platform/setRC.tcl
  set_clock_wires
  set_propagated_clock [all_clocks]
}

# repair_design stops on a net whose load is dont_touch (RSZ-3006 at the top's port
# buffer output820 in run top-17's global route), so the dont_touch cells are released
# while it runs. They stand FIRM, where a wider master would overlap its neighbours,
# so any that it resizes gets its master back.
proc repair_design_held {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst [[$inst getMaster] getName]
      $inst setDoNotTouch 0
    }
  }
  repair_design {*}$args
  set restored 0
  foreach {inst master} $held {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
      incr restored
    }
    $inst setDoNotTouch 1
  }
  puts "Design repair: [expr {[llength $held] / 2}] dont_touch cells released, $restored resized back"
}
