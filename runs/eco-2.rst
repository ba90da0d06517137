eco-2: the hold ECO's detailed route on a copy of the tile
==========================================================

In run eco-1 the hold ECO (flow/eco.tcl) put 183 buffers into a scratch copy of
the tile's detailed route (run tile-7), and its detailed route then stopped in
the third round with DRT-1231 on a flop's scan enable pin, with 87 violations
left. We took that for the new buffers' doing and tried two fixes on the same
copy: an empty site on either side of each new buffer, and a second route
after taking the wires off the net of the pin that had lost its access.

Neither helped. With the padding, the route stopped on the same pin
(``t2_hold[16]$_DFF_P_/SE``) in the same round. The second route went through,
but it ended its 64 rounds with 88 violations and open nets. Nearly all of the
violations were spacing between clock nets and the supply rails on M1 and M2::

    78 Metal Spacing   (srcs: net:clknet_0_clk_spot net:VDD, ...)
     6 Lef58EolKeepOut
     2 Lef58SpacingEndOfLine
     2 Short

So we ran the detailed router on the untouched routed copy, with no ECO at all.
It found 76 violations before its first round and stopped with the same
DRT-1231 in its third round, and running pin access again first changed
nothing. The routed tile has no violations in its own detailed route and
passes sign-off's DRC, so the router reads the routed database differently in
a new session. The clock nets carry the tree's non-default rule (double
spacing), and with that rule taken off the 21 clock nets, the same route found
no violations and every net routed.

flow/eco.tcl therefore clears the rule before its detailed route. The clock
wires keep the spacing that they were routed with, and a clock net that the ECO
routes again gets the default rule.

With the rule cleared, the ECO's route ended without violations but left the
183 new nets between each buffer and its flop open: the buffers were inserted
after the session's global route, so their nets had no guides. The edits now sit
between ``global_route -start_incremental`` and ``-end_incremental``, which gives
them guides. With that, the route stopped once more with DRT-1231 on the same
scan enable pin, in its third round, so the script takes the wires off that
pin's net and routes again, as its earlier version did. The second route placed
every net and ended its 64 rounds with 23 violations, 18 of them M2 shorts
between a new buffer's net and a neighbouring net::

    violation type: Short  srcs: net:net2558 net:net4338  (41.575, 42.966) on Layer M2
    violation type: Short  srcs: net:net1665 net:net4398  (18.679, 33.516) on Layer M2

Hold came out at +10.0 ps, the margin asked for, and setup unchanged at
+82.4 ps, on the flow's own figures.

==========================================  ==========  ======  ================
Detailed route on the routed tile copy      Violations  Routed  Ended by
==========================================  ==========  ======  ================
no ECO, rule kept                           76          no      DRT-1231
no ECO, pin access run again                76          no      stopped by hand
no ECO, rule cleared                        0           yes     done
183 buffers, padding, second route          88          no      open nets
183 buffers, rule cleared                   0           no      open nets
183 buffers, rule cleared, guides, retry    23          yes     64 rounds
==========================================  ==========  ======  ================

The stage now fails when its route leaves violations, and it saves the database
as 10_eco_dirty.odb for a look. That check fails on this run's report (23
violations) and passes on an empty one. The stage is still not in the chain to
fill. The next thing to try is to take the wires off both nets of every
violation and route once more, since 64 rounds left those shorts in place. Threads: 4, and 3 in the last run. Logs of these runs are not
kept.
