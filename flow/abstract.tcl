# Tile abstract for the top: the LEF, or the Liberty view of one corner
#
# Each view is written in a session of its own, since with several corners loaded every
# view gets the slow clock-to-output. The SDC here has no driving cell, which
# write_timing_model would otherwise count into every arc. The tile is placed but has no
# clock tree or routing yet, so the arcs are estimates.

source flow/common.tcl
set view $::env(ABSTRACT_VIEW)

if {$view eq "lef"} {
  read_db $build/6_dplace.odb
  write_abstract_lef -bloat_occupied_layers $build/abstract/grk_tile.lef
} else {
  read_timing_views $view
  read_db $build/6_dplace.odb
  source $platform/setRC.tcl
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  estimate_parasitics -placement
  write_timing_model -library_name grk_tile_$view -cell_name grk_tile $build/abstract/grk_tile_$view.lib
}
