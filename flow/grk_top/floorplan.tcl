# Top floorplan: four rows of two tiles with their banks, the east column, keep-out and taps

source flow/common.tcl
read_physical_views
read_timing_views slow
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros by kind, in index order from the first number in each instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)} [$inst getName] -> number
      lappend found [list $number $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set tiles [macros_of grk_tile]
set record_banks [macros_of fakeram7_256x256]
set prior_banks [macros_of fakeram_256x128]
foreach {kind list} [list tiles $tiles record_banks $record_banks prior_banks $prior_banks] {
  if {[llength $list] != 8} {
    error "floorplan: [llength $list] $kind"
  }
}

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set tile_width [width_of [lindex $tiles 0]]
set record_width [width_of [lindex $record_banks 0]]
set prior_width [width_of [lindex $prior_banks 0]]

# Strips for the top's own logic, sized from its synthesized area
# The delta logic sits in the east column between each row's prior banks, the rest in the
# west strip. Each cell counts with the empty sites that placement keeps beside it, and
# the strips take that area at the placement density, with 15% more for scan flops and
# repair buffers and 10% for the buffers of timing-driven placement (9.5% in run top-9).
# In run top-7 the strips were sized for 65% fill of the bare cells,
# so global placement at 60% had no room for a quarter of the function pipeline in the
# west strip and spread it into the east column, 250 um from its operands.
# The placer puts the spot interpolator in the east column too (runs top-7 and top-8),
# so it counts there. Sized with the west logic, it found no room beside the delta
# logic and spread 150 um along the south edge, where its multiplier missed setup by
# 220 ps (run top-8). Without the 10% for timing-driven placement the west strip was
# 64.1 um wide, and the exponential unit spread from it along the north edge (run top-9).
set padding [expr {[info exists ::env(PLACE_PADDING)] ? $::env(PLACE_PADDING) : 0}]
set site_width 0.054
set west_area 0.0
set delta_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set width [expr {double([$master getWidth]) / $dbu + 2 * $padding * $site_width}]
  set area [expr {$width * [$master getHeight] / $dbu}]
  if {[string match {*u_delta*} [$inst getName]] || [string match {*u_spot_interp*} [$inst getName]]} {
    set delta_area [expr {$delta_area + $area}]
  } else {
    set west_area [expr {$west_area + $area}]
  }
}
set macro_height 84.0
set fill [expr {$::env(PLACE_DENSITY) / 1.25}]

# Columns, west to east
# Both tiles of a row stand unmirrored, each behind its own bank, so that their results
# leave eastwards. With tile 2s+1 mirrored, both tiles' results met in the channel
# between them and crossed tile 2s+1 and its bank on M6 (review finding L3).
# The record banks stand unmirrored too, so that their pins face west: bank 2s's
# towards the west strip, where its write data, read-back and refresh logic sit, and
# bank 2s+1's towards the channel east of tile 2s. With the pins facing the tiles
# (run top-6), each bank's 512 data bits turned back west over the bank on M6, and
# bank 2s+1's crossed bank 2s too, so that about 1,000 wires a row shared M6 over
# bank 2s and overflowed in the gap west of each tile. Now only the 192 record bits
# of each tile cross its bank. Each prior bank's pins face the delta strip, and the
# 8 um gaps take the hold buffers that the SRAMs' 50 ps hold time needs.
set hold_gap 8.0
set channel 12.0
set margin 6.0
set span [expr {4 * $macro_height + 3 * $channel}]
set west_strip [expr {max(20.0, $west_area / $fill / $span)}]
set delta_strip [expr {max(25.0, $delta_area / 4 / $fill / $macro_height + 2 * $hold_gap)}]
set die_height [expr {ceil((2 * $margin + $span) / 2.16) * 2.16}]

# The outline's goal in the specification's limits wins over the strip's share of
# spare rows: run top-15 synthesized 114 um2 more west logic than top-14, which would
# have widened the die 0.86 um past the goal, at 0.6 points more fill in the strip.
set limits [open signoff/grk_top.limits.toml]
set area_goal [regexp -inline {figure = "die_area_um2"\s*\nmax = (\d+)} [read $limits]]
close $limits
if {[llength $area_goal] != 2} {
  error "floorplan: no die_area_um2 goal in signoff/grk_top.limits.toml"
}
set width_goal [expr {floor([lindex $area_goal 1] / $die_height / 0.432) * 0.432}]
set fixed_width [expr {2 * $record_width + 2 * $tile_width + 2 * $prior_width + 3 * $hold_gap + $channel + $delta_strip + 5.0}]
if {$west_strip + $fixed_width > $width_goal} {
  puts [format "Floorplan: west strip %.1f um cut to %.1f um for the die area goal" $west_strip [expr {$width_goal - $fixed_width - 0.001}]]
  set west_strip [expr {$width_goal - $fixed_width - 0.001}]
}
set x_record_even $west_strip
set x_tile_even [expr {$x_record_even + $record_width + $hold_gap}]
set x_record_odd [expr {$x_tile_even + $tile_width + $channel}]
set x_tile_odd [expr {$x_record_odd + $record_width + $hold_gap}]
set x_prior_even [expr {$x_tile_odd + $tile_width + $hold_gap}]
set x_prior_odd [expr {$x_prior_even + $prior_width + $delta_strip}]
set die_width [expr {ceil(($x_prior_odd + $prior_width + 5.0) / 0.432) * 0.432}]
puts [format "Floorplan: %.0f um2 of west logic, %.0f um2 of east logic with padding, west strip %.1f um, delta strip %.1f um" \
  $west_area $delta_area $west_strip $delta_strip]

