top-18: the top from synthesis with the scan outputs' budgets by mode
====================================================================

Run top-18 builds the top from synthesis at commit 9c9b3e2 (RTL of dd336db), the
first top run whose every stage has the scan outputs' budgets by mode (100 ps in the
functional mode, 550 ps in shift). It was started by `make signoff-top` with
`RECORD=--record`; the tile is run tile-8's (its stages were current, and its repair
stage ran again on the new flow/repair.tcl and copied its route through unchanged).
Threads: 8 for every stage up to the global route.

Synthesis and placement
-----------------------

Synthesis gives 93,644 cells, as in top-17. Global placement took 66 minutes
(top-17: 40; a route of 6 threads ran beside it) and detailed placement 2, for
the same cell count::

    Stage      Setup (ps)  TNS (ps)  Hold (ps)  Cells     Utilization
    5_gplace   -56.4       -232.0    +8.7       100,984   65.0%
    6_dplace   -23.8       -23.8     +8.7       100,979   65.0%

On the placement's estimate the scan outputs now pass in the functional mode
(top-17: -108.8 ps at 6_dplace, with 550 ps there).

Clock tree and the first global route
-------------------------------------

The clock tree stage (18 minutes) ended with setup -112.3 ps (TNS -157.3 ps) and
hold -12.7 ps, on 117,685 cells at 66.1%. Its hold repair found 5,652 endpoints and
reported 13,308 hold buffers inserted.

The global route then failed after its 20 extra rounds, with 46 units of overflow
left on M6 and 2,122,172 um of wire (top-17: none, 2,002,664 um)::

    M6             2759301        639138           23.16%             1 /  0 / 46
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage stopped as it should, 31 minutes in, and make stopped with it.

The clock tree against the clocks check
---------------------------------------

Sign-off's clocks check holds the clock slew at every clock pin to 60 ps at TT, and
run top-13 broke it at 569 of 19,588 pins. Top-17's routed database, with its
extracted parasitics at TT, still had 117 clock pins over 60 ps on 27 nets. Their
causes, from the nets' loads and drivers:

- The SRAM clock pins hung on the nearest leaf net of the register tree, 14.7 to
  168.7 um from its buffer: up to 309.3 ps at record SRAM 1.
- The builder had put the leaf buffers of gated subtrees at their gate. A leaf net of
  delta row 3's result tree ran from its buffer at x = 230 um to its 14 registers at
  x = 317 to 328 um (267.2 ps); the bank write trees' leaves spread up to 88 um
  (252.6 ps at bank 3).
- Leaves of the builder's macro tree joined tiles 100 um apart (142.4 ps at tile 3's
  clock pin).

flow/cts.tcl now, at the top (flow/grk_top/route.mk), puts every leaf buffer at the
middle of its loads, and splits a leaf net whose loads spread wider than 40 um
(width plus height) or number more than 24 by halves along its longer side, each half
on a twin of the leaf buffer. Each SRAM's clock pin takes a BUFx4 of its own beside
it, fed from the input net of the nearest leaf buffer of the register tree, with the
macro tree's leaves passed over. The long input wires that this leaves get their
buffers from the builder's clock net repair. The tile's path through the script is
unchanged.

The new tree was built from top-18's detailed placement in a separate build folder
(2 threads), without the 24-load split, and both trees were routed globally without
any repair, with the global route's own settings; timing is on the router's
parasitics, and the clock slew at TT on the same parasitics written as SPEF:

    ========================================  ==================  ==================
    Global route of the tree, no repair       Stock tree          Leaves at loads
    ========================================  ==================  ==================
    Hold buffers of the tree stage            13,308              9,167
    Cells after the tree stage                117,685             115,261
    Overflow after 20 extra rounds            46 (M6)             none
    Setup at SS                               -296.0 ps           -280.9 ps
    Setup endpoints under 0                   233                 295
    Hold at SS / FF                           -62.9 / -90.1 ps    -43.4 / -52.2 ps
    Hold endpoints under 0, shift included    596 (-7,702.0 ps)   796 (-10,517.4 ps)
    Clock pins over 60 ps at TT               109 on 24 nets      2 on 2 nets
    Worst clock slew at TT                    465.2 ps (SRAM)     126.9 ps
    ========================================  ==================  ==================

The worst remaining slew was at a twin of the fanout step on bank 7's write tree,
which splits its loads by count in order of x, so one twin's loads stood far apart;
the leaf step now also splits any leaf over 24 loads, by place, before the fanout
step. The new tree gives more hold endpoints under zero at global route, but the
worst of them are 20 and 38 ps better, and the tree stage's hold repair needed a
third fewer buffers. The tree change went into the flow (commit 0019925), and the
top runs again from its clock tree.

Clock tree again, and the global route
--------------------------------------

