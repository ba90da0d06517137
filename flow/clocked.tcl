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

proc load_clocked_stage {name} {
  global build level platform
  read_timing_views slow
  read_db $build/$name.odb
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  source $platform/setRC.tcl
  set_clock_wires
  set_propagated_clock [all_clocks]
}
