top-17: the top from synthesis with the queue's merge check ahead of the grant
===============================================================================

Run top-17 builds the top from synthesis at commit dd336db, the first top run with
the refresh queue's merge check ahead of the grant and its registered backlog flags
(review rows L6 and L10), on the flow of top-16. The tile is run tile-8's. Threads:
8 for every stage up to the global route.

Synthesis and placement
-----------------------

Synthesis gives 93,644 cells (top-16: 93,235) in 7 minutes. Global placement took
40 minutes (top-16: about 70) and detailed placement 5. After global placement
setup is -132.5 ps with a TNS of only -252.8 ps (top-16: -167.2 ps and -14,213.1 ps),
on 99,112 cells at 64.6% utilization, hold +8.9 ps. After detailed placement three
endpoints fail, all of them scan outputs of the north tiles' chains::

    scan_out[13] (output)                               -108.8 (VIOLATED)
    scan_out[12] (output)                                -53.9 (VIOLATED)
    scan_out[15] (output)                                -28.1 (VIOLATED)
    u_refresh_queue/g_entry[42].vol_open$_SDFF_PN0_/D      5.2 (MET)

The queue's entry enables, which missed by 103.5 ps in run top-15 and by 119.5 ps
in top-16, now pass on the placement's estimate with ideal clocks.

Clock tree
----------

After the tree and its repairs setup is -128.9 ps (TNS -303.8 ps) and hold -17.1 ps,
with 5,313 hold buffers (top-13: 5,149; top-14: 6,635) and 114,573 cells at 65.7%.
The worst setup paths are again the scan outputs, then a multiplier of the spot
interpolator (-32.6 ps) and the queue's entry enables (-28.5 ps), which the global
route's repair has still to take. The worst hold path is a shift hop between two
registers of record bank 1 whose clocks arrive 125 ps apart.

Tile 6's clock pin sees 534.1 ps of insertion delay against 707.0 ps at the mean of
the port registers, as the tiles' trunk is meant to, and its `scan_out[1]` arrives
438.6 ps later. From there to the port the route runs about 300 um down the west
strip through three BUFx12f, since no cell stands over the tiles or the banks, and
takes 283 ps. Only about 155 ps were left within 550 ps of output delay, so the path
cannot meet that budget even on a straight wire.

The scan outputs carry test data only in the shift mode, where the clocks run at
10 ns. In the functional mode each shows the last register of its chain, which
nothing samples. The scan outputs' budget is therefore set by mode: the tester's
550 ps in the shift mode and 100 ps, left for the chip's test multiplexer, in the
functional mode (constraints/grk_top.func.sdc, signoff/grk_top.toml, and the table
in doc/integration.rst). Sign-off's early run on this synthesis passes its sdc,
constrained and exceptions checks with it. The first try, 0 ps in the functional
mode, failed the sdc check, which asks for a maximum above 0.

Global route
------------

The router's first pass ended with no overflow after 18 extra rounds (28 minutes).
On its parasitics, before repair, setup was -343.6 ps and hold -114.6 ps (top-14:
-379.1 ps and -126.4 ps). Design repair then stopped on a port buffer::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output820/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net819

The port buffers are dont_touch from detailed placement on (flow/grk_top/route.mk),
so that setup repair cannot widen them where they stand, and repair_design does not
skip a net whose load is dont_touch. Design repair now releases the dont_touch cells
while it runs and puts back any master that it changed (flow/clocked.tcl, used by
the global route and by stage 10_repair). A trial on the tile's tree database with
twenty port buffers held and one widened inside the repair gave the buffer its
master back and the flag again. On the tile no cell is dont_touch, so its stages do
not change.

The global route ran again from the tree's database with that fix and with the scan
outputs' new budgets. The stages before it were built with the old budgets, so
this run mixes the two, and the next top run starts from synthesis again.

The second global route is the first's again (no overflow after 18 extra rounds,
23 minutes; 2,002,664 um of wire, usage 29.7% on M2, 34.7% on M3 and at most 24% on
M4 to M7). Before repair, with the new budgets, setup was -503.1 ps and hold
-117.0 ps. The setup paths run from the record banks' readback flags to the command
block's read data in the west strip, on wires that the placement's estimate had
not buffered (a BUFx3 driving 65.6 fF, 562.5 ps to the next cell); the hold paths
run from tile 6's results into delta row 3's result registers::

    u_command/cmd_read_data[181]$_DFFE_PP_/D                -503.1 (VIOLATED)
    u_command/cmd_read_data[252]$_DFFE_PP_/D                -258.1 (VIOLATED)
    g_row[3].u_delta/g_tile[0].result_q[60]$_DFF_P_/D        -117.0 (hold, FF)
    g_bank[5].u_bank/write_record[10]$_DFF_P_/SI             -102.3 (hold, FF)

