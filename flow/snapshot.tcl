# Picture of a placed or routed level, without the supply nets so that the cells and
# signal wires show

source flow/common.tcl
read_db $build/$::env(SNAPSHOT_STAGE).odb

# Cells drop out of the picture above about 0.2 um a pixel, and below 0.1 the file grows
# past a megabyte for the tile, so we stay between the two
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {min(0.19, max(0.1, $width / 1800))}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(SNAPSHOT)
