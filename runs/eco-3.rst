eco-3: a clean detailed route for the hold ECO on a copy of the tile
====================================================================

The hold ECO (flow/eco.tcl) was run again on the scratch copy of the tile's
detailed route (run tile-7). It puts 183 BUFx2_ASAP7_75t_L buffers in front of
the flops that miss hold at the fast corner and routes 366 nets again. In run
eco-2 its first detailed route stopped in the third round with DRT-1231 on
``t2_hold[16]$_DFF_P_/SE``. The script then took the wires off that pin's net
(net1722) and routed again in the same session, and that route ended its 64
rounds with 23 violations. Of these, 16 were M2 shorts and 2 were M3 shorts
between a new buffer's net and a neighbouring net::

    violation type: Short
        srcs: net:net2558 net:net4338
        bbox = (41.5750, 42.9660) - (41.6120, 42.9840) on Layer M2

Taking the wires off both nets and routing again
------------------------------------------------

We first added a bounded loop to the script. After the route it read the
violations from 10_eco_drc.rpt, took the wires off every net named in them
(37 nets, the supply nets left alone) and routed again, up to three times. The
first of these routes ended with the same 23 violations, and its report matched
the previous one line for line. We stopped the run there, since the next rounds
would have started from the same state.

Cause
-----

The 23 violations are not in the database. The router keeps its own copy of the
design between ``detailed_route`` calls in one session. A later call reads the
database again only for nets whose wires were removed, and it keeps the
violation markers of the earlier call. The first route had exactly these 23
violations after its second round (the same counts per type and layer), and
every later route started from them before it had routed anything::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 23 violations.

No worker cleared them. From the fifth round on, every round took no time at
all. The shapes named in the markers are not in the saved database either. The
short above lies on net2558's M2 wire of the routed tile (from x = 40.833 to
41.805 um on y = 42.975 um), which the ECO route had replaced with an M4 detour.
In the saved database the two nets' M2 ends are 90 nm apart.

We checked the saved database of eco-2 with ``drt::check_drc`` in a new session.
That check also reports markers on the untouched routed tile, which the router's
own route counts as clean, so we compared the two. It found no shorts, and
besides the tile's markers only 6 more, each on a single net on M3.

So a second detailed route in the same session cannot come out clean once a
route has stopped with violations, and ripping nets up does not change that.

Fix
---

The script now runs one detailed route and no retry after a failure. The net of
each pin listed in ``ECO_OPEN_PINS`` loses its wires before the route, so the
router routes it from the start rather than ripping it up later. The router
stopped on ``t2_hold[16]$_DFF_P_/SE`` in every route that ripped up net1722,
with or without the ECO (run eco-2). We could not find such pins automatically. Pin access in a
new session gives every pin of the tile a preferred access point, that one
included. We tried running ``pin_access`` before the route and opening every net
with a pin that has no access point, and it found none.

This run passed ``ECO_OPEN_PINS='t2_hold\[16\]$_DFF_P_/SE'`` in the environment.
The route went through without a stop, with 345, 25, 22 and 0 violations after
its first four rounds, every net routed and no antenna violations. The stage's
figures:

=====================  ========
Figure                 Value
=====================  ========
hold_wns_ps            10.0
setup_wns_ps           82.4
setup_tns_ps           0.0
cells                  27,793
utilization_pct        65.4
=====================  ========

The same ``drt::check_drc`` in a new session found the same markers on this
database as on eco-2's (the tile's markers and the same 6 more), and no shorts.

==========================================================  ==========  ======  ===============
Detailed route on the tile copy with 183 buffers            Violations  Routed  Ended by
==========================================================  ==========  ======  ===============
first route                                                 23          no      DRT-1231
second route, net1722 open (eco-2)                          23          yes     64 rounds
third route, the 37 nets of the violations open             23          yes     64 rounds
one route, net1722 open before it (this script)             0           yes     fourth round
==========================================================  ==========  ======  ===============

Open points
-----------

- ``ECO_OPEN_PINS`` is not set anywhere in the flow yet. It belongs in
  flow/grk_tile/route.mk if the stage goes into the tile's chain. The comment on
  the 10_eco target in the Makefile still cites the 23 violations.
- If the router stops on another pin, the stage now fails at the route, and the
  pin has to be added to ``ECO_OPEN_PINS``.
- The 6 extra markers of ``drt::check_drc`` were not explained. Four are on a net
  that the ECO route changed, and two are on nets that it left alone. Sign-off's
  DRC was not run on the ECO database.
- The trial with the rip-up loop ran under a 90-minute time-out instead of 60,
  since each route adds about 12 minutes, and its second and third rounds were
  not run. The ``pin_access`` trial was stopped once it had found no pins, so we
  do not know whether pin access before the route changes where the router
  stops.
- Only the tile copy was run. The top was not tried.

Every run and check used 3 threads. The run with the fix took 26 minutes. Logs
of these runs are not kept.