# Rows, south to north, and the east column packed from the south under the keep-out
set keepout 30.0
set row_pitch [expr {$macro_height + $channel}]
set east_gap [expr {min($channel, ($die_height - $keepout - 2.0 - $margin - 4 * $macro_height) / 3)}]
if {$east_gap < 2.0} {
  error "floorplan: no room for the east column under the keep-out"
}
puts [format "Floorplan: die %.3f x %.3f um, tile %.3f um wide, east column gap %.2f um" \
  $die_width $die_height $tile_width $east_gap]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0.54 $die_width [expr {$die_height - 0.54}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macro placement
# Origins sit on the 0.048 um grid of the M4 and M5 tracks. A mirrored tile is set off by
# half a pitch, which brings its own M5 pins back onto the top's tracks.
proc place {inst x y orientation} {
  set pitch 0.048
  set x [expr {round($x / $pitch) * $pitch}]
  if {$orientation eq "MY" && [[$inst getMaster] getName] eq "grk_tile"} {
    set x [expr {$x + $pitch / 2}]
  }
  set y [expr {round($y / $pitch) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

for {set row 0} {$row < 4} {incr row} {
  set even [expr {2 * $row}]
  set odd [expr {2 * $row + 1}]
  set y_row [expr {$margin + $row * $row_pitch}]
  set y_east [expr {$margin + $row * ($macro_height + $east_gap)}]
  place [lindex $record_banks $even] $x_record_even $y_row R0
  place [lindex $tiles $even] $x_tile_even $y_row R0
  place [lindex $record_banks $odd] $x_record_odd $y_row R0
  place [lindex $tiles $odd] $x_tile_odd $y_row R0
  place [lindex $prior_banks $even] $x_prior_even $y_east MY
  place [lindex $prior_banks $odd] $x_prior_odd $y_east R0
}
foreach inst [concat $tiles $record_banks $prior_banks] {
  $inst setPlacementStatus FIRM
}

# Keep-out for the process monitor, closed to cells and to wires on every layer
set keepout_x [expr {round(($die_width - $keepout) * $dbu)}]
set keepout_y [expr {round(($die_height - $keepout) * $dbu)}]
set keepout_box [list $keepout_x $keepout_y [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# Rows stop at the keep-out, so that no tap or end cap lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orientation [$row getOrient]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites [$site getWidth]
}

# No rows in the margins above and below the tiles and banks
# Global placement used these 6 um bands as a way out of a full strip: in run top-10
# it put 2,772 cells of the function pipeline along the north edge, up to 210 um
# east of the rest.
set band_west [expr {round($x_record_even * $dbu)}]
set band_east [expr {round($x_prior_even * $dbu)}]
set south_band [expr {round($margin * $dbu)}]
set north_band [expr {round(($die_height - $margin) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_band && [$box yMax] <= $north_band} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  lassign [$row getOrigin] x y
  set end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($band_west - $x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$x + (($band_east - $x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($end - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $east_sites $site_width
  }
}

# Channels beside the tiles take only repeaters, so the placer keeps logic out of them
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
soft_blockage [expr {$x_tile_even + $tile_width}] $margin $x_record_odd [expr {$margin + $span}]
soft_blockage [expr {$x_tile_odd + $tile_width}] $margin $x_prior_even [expr {$margin + $span}]
# The 8 um gaps east of each record bank take only repeaters as well. The bank's pins
# face west, so nothing in a gap loads a bank, but in run top-14 the sequencer's row-0
# flops stood in the gap between record bank 1 and tile 1, beside the tiles' spot pins
# on the south edge, at 77% of the rows' area, and the legaliser found no room there
# for the clock tree's and the repair's buffers.
soft_blockage [expr {$x_record_even + $record_width}] $margin $x_tile_even [expr {$margin + $span}]
soft_blockage [expr {$x_record_odd + $record_width}] $margin $x_tile_odd [expr {$margin + $span}]
for {set row 0} {$row < 3} {incr row} {
  set y_channel [expr {$margin + $row * $row_pitch + $macro_height}]
  soft_blockage $x_record_even $y_channel [expr {$x_tile_odd + $tile_width}] [expr {$y_channel + $channel}]
}

# Rows under the macros go, with a 2 um halo, and taps fill the rest
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Ties, one for each load
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

save_stage 2_floorplan