The top's tree was built again from top-18's detailed placement with commit
0019925, 8 threads, in 16 minutes. The leaf step moved 1,666 leaf buffers and split
121 leaf nets by 156 twins. The SRAMs' own buffers stand 17.1 to 117.1 um from the
leaf buffer beside which they are fed (record SRAM 3 the farthest). After the tree
and its repairs, setup is -157.7 ps (TNS -205.1 ps, the refresh queue's match and
entry enables before the global route's repair) and hold -27.6 ps, with 9,141 hold
buffers for 5,370 endpoints, on 115,235 cells at 66.0%.

The global route needed 14 of its 20 extra rounds and ended with no overflow, 18.6
minutes in, on 2,116,734 um of wire. Before repair, on the router's parasitics,
setup is -305.8 ps and hold -60.4 ps.

Design repair fixed 1,195 slew violations with 1,405 buffers and 363 resized cells,
and gave no port buffer a new master. Setup repair left one endpoint failing
(-156.8 ps, see below). Hold repair found 1,703 endpoints. Its worst stayed at
-22.9 ps (a scan hop into bank 7's write_record[161]) from the start, and its total
at -160.1 ps from iteration 480 to 1,600 while it inserted about 1,100 more
buffers; it then ended with every endpoint met (+10.0 ps on its own estimate) and
1,993 hold buffers. The incremental routes left no overflow and the antenna check
no violation. The stage took 128 minutes (top-17: 126), about 60 of them in hold
repair. On the router's parasitics at its end::

    Stage              Setup (ps)  TNS (ps)  Hold (ps)  Cells     Utilization
    7_cts              -157.7      -205.1    -27.6      115,235   66.0%
    8_groute           -156.8      -173.4    -1.2       118,637   66.3%

The detailed route started from it at 08:10, on 14 threads.

The tile's stages from the clock tree were made again for the new flow/cts.tcl:
its tree database came out byte for byte as before, so its global and detailed
routes were not redone; its repair copied the route through, and its final
database, netlist, abstract and views are run tile-8's (the GDS differs only in
its date records, the SPEF in its date line).

CI (.ci/run with an empty HOME) passed at commit e7d99c9 in 14 minutes.

Changes for the next top run
----------------------------

The global route's setup repair left one endpoint failing, at -156.8 ps: scan_in[10]
into u_refresh_queue/match[41]'s scan input, in the functional mode. Chain 10 begins
in the refresh queue, about 300 um of route from its pin, through a port buffer and
four repeaters (536 ps of wire and cells), against the input's 400 ps budget. In the
functional mode scan_en holds every scan multiplexer on its functional input, as it
does for the scan outputs, whose budget was split by mode for the same reason (run
top-17). The scan inputs now have 100 ps in the functional mode and the tester's
400 ps in shift (constraints/grk_top.func.sdc and grk_top.shift.sdc,
signoff/grk_top.toml, doc/integration.rst; commit 0f375b5). Sign-off's early run on
the top's netlist passes with them (sdc 23 of 23, constrained 19 of 19, exceptions
3 of 3).

The run budget: top-18's stages took 6 minutes of synthesis, 66 of global
placement, 2 of detailed placement, 16 of clock tree and about 100 of global route
with its repairs, before the detailed route. In `make signoff` the top's floorplan
also waited for the tile's whole run, about 70 minutes, since it read the tile's
abstract from the tile's build. The top's stages now read the tile's committed
hand-off views (handoff/grk_tile, with the TT view added), which the tile's sign-off
holds equal to its own build, and `make signoff` runs the tile's whole run beside the
top's stages, then the top's sign-off on 12 jobs (the tile's on 6), the checks on
both routed levels and flat timing (commit ddc16fe). The top's floorplan from the
committed views is byte for byte the one from the tile's build, and the early run
above found the tile's Liberty there.

CI (.ci/run with an empty HOME) passed at commit 626bad4, with the changes above, in
18 minutes beside the detailed route; its early sign-off of the top now finds the
tile's Liberty (constrained 19 of 19 items, against 12 without it).

Detailed route, stopped at the session's end
--------------------------------------------

The detailed route (14 threads, from 08:10) gave 38,399 violations after round 0
(30.8 minutes; top-17: 35,961 in 21.4), 6,499 after round 1 (28.3 minutes), then
5,309, 550, 137, 75, 51 and 51. It was stopped by hand at the end of the working
session, 1 hour 42 minutes in, in its eighth round, at a peak of 21.2 GB; it saved no
database. A CI run beside it took about 3 of the 15 cores during rounds 0 and 1.
Repair, fill, GDS, views and sign-off did not run on top-18. Its stages were built
with the flow of 8f79ea3, before the scan inputs' budgets and the committed tile
views, so the next top run starts from synthesis.
