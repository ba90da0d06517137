# CI checks on a placed database: constraints, macros and supplies

source flow/common.tcl
read_timing_views slow
read_db $::env(STAGE_DB)
source $platform/setRC.tcl
set failures {}

# Constraints that match nothing
sta::redirect_string_begin
read_sdc constraints/$level.func.sdc
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints and other setup gaps
sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
puts $messages
if {$messages ne ""} {
  lappend failures "check_setup: [lindex [split $messages "\n"] 0]"
}

# Macros inside the die, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Macros checked: [llength $macros]"

# Supplies: every supply pin on its net, and the grid reaching every cell once legalised
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$iterm getName] unconnected"
    }
  }
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "CHECK FAIL $failure"
  }
  puts "CHECK FAIL [llength $failures] findings in $::env(STAGE_DB)"
  exit 1
}
puts "CHECK PASS $::env(STAGE_DB)"
