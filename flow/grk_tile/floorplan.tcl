# Tile floorplan: outline from the synthesized area, clock pin, taps

source flow/common.tcl
read_physical_views
read_timing_views slow
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level.func.sdc

# Outline
# The height stays at the SRAMs' 84 um and the width follows the cell area. We round
# the width to 0.432 um, a whole number of placement sites and of M5 tracks. Rows stop
# two rows short of the south and north edges, so that the edge rails get their vias to M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set height $::env(CORE_HEIGHT)
set width [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0) / ($height - 1.08)}]
if {$width < 0.8 * $height} {
  set width [expr {0.8 * $height}]
}
set width [expr {ceil($width / 0.432) * 0.432}]
puts [format "Floorplan: %.1f um2 of cells, tile %.3f x %.3f um" $cell_area $width $height]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0.54 $width [expr {$height - 0.54}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Ties, one for each load
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Clock pin at the middle of the south edge, where the top's trunk ends. The location
# is the pin's centre, so it sits half its length above the edge.
set middle [expr {round(($width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer M5 -location "$middle 0.096" -pin_size {0.024 0.192}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage 2_floorplan