Design repair released the 735 port buffers, repaired 1,230 slew violations with
1,434 buffers and 451 resized cells, and gave no port buffer a new master. Setup
repair then took all 198 failing endpoints to +0.025 ps, the first top run whose
setup is met on the global route's parasitics (top-13: -10.6 ps, top-14: -19.6 ps).

Hold repair found 1,001 failing endpoints. For its first thousand iterations its
worst stayed between -91.2 and -85.3 ps on delta row 3's result registers, and over
one stretch of 130 iterations it inserted 140 buffers for 0.4 ps of TNS::

       350 |       0 |     719 |            0 |    +0.1% | -91.247 | -2351.719 | g_row[3].u_delta/g_tile[0].result_q[60]$_DFF_P_/D
       480 |       0 |     859 |            0 |    +0.1% | -91.247 | -2351.341 | g_row[3].u_delta/g_tile[0].result_q[60]$_DFF_P_/D
      1010 |       0 |    1390 |            0 |    +0.1% | -85.290 | -1992.546 | g_row[3].u_delta/g_tile[0].result_q[103]
      1190 |       0 |    1771 |            0 |    +0.1% | -18.495 |   -21.450 | g_bank[3].u_bank/write_record[8]$_DFF_P_/S

The delta rows' misses come from their result registers' clock. On the router's
parasitics at FF, tile 6's clock pin sees 340.9 ps and result_q[60] 638.1 ps, of
which 140.9 ps are the result gate's own stage and 124.0 ps the last leaf wire
(469.3 ps in all on the placement's estimate). The 120 result registers of delta row
3's first tile stand between x = 181 and 341 um, pulled between the tile's result
pins and the delta strip, and their gate stands at (229.2, 340.5) um, so one gated
subtree spans 160 um. Tile 6's earliest result arrives 151.5 ps after its clock pin,
so the register misses hold by 117.0 ps before repair, with 773.5 ps of setup slack
at SS. Review finding L4 asks for one gate for each physical group of registers,
placed with them; the delta rows' result registers do not form one group yet.

The repair ended with 1,784 hold buffers, the incremental route with no overflow and
the antenna check with no violation. The stage took 126 minutes from its start to
its database: 23 of routing, about 50 of design and setup repair and about 50 of
hold repair. At its end, on the
router's parasitics, setup is -1.2 ps (TNS -2.2 ps) and hold -18.9 ps, on 117,803
cells at 66.0%. The hold miss is at SS, from record SRAM 3's read port into bank 3's
read buffer, whose register clock arrives 271.2 ps after the SRAM's::

     533.3  533.3   clock network delay (propagated)
       0.0  533.3 ^ u_record3/u_ram/clk (fakeram7_256x256)
     196.2  729.5 v u_record3/u_ram/rd_out[102] (fakeram7_256x256)
    ...
     804.5  804.5   clock network delay (propagated)
           -18.9   slack (VIOLATED)

==========================  ========  =========  ========  ===========
Stage                       Setup     TNS        Hold      Cells
==========================  ========  =========  ========  ===========
5_gplace                    -132.5    -252.8     +8.9      99,112
6_dplace                    -108.8    -190.9     +8.9      99,112
7_cts                       -128.9    -303.8     -17.1     114,573
8_groute, before repair     -503.1    not kept   -117.0    114,573
8_groute                    -1.2      -2.2       -18.9     117,803
==========================  ========  =========  ========  ===========

Figures in ps, at SS for setup and at the worst corner for hold. Up to the clock
tree the scan outputs had 550 ps in the functional mode; from the global route on
100 ps.

Detailed route
--------------

The detailed route ran from the global route in one session with the router's own
rounds (14 threads), as the tile does. Its first rounds compare with top-13's first
session as follows:

=====  ==============================  ==============================
Round  top-13                          top-17
=====  ==============================  ==============================
0      38,281 in 79 min, 37.6 GB       35,961 in 21.4 min, 18.6 GB
1      5,631                           5,278 in 17.9 min, 20.1 GB
2      4,131 (4.2 h for rounds 0-2)    4,475 in 7.8 min
3      5,203, then 348 in a second     149 in 3.2 min
       session of 2.5 h
4 to 6 not run                         43, 5, then no violation
=====  ==============================  ==============================

The route ended with no violation after seven rounds, in 51.6 minutes of routing and
55 minutes for the stage, with a peak of 20.1 GB, and the antenna check found none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:49:48, elapsed time = 00:51:35, memory = 15787.62 (MB), peak = 20145.53 (MB)
    [INFO ANT-0002] Found 0 net violations.
    droute_resume: routed from 8_groute in try 1

This is the first top route without violations, and it is well inside the budget of
about two hours and 40 GB. Round 0 still leaves almost as many violations as
top-13's, but the rounds take a quarter of the time and the later rounds clear them.
runs/grk_top17_droute.png is the routed layout. Most of round 0's are on M2 and M3 (eolKeepOut 7,857 and
shorts 3,392 on M2, metal spacing 2,208 on M3)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      193      0    800      0   2208      0    317      0     24      0      6      0     12
    Short                0      4   3392    138   1370     46    467     15    200      3     59      0     31
    eolKeepOut           0      0   7857      0   1873      0   1211      0    112      0      6      0      0

