# Clock tree, then setup and hold repair against the built tree
#
# The tree runs on M5 with BUFx12 at the root, and its leaf clusters stay under the
# fanout limit of 24. At the top the SRAM clock pins are taken off the net while the
# tree is built, since the builder puts them on a macro tree of their own that arrives
# long before the registers; they are hung back on the register tree's nearest leaf
# buffers afterwards.
#
# Scan enable is held at 0 by the functional SDC. Where HOLD_REPAIR_SHIFT is set we lift
# it for hold repair, so that the shift paths from each flop to the next get their hold
# buffers too.

source flow/clocked.tcl
read_timing_corners
read_db $build/6_dplace.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_clock_wires
bar_cells

# The tree's legalisations keep the placement's padding, as every later stage does
# (flow/clocked.tcl). Without it, in run top-11, 20,260 pairs of neighbours abutted
# after the tree, none after detailed placement.
if {[info exists ::env(PLACE_PADDING)]} {
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins, taken off while the tree is built
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $sram_clock_pins] SRAM clock pins held off the tree"

set cluster_size $::env(CTS_CLUSTER_SIZE)
set cluster_diameter $::env(CTS_CLUSTER_DIAMETER)
set tree_options {}
if {[info exists ::env(CTS_UNBALANCE_RATIO)]} {
  lappend tree_options -clustering_unbalance_ratio $::env(CTS_UNBALANCE_RATIO)
}
if {[info exists ::env(CTS_APPLY_NDR)]} {
  lappend tree_options -apply_ndr $::env(CTS_APPLY_NDR)
}
set_routing_layers -clock M4-M5 -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L {*}$tree_options \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets

# Leaf buffers stand with their registers. Where CTS_LEAF_SPAN (um) is set, a leaf net
# whose loads spread wider than that, or that has more than the fanout limit of 24, is
# split by halves along its longer side, each half on a twin of the leaf buffer, and
# every leaf buffer goes to the middle of its own loads. In run top-17 the builder had put the leaf buffers of delta row 3's result
# tree at their gate, and a leaf net there ran 90 um to its 14 registers: 267.2 ps of
# clock slew at TT on the routed top, against sign-off's 60 ps. The bank write trees'
# leaves spanned up to 88 um (252.6 ps).
if {[info exists ::env(CTS_LEAF_SPAN)]} {
  set span [expr {round($::env(CTS_LEAF_SPAN) * $dbu)}]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  set split 0
  set twins 0
  foreach inst $leaves {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clkbuf* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
      lappend loads $iterm
    }
    if {!$leaf || [llength $loads] == 0} continue
    set groups [leaf_groups $loads $span 24]
    place_at_loads $inst [lindex $groups 0]
    incr moved
    if {[llength $groups] == 1} continue
    incr split
    set input [[$inst findITerm A] getNet]
    set share 0
    foreach group [lrange $groups 1 end] {
      incr share
      set twin_net [odb::dbNet_create $block [$net getName]_near$share]
      $twin_net setSigType CLOCK
      set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_near$share]
      [$twin findITerm A] connect $input
      [$twin findITerm Y] connect $twin_net
      foreach load $group {
        $load disconnect
        $load connect $twin_net
      }
      place_at_loads $twin $group
      incr twins
    }
  }
  puts "Clock tree: $moved leaf buffers at the middle of their loads, $split leaf nets over [expr {$span / double($dbu)}] um split by $twins twins"
}

