# Detailed route resumed from a saved route (DROUTE_IN, the top's second session), then
# antenna repair rounds as in flow/detail_route.tcl
#
# The router's own loop would begin again with its three rounds that rip up every net:
# in a second session on the tile they repaired nothing (405 violations before and
# after each), and on the top each of them took over an hour on 14 threads (run
# top-13). So the route runs one round a step. The router does not read the markers
# that the saved route carries, so the first step is a round that routes only what is
# open and finds the violations (rip-up mode 3); the steps after it follow the router's
# own strategy table from its round 3 on (OpenROAD drt, FlexDR strategy()). On the
# tile's database after two rounds, these steps left 405, 7 and then no violations in
# 15 minutes on 6 threads, against 19.1 minutes for its own loop.
#
# A row gives the tile size in global cells, the offset, the maze rounds, the costs of
# violations, markers and fixed shapes in units of the route shape cost (8), the marker
# cost (32) and the shape cost again, the marker decay, and the rip-up mode (0 at
# violations, 1 every net, 2 near violations, 3 open nets only). The router's own loop
# also widens the tiles where a round gains little, which the steps do not.
#
# DROUTE_STEP_SECONDS (0: none) bounds the session's steps in wall-clock time: a
# step starts only if a step as long as the one before it would still end within
# it, and an antenna round only if its first step, as long as the session's first,
# would. A route with violations left is saved all the same
# (its count is in the log and in 9_droute_drc.rpt), so that a working session
# ends with a database; the design must still be fully routed. On the top a round
# that routes open nets takes about 1.5 hours (run top-13), which no stage limit
# would leave room for twice.

source flow/clocked.tcl
load_clocked_stage $::env(DROUTE_IN)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER) -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set resume_rows {
  {7  0  8  1  1   2 0.950 0} {7 -1  8  1  1   2 0.950 0} {7 -2  8  1  1   2 0.950 0}
  {7 -3  8  1  1   2 0.950 0} {7 -4  8  1  1   2 0.950 0} {7 -5  8  1  1   2 0.950 0}
  {7 -6  8  1  1   2 0.950 0} {7  0  8  2  1   3 0.950 0} {7 -1  8  2  1   3 0.950 0}
  {7 -2  8  2  1   3 0.950 0} {7 -3  8  2  1   3 0.950 0} {7 -4  8  2  1   3 0.950 0}
  {7 -5  8  2  1   4 0.950 0} {7 -6  8  2  1   4 0.950 0} {7 -3  8  1  1   4 0.950 1}
  {7  0  8  4  1   4 0.950 0} {7 -1  8  4  1   4 0.950 0} {7 -2  8  4  1  10 0.950 0}
  {7 -3  8  4  1  10 0.950 0} {7 -4  8  4  1  10 0.950 0} {7 -5  8  1  1  10 0.950 2}
  {7 -6  8  4  1  10 0.950 0} {5 -2  8  1  1  10 0.950 1} {7  0  8  8  2  10 0.950 0}
  {7 -1  8  8  2  10 0.950 0} {7 -2  8  8  2  10 0.950 0} {7 -3  8  8  2  10 0.950 0}
  {7 -4  8  1  1  50 0.950 2} {7 -5  8  8  2  50 0.950 0} {7 -6  8  8  2  50 0.950 0}
  {3 -1  8  1  1  50 0.950 1} {7  0  8 16  4  50 0.950 0} {7 -1  8 16  4  50 0.950 0}
  {7 -2  8 16  4  50 0.950 0} {7 -3  8  1  1  50 0.950 2} {7 -4  8 16  4  50 0.950 0}
  {7 -5  8 16  4  50 0.950 0} {7 -6  8 16  4 100 0.990 0} {3 -2  8  1  1 100 0.990 1}
  {7  0 16 16  4 100 0.990 0} {7 -1 16 16  4 100 0.990 0} {7 -2 16  1  1 100 0.990 2}
  {7 -3 16 16  4 100 0.990 0} {7 -4 16 16  4 100 0.990 0} {7 -5 16 16  4 100 0.990 0}
  {7 -6 16 16  4 100 0.990 0} {3  0  8  1  1 100 0.990 1} {7  0 32 32  8 100 0.999 0}
  {7 -1 32  1  1 100 0.999 2} {7 -2 32 32  8 100 0.999 0} {7 -3 32 32  8 100 0.999 0}
  {7 -4 32 32  8 100 0.999 0} {7 -5 32 32  8 100 0.999 0} {7 -6 32 32  8 100 0.999 0}
  {3 -1  8  1  1 100 0.999 1} {7  0 64  1  1 100 0.999 2} {7 -1 64 64 16 100 0.999 0}
  {7 -2 64 64 16 100 0.999 0} {7 -3 64 64 16 100 0.999 0} {7 -4 64 64 16 100 0.999 0}
  {7 -5 64 64 16 100 0.999 0} {7 -6 64 64 16 100 0.999 0}
}

proc marker_count {block} {
  set count 0
  foreach category [$block getMarkerCategories] {
    incr count [llength [$category getMarkers]]
    foreach sub [$category getMarkerCategories] {
      incr count [llength [$sub getMarkers]]
    }
  }
  return $count
}

# One step session: first_rows, then the table's rows in turn until no violation is
# left or the rounds reach DROUTE_END_ITER
proc route_steps {report first_rows} {
  global resume_rows
  detailed_route -single_step_dr -output_drc $report -or_seed 42 -verbose 1
  set round 0
  set last 0
  foreach row [concat $first_rows $resume_rows] {
    if {$round > $::env(DROUTE_END_ITER)} {
      break
    }
    if {![within_budget $last]} {
      puts "DROUTE_RESUME step budget spent after step [expr {$round - 1}]"
      break
    }
    lassign $row size offset maze drc_cost marker_cost fixed_cost decay mode
    set start [clock seconds]
    drt::step_dr $size $offset $maze [expr {$drc_cost * 8}] [expr {$marker_cost * 32}] \
      [expr {$fixed_cost * 8}] $decay $mode 0
    set left [drt::detailed_route_num_drvs]
    set last [expr {[clock seconds] - $start}]
    puts "DROUTE_RESUME step $round (mode $mode): $left violations, $last s"
    if {$round == 0 && ![info exists ::open_seconds]} {
      set ::open_seconds $last
    }
    incr round
    if {$left == 0} {
      break
    }
  }
  drt::step_end
}

# Whether a step of the given length would still end within the budget
set session_start [clock seconds]
proc within_budget {step_seconds} {
  global session_start
  set budget $::env(DROUTE_STEP_SECONDS)
  if {$budget <= 0} {
    return 1
  }
  return [expr {[clock seconds] + $step_seconds - $session_start < $budget}]
}

puts "DROUTE_RESUME [marker_count $block] violation markers saved in $::env(DROUTE_IN)"
set open_row {7 0 3 1 0 1 0.950 3}
set report $build/9_droute_drc.rpt
route_steps $report [list $open_row]

# Antenna repair leaves the diodes' wires open, which the first step routes
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  if {![within_budget $open_seconds]} {
    puts "DROUTE_RESUME step budget spent: antenna repair left out"
    break
  }
  repair_antennas
  route_steps $report [list $open_row]
  incr rounds
}
check_antennas -report_file $build/9_droute_antennas.rpt
if {![design_is_routed]} {
  error "detail_route_resume: nets are left unrouted"
}
save_stage 9_droute
