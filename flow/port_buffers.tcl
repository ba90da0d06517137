# Port buffers: the buffer that drives an output port alone, or that an input port
# drives alone, found by connection
#
# A level's Liberty abstract keeps only the pin capacitance of the port's net, so any
# wire between a port buffer and its pin is timed by neither level. In run tile-7 the
# timing-driven placement had pulled scan_out[1]'s buffer to the last flop of its
# chain, 144.8 um of route from the pin, and flat timing missed by 38.1 ps where the
# top's own run passed (run top-13). The buffers go back to their pins after the last
# global placement and stay there from the first legalisation on, so that the long
# wire lies inside the level and its repair covers it.

# {inst iterm bterm} of each port buffer
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    # One cell a corner where several are loaded
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      continue
    }
    set direction [$bterm getIoType]
    if {($direction eq "OUTPUT" && [$iterm isOutputSignal]) || ($direction eq "INPUT" && [$iterm isInputSignal])} {
      lappend found [list $inst $iterm $bterm]
    }
  }
  return $found
}

# Each port buffer inside the core, beside its pin; the legaliser settles them
proc place_port_buffers {} {
  set core [[ord::get_db_block] getCoreArea]
  set count 0
  foreach entry [port_buffers] {
    lassign $entry inst iterm bterm
    lassign [$bterm getFirstPinLocation] found px py
    set master [$inst getMaster]
    set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "Port buffers: $count placed at their pins"
}

# FIRM once legalised, since the legaliser takes FIRM cells as fixed and the resizer
# leaves them alone. The port nets are dont_touch: otherwise hold repair puts its
# buffers between an input port and its buffer, and the first of them stood up to
# 9.7 um from the pin (run tile-8's first pass).
proc hold_port_buffers {} {
  set count 0
  foreach entry [port_buffers] {
    lassign $entry inst iterm bterm
    $inst setPlacementStatus FIRM
    [$bterm getNet] setDoNotTouch 1
    incr count
  }
  puts "Port buffers: $count held FIRM, their port nets dont_touch"
}

# The farthest port buffers from their pins, and how many stand over 5 um away
proc report_port_buffers {{count 5}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach entry [port_buffers] {
    lassign $entry inst iterm bterm
    lassign [$bterm getFirstPinLocation] found px py
    lassign [$iterm getAvgXY] found ix iy
    lappend rows [list [expr {(abs($ix - $px) + abs($iy - $py)) / double($dbu)}] [$bterm getName] [$inst getName]]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set far 0
  foreach row $rows {
    if {[lindex $row 0] > 5.0} {
      incr far
    }
  }
  puts "Port buffers: [llength $rows], $far over 5 um from their pins"
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts [format "Port buffers: %-18s %-22s %.1f um" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
  }
}