# Each SRAM clock pin joins the nearest leaf net of its own clock's register tree, and the
# long leaf wires that this leaves get their buffers. Leaves that clock a tile are part of
# the builder's macro tree, which arrives early for the tiles' own insertion delay, and
# are passed over. Where CTS_SRAM_BUFFER names a buffer, the SRAM takes one of its own
# beside its clock pin, fed beside the leaf buffer from the leaf's input net: in run
# top-17 the leaf nets ran up to 168.7 um to the SRAM pins, with up to 309.3 ps of clock
# slew at TT on the routed top.
proc drives_block {inst} {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

if {[llength $sram_clock_pins] > 0} {
  set sram_buffer ""
  if {[info exists ::env(CTS_SRAM_BUFFER)]} {
    set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
  }
  foreach entry $sram_clock_pins {
    lassign $entry iterm net_name
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
      regsub {_near\d+$} [$inst getName] {} name
      if {![string match clkbuf_leaf_* $name] || ![regexp {^clkbuf_leaf_\d+_(.*)$} $name -> root] || $root ne $net_name} continue
      if {$sram_buffer ne "" && [drives_block $inst]} continue
      lassign [$inst getLocation] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock tree: no leaf buffer of $net_name for [[$iterm getInst] getName]"
    }
    set sram [[$iterm getInst] getName]
    if {$sram_buffer eq ""} {
      $iterm connect [[$best findITerm Y] getNet]
      puts [format "Clock tree: %s clk on %s, %.1f um away" $sram [[[$best findITerm Y] getNet] getName] [expr {$best_distance / double($dbu)}]]
    } else {
      set own_net [odb::dbNet_create $block clknet_sram_[string map {/ _} $sram]]
      $own_net setSigType CLOCK
      set own [odb::dbInst_create $block $sram_buffer clkbuf_sram_[string map {/ _} $sram]]
      [$own findITerm A] connect [[$best findITerm A] getNet]
      [$own findITerm Y] connect $own_net
      $iterm connect $own_net
      $own setLocation [expr {$px - [$sram_buffer getWidth] - $dbu}] [expr {$py - [$sram_buffer getHeight] / 2}]
      $own setPlacementStatus PLACED
      puts [format "Clock tree: %s clk on its own %s beside %s, %.1f um away" $sram [$sram_buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
}
if {[llength $sram_clock_pins] > 0 || [info exists ::env(CTS_LEAF_SPAN)]} {
  estimate_parasitics -placement
  repair_clock_nets
}

# The builder's branch buffers can drive more loads than the fanout limit. Such a
# buffer gets twins on the same input, and each takes an equal share of its loads,
# in order of x.
set fanout_limit 24
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set inst [$driver getInst]
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  set count [llength $loads]
  set shares [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  lassign [$inst getLocation] x y
  for {set share 1} {$share < $shares} {incr share} {
    set suffix [expr {$share == 1 ? "_twin" : "_twin$share"}]
    set twin_net [odb::dbNet_create $block [$net getName]$suffix]
    $twin_net setSigType CLOCK
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set first [expr {$share * $count / $shares}]
    set last [expr {($share + 1) * $count / $shares - 1}]
    set share_loads [lrange $loads $first $last]
    foreach load $share_loads {
      $load disconnect
      $load connect $twin_net
    }
    if {[info exists ::env(CTS_TWIN_AT_LOADS)]} {
      set sum_x 0
      set sum_y 0
      foreach load $share_loads {
        lassign [$load getAvgXY] found load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
      }
      $twin setLocation [expr {$sum_x / [llength $share_loads]}] [expr {$sum_y / [llength $share_loads]}]
    } else {
      $twin setLocation $x $y
    }
    $twin setPlacementStatus PLACED
  }
  puts "Clock tree: [$inst getName] drove $count loads; now [expr {$shares - 1}] twins share them"
}

# Small subtrees behind the clock gates get the builder's strongest buffer at their
# root and leaves. Where CTS_SMALL_NET_BUFFER is set, a clock buffer whose net spans
# under 30 um with at most 12 loads takes that smaller cell instead. In run top-13 the
# refresh queue's 48 entries held 433 such BUFx12, and the detailed router met a
# violation at 29% of the BUFx12 in the west strip.
if {[info exists ::env(CTS_SMALL_NET_BUFFER)]} {
  set small_master [[ord::get_db] findMaster $::env(CTS_SMALL_NET_BUFFER)]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
    set net [[$inst findITerm Y] getNet]
    set loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      lappend xs $px
      lappend ys $py
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {$loads <= 12 && $span < 30.0} {
      $inst swapMaster $small_master
      incr resized
    }
  }
  puts "Clock tree: $resized buffers of small nets take $::env(CTS_SMALL_NET_BUFFER)"
}

# The port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_clock_wires
estimate_parasitics -placement
detailed_placement

report_clock_skew
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# Setup, then hold with the scan enable free
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS) -verbose
if {$::env(HOLD_REPAIR_SHIFT)} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set_case_analysis 0 [get_ports scan_en]

# Where DPL_MAX_DISPLACEMENT is set (x and y in um), the legaliser may move a cell further
# than its default window of 500 sites and 100 rows. In run top-14 the hold buffers filled
# the rows at the top's south edge beside the scan ports, and nine cells found no site
# within the default window.
set legalise_options {}
if {[info exists ::env(DPL_MAX_DISPLACEMENT)]} {
  lappend legalise_options -max_displacement $::env(DPL_MAX_DISPLACEMENT)
}
detailed_placement {*}$legalise_options
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_figures 7_cts
save_stage 7_cts