runs/grk_top17_route_demand.png shows the global route's guide length on M4 to M7
in 5 um bins, drawn as runs/grk_top13_route_demand.png was for top-13 (black at
40 um per um2, at most 63.9 here). The densest demand is still in the middle of the
west strip, at y 100 to 170 um, so the fixes of the last runs (barred cells, no
clock-net rule, repeaters only in the gaps) have not taken the west strip's route
demand down.

Repair after the route
----------------------

Stage 10_repair was started on the routed database. On its extracted parasitics,
before any repair, the routed top has::

    REPAIR before slow: setup -44.5 ps, hold -31.2 ps (scan enable held low)
    REPAIR before fast: setup 164.6 ps, hold -21.1 ps (scan enable held low)
    REPAIR before: 6 slew, 0 capacitance, 0 fanout violations
    REPAIR before: setup -44.5 ps (margin 0 ps), 408 endpoints under 5 ps of hold

The worst slew is 531.1 ps at a bank's scan input (g_bank[4].u_bank/result_step[2]),
and the result gate of delta row 3's first tile has 352.2 ps at its clock pin.
Design repair inserted 9 buffers in 11 nets and gave no port buffer a new master.
Setup repair then took setup from -44.5 ps to +0.3 ps, with 63 cells resized, one
clone and no buffer. Hold repair found 408 endpoints under its 5 ps margin and
stopped on the first output port among them::

    REPAIR: hold pass 1, 408 endpoints under 5 ps
    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'greek3_data[107]'

flow/repair.tcl puts its hold buffers in front of the failing pin, and for an output
port that pin is the port itself. The port nets are dont_touch from global
placement on (flow/port_buffers.tcl), so no buffer can go there. Its hold buffers
belong in front of the port buffer's input. The stage failed as it should, so there
is no 10_repair database. Fill, GDS, views, bumps, sign-off, flat timing, the final
scan shift and the floorplan check did not run on this top, and sign-off's routing,
DRC and LVS checks have not judged its route.

Repair after the route, second attempt
--------------------------------------

flow/repair.tcl now takes an output port's hold miss to the input of the port's own
buffer, the cell that drives the port alone, and inserts the hold buffers there. The
resizer also refuses to insert before a pin of a dont_touch cell (RSZ-3017 again, at
output1267/A, the buffer of greek3_data[107]), so the stage releases the cell while
it inserts and holds it again after. A port that misses hold without a port buffer
of its own stops the stage; on this database an input port (presetn) given to the
same procedure stopped it with::

    REPAIR: port presetn misses hold and has no port buffer that drives it alone

The stage ran again on top-17's routed database and parasitics, in a copy of the
build folder, with 4 threads for the repair and 6 for its route::

    REPAIR: hold pass 1, 408 endpoints under 5 ps
    REPAIR: hold pass 2, 50 endpoints under 5 ps
    REPAIR: hold pass 3, 0 endpoints under 5 ps
    REPAIR: 727 hold buffers inserted, 0 endpoints left under 5 ps
    REPAIR: 1355 nets to route again
    REPAIR after, before its route, slow: setup 0.3 ps, hold 8.8 ps (scan enable held low)
    REPAIR after, before its route, fast: setup 217.6 ps, hold 5.0 ps (scan enable held low)
    REPAIR ROUTE PASS no violation, every net routed, no antenna violation

The repair took 8 minutes up to its route. The route of the 1,355 changed nets
(flow/repair_route.tcl) took 55.7 minutes on 6 threads at an 18.3 GB peak: its first
round, which checks the whole top, took 26.6 minutes and found 1,666 violations, the
second 28.0 minutes (92 left), and four short rounds reached none. Figures after the
route are for the next top run, which carries this fix; top-17 goes no further,
since its stages before the global route were built with the old scan budget.
