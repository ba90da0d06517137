# Takes the wires off the nets of the pins listed in OPEN_PINS_FILE (one a line) in
# stage OPEN_PINS_IN and saves the copy as OPEN_PINS_OUT, so that a detailed route
# resumed from it routes those nets from the start. Called by scripts/droute_resume.py
# when the router stops on a pin without access point (DRT-1231).

source flow/common.tcl
read_db $build/$::env(OPEN_PINS_IN).odb
set block [ord::get_db_block]
set handle [open $::env(OPEN_PINS_FILE)]
set pin_names [regexp -all -inline {\S+} [read $handle]]
close $handle
if {[llength $pin_names] == 0} {
  error "open_pins: no pin listed in $::env(OPEN_PINS_FILE)"
}
foreach pin_name $pin_names {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "open_pins: no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "open_pins: pin $pin_name has no net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "OPEN_PINS: [$net getName] of $pin_name to route again"
}
save_stage $::env(OPEN_PINS_OUT)
