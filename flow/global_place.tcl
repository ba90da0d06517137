# Global placement, timing driven, with the scan chains stitched on the way

source flow/common.tcl
source flow/port_buffers.tcl
load_stage 4_scan
bar_cells
source flow/$level/pins.tcl

# Synthesis buffers go, the resizer buffers afresh
remove_buffers

# Empty sites on each side of every cell, where the level's settings ask for them
if {[info exists ::env(PLACE_PADDING)]} {
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}

# Starting points, where the level has them, instead of the placer's quadratic start
set initial_place {}
if {[file exists flow/$level/seed.tcl]} {
  source flow/$level/seed.tcl
  set seeded [seed_cells]
  set initial_place {-skip_initial_place}
}

# Rough placement, then pins and scan chains from it
global_placement -skip_io -density $::env(PLACE_DENSITY) {*}$initial_place
place_pins -hor_layers M4 -ver_layers M5
source flow/scan_stitch.tcl

# Port buffers
# buffer_ports leaves out the inputs that case analysis holds, and insert_buffer crashes on
# a net that a port drives, so we put a buffer behind each of those ports by hand.
set held_inputs [dict get {grk_tile {scan_en} grk_top {scan_en test_mode}} $level]
buffer_ports
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port $held_inputs {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffered_net [odb::dbNet_create $block ${port}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  set buffer [odb::dbInst_create $block $buffer_master ${port}_input_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered_net
  set location [$bterm getFirstPinLocation]
  $buffer setLocation [lindex $location 1] [lindex $location 2]
  $buffer setPlacementStatus PLACED
}

# Fanout trees of the held inputs
# Where PLACE_FANOUT_TREE gives a load count and a span (um), a held input with more loads
# than that is split into groups of nearby loads, each on a buffer at its middle, and the
# buffers into groups again until the input buffer drives no more than the count. Design
# repair re-estimates a net's wires whenever one of its loads changes, so the 20,065 scan
# enable pins of the top on one net held the last repair of run top-19's global placement
# for 35 minutes.
if {[info exists ::env(PLACE_FANOUT_TREE)]} {
  lassign $::env(PLACE_FANOUT_TREE) most span_um
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  foreach port $held_inputs {
    set net [$block findNet ${port}_buffered]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set tier 0
    while {[llength $loads] > $most} {
      set groups [leaf_groups $loads $span $most]
      if {[llength $groups] >= [llength $loads]} {
        error "fanout tree of $port: [llength $loads] loads make no smaller groups"
      }
      set inputs {}
      set index 0
      foreach group $groups {
        set name ${port}_tree${tier}_$index
        set group_net [odb::dbNet_create $block $name]
        set tree_buffer [odb::dbInst_create $block $buffer_master $name]
        [$tree_buffer findITerm A] connect $net
        [$tree_buffer findITerm Y] connect $group_net
        foreach load $group {
          $load disconnect
          $load connect $group_net
        }
        place_at_loads $tree_buffer $group
        lappend inputs [$tree_buffer findITerm A]
        incr index
      }
      puts "Fanout tree of $port: tier $tier, [llength $loads] loads on $index buffers"
      set loads $inputs
      set span [expr {$span * 4}]
      incr tier
    }
  }
}
global_connect

# Timing-driven placement and design repair, from the same starting points
if {$initial_place ne {}} {
  seed_cells $seeded
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$initial_place
# Port buffers back at their pins, ahead of design repair
place_port_buffers
estimate_parasitics -placement
# repair_design leaves alone the nets that case analysis holds, so we lift it while the
# scan enable and test mode get their fanout trees
foreach port $held_inputs {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $held_inputs {
  set_case_analysis 0 [get_ports $port]
}

global_connect
report_figures 5_gplace
save_stage 5_gplace
