# Pin sides of the top, placed against the macros they serve

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# Ticks in the middle of the west edge, beside the function pipeline
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {tick_*} -region "left:[expr {$middle - 40}]-[expr {$middle + 40}]"

# Each Greek stream on the east edge beside its row's delta strip, below the keep-out
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rows [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
  }
}
set rows [lsort -real -unique $rows]
for {set stream 0} {$stream < 4} {incr stream} {
  set bottom [lindex $rows $stream]
  set top [expr {min($bottom + 84.0, $die_height - 32.0)}]
  set_io_pin_constraint -pin_names "greek${stream}_*" -region "right:$bottom-$top"
}

# APB at the south-west corner, by the APB registers; clocks, resets and scan along the
# south edge. Scan stays under the tiles, whose chain ends it serves. Under the east
# column (run top-15's first placement) the north tiles' scan_out wires ran 130 to
# 200 um further, and scan_out[13] missed its 550 ps budget by 325 ps after global
# placement.
set_io_pin_constraint -pin_names {apb_* pclk presetn} -region "bottom:0-60"
set_io_pin_constraint -pin_names {clk_core rst_core_n} -region "bottom:60-100"
set_io_pin_constraint -pin_names {scan_* test_mode} -region "bottom:100-[expr {$die_width - 60}]"
