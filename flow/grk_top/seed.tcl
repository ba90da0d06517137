# Starting points for the top's global placement
#
# The placer's own start is a quadratic placement from the core's centre, in which the
# function pipeline, tied to the rest of the design by few nets, sits between the west
# strip and the east column. Spreading then split it: in run top-11, 2,547 of the
# refresh interpolator's 6,226 cells were placed in the east column and in the channels
# beside the tiles, up to 300 um from their operand and result registers, and in run
# top-12, from a netlist with 615 more cells, 1,328 of 6,194 were.
# Here every cell starts in its own strip instead: the delta logic of each row and the
# spot interpolator in the east column beside that row's prior banks, the rest in the
# middle of the west strip, and both calls of global placement skip the quadratic start.
# In a trial on the frozen netlist (a first, wirelength-only call), no cell of the
# refresh interpolator or the exponential unit left the west strip, against 2,275 and
# 3,185 from the placer's own start, and the wirelength was 7% shorter.

proc seed_is_east {name} {
  return [expr {[string match {*u_delta*} $name] || [string match {*u_spot_interp*} $name]}]
}

# Sets each movable standard cell to its strip's starting point and returns their names.
# With a list of names it sets only those cells.
proc seed_cells {{names {}}} {
  set block [ord::get_db_block]
  set record_x {}
  set prior_x {}
  set prior_y {}
  set prior_width 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    switch -- [$master getName] {
      fakeram7_256x256 {
        lappend record_x $x
      }
      fakeram_256x128 {
        lappend prior_x $x
        lappend prior_y [expr {$y + [$master getHeight] / 2}]
        set prior_width [$master getWidth]
      }
    }
  }
  set record_x [lsort -integer -unique $record_x]
  set prior_x [lsort -integer -unique $prior_x]
  set prior_y [lsort -integer -unique $prior_y]
  if {[llength $record_x] != 2 || [llength $prior_x] != 2 || [llength $prior_y] != 4} {
    error "seed: macro columns $record_x, $prior_x and rows $prior_y"
  }
  set west_x [expr {[lindex $record_x 0] / 2}]
  set east_x [expr {([lindex $prior_x 0] + $prior_width + [lindex $prior_x 1]) / 2}]
  set die [$block getDieArea]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

  if {$names eq {}} {
    set insts {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
      }
      lappend insts $inst
    }
  } else {
    # Scan stitching removes the ties that its old wiring used, so a name can be gone
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
  }
  set seeded {}
  set east 0
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {g_row\[(\d)\]\.u_delta} $name -> row]} {
      $inst setLocation $east_x [lindex $prior_y $row]
      incr east
    } elseif {[seed_is_east $name]} {
      $inst setLocation $east_x $middle_y
      incr east
    } else {
      $inst setLocation $west_x $middle_y
    }
    $inst setPlacementStatus PLACED
    lappend seeded $name
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Seed: %d cells at x %.1f um, %d at x %.1f um" [expr {[llength $seeded] - $east}] \
    [expr {$west_x / double($dbu)}] $east [expr {$east_x / double($dbu)}]]
  return $seeded
}
