# A level's abstract: the LEF, or the Liberty view of one corner
#
# Each view is written in a session of its own, since with several corners loaded every
# view gets the slow clock-to-output. The clocks here come without a driving cell,
# which write_timing_model would otherwise count into every arc. The arcs use the
# flow's own extraction of the routed layout. The FF view, which the top reads for hold,
# carries the earliest clock to output (flow/write_model.tcl).

source flow/common.tcl
source flow/write_model.tcl
set view $::env(ABSTRACT_VIEW)

if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
} else {
  read_timing_views $view
  read_db $build/final.odb
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  if {$level eq "grk_top"} {
    create_clock -name pclk -period 10000 [get_ports pclk]
  }
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
  write_model $view ${level}_$view $build/abstract/${level}_$view.lib
}
