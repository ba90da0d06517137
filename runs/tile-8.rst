tile-8: port buffers held at their pins
=======================================

Flat timing of run top-13 with run tile-7 missed by 38.1 ps at SS on the path
from tile 6's `scan_out[1]` to the top's port `scan_out[13]`, where the top's own
run passed it by 12.3 ps. Inside the tile, `scan_out[1]` is driven by output416,
the BUFx2 that buffer_ports put on the port in flow/global_place.tcl. In tile-7's
SPEF its pin has 144.8 um of route behind it (5.4 kOhm, 20.8 fF). The tile's
Liberty abstract keeps only the 20.8 fF, as a pin capacitance, so the top's own
run saw a 65 ps slew and no wire, and flat timing saw 238.7 ps of slew and
79.5 ps of wire delay. The check of the views against the routed netlists
(run views-1) found the same wire: the SS model of `scan_out[1]` was 10.4 ps
early.

Cause
-----

Nothing kept the port buffers at their pins. place_pins runs after the rough
placement and before the scan chains are stitched, so `scan_out[1]` got its pin
at (0.9, 0.0) um with nothing driving it, and chain 1 ends at the north of the
tile's east column. buffer_ports then buffered the stitched port, and the
timing-driven global placement that follows moved the buffer with the rest.
Tile-7's databases (read only) show where it went:

===========  ======================  ==================
Database     output416 at            to the pin
===========  ======================  ==================
5_gplace     (67.0, 75.2) um         141.3 um
6_dplace     (66.9, 74.9) um         140.9 um
final        (67.0, 74.9) um         141.0 um, 144.8 um of route
===========  ======================  ==================

It was already beside the last flop of the chain (`res_vanna[19]`) after global
placement, and later stages left it there. Chain 0's buffer stood 24.4 um from
its pin. Among the inputs, the first cell behind a port was a hold buffer up to
10.2 um from its pin (rec_data[57]), since the clock tree's and global route's
hold repair put its buffers between the port and its input buffer.

Fix
---

flow/port_buffers.tcl finds the port buffers by connection: the one buffer that
drives an output port alone, or that an input port drives alone. Global placement
puts each of them inside the core beside its pin once the timing-driven placement
is done, ahead of design repair, so that repair_design buffers the long wire
behind it, inside the tile. Detailed placement legalises them and then sets them
FIRM, which every later legalisation takes as fixed, and makes their port nets
dont_touch, so that hold repair buffers behind an input buffer instead of in front
of it. FIRM before legalisation fails: the legaliser takes a FIRM cell as fixed
where it stands, and the check stops on overlaps (DPL-0033). The final stage logs
the ten buffers farthest from their pins. The tile's pins do not move, and its
LEF is byte for byte that of run tile-7.

The run
-------

Both passes ran in a worktree of branch port-buffers with a build folder of its
own, on 4 threads (`make THREADS_grk_tile=4 NUM_CORES=4 build/grk_tile/final.odb`;
tile-7 ran on 6). Tile-7's netlist and 2_floorplan to 4_scan databases were copied
with their stamps, so make started at 5_gplace. Global placement gave the same log
on 4 threads as tile-7's on 6 up to the final design repair, which now buffered
two nets instead of one: the chain end's wire took two BUFx6f (wire1626, wire1627).

The first pass held the buffers FIRM only. Its outputs were as in the second
pass, but the hold repair of the clock tree and global route still went in front
of the input buffers, and 80 inputs had their first cell over 5 um from the pin
(9.7 um at most, rec_data[124]). The second pass added the dont_touch port nets.
It took 50 minutes from 5_gplace to final, beside the top's run. The detailed
route ended with 0 violations after five rounds (4,126, 490, 186, 2 and 0), and
the repair stage found nothing to repair.

Port wires, final databases. Distance is from the buffer's pin to the port's
pin; route is the routed length of the net between them:

================  ====================  ====================
Port              tile-7                tile-8
================  ====================  ====================
scan_out[1]       141.0 um, 144.8 um    1.0 um, 0.9 um
scan_out[0]       24.4 um, 24.5 um      0.8 um, 0.8 um
res_data[32]      2.5 um, 2.4 um        0.2 um, 0.1 um
res_data[38]      2.3 um, 2.2 um        0.5 um, 0.4 um
res_data[34]      2.1 um, 2.0 um        0.2 um, 0.1 um
res_data[87]      2.0 um, 1.9 um        0.5 um, 0.4 um
res_data[89]      1.9 um, 1.7 um        0.1 um, 0.1 um
res_data[88]      1.6 um, 1.4 um        0.4 um, 0.2 um
res_data[44]      1.5 um, 1.4 um        0.2 um, 0.1 um
res_data[13]      1.3 um, 1.3 um        0.7 um, 0.5 um
worst output      144.8 um of route     0.9 um of route
worst input       10.2 um, 11.3 um      1.7 um, 1.7 um
================  ====================  ====================

The rows are tile-7's ten worst outputs. Tile-8's ten worst outputs have at most
0.9 um of route and its ten worst inputs at most 1.7 um, each to its FIRM buffer;
clk_core, which feeds the clock tree, is left out.

=====================================  ===========  ===========
Figure                                 tile-7       tile-8
=====================================  ===========  ===========
setup slack SS (sign-off)              +82.4 ps     +76.9 ps
setup slack FF (sign-off)              +382.6 ps    +379.6 ps
hold slack SS (sign-off)               +22.2 ps     +22.2 ps
hold slack FF (sign-off)               +3.4 ps      +3.4 ps
scan_out[1] output setup slack SS      +358.7 ps    +330.1 ps
scan_out[1] slew at the port, SS       266.5 ps     24.2 ps
scan_out[1] wire behind its buffer     76.6 ps      0.4 ps
scan_out[1] pin capacitance (SS lib)   20.84 fF     0.115 fF
clock skew (sign-off)                  31.6 ps      32.0 ps
hold buffers, tree and global route    2,250, 236   2,243, 285
placed cells                           27,610       27,654
cell area                              3,633.9 um2  3,637.3 um2
router violations                      0            0
=====================================  ===========  ===========

The slack, slew and wire rows of scan_out[1] come from an OpenSTA session on
final.v and final.spef with constraints/grk_tile.func.sdc and the port's 4 fF
load, which gives the same setup and hold slack as sign-off at SS and FF; its pin
capacitance is that of the abstract's SS Liberty. The setup slack at SS lies on
the same path in both runs: `phase[0]` through the same seven buffers to
`g_frame_gate[0].u_gate/u_icg`, 85.0 ps in tile-7 and 76.9 ps in tile-8. Its cells
are unchanged, no port buffer lies on it, and the loads of its first two buffers
are 0.9 and 1.8 fF larger. The path of tile-7's worst slack
(`u_sn_mul/sum_word[27]`) has 81.4 ps. The chain end's path to `scan_out[1]` now
carries its wire inside the tile, so its slack fell by 28.6 ps and its slew at the
port by 242.3 ps.

`signoff run signoff/grk_tile.toml --only slack,electrical,clocks -j 4 --out
build/signoff/tile.port` on the worktree's final database (4 minutes)::

    PASS  electrical   19 of 19 items passed, 114 s
    PASS  slack        30 of 30 items passed, 115 s
    PASS  clocks       10 of 10 items passed, 230 s
    figures: period_ns=1 setup_slack_ns=0.076947 hold_slack_ns=0.003429
    SIGNOFF PARTIAL grk_tile (not signed off): 3 passed; not run: lock, design, bench, ...

The worst slew and capacitance stay under their limits (237.7 ps against 320 ps,
and 17.69 fF against 23.04 fF, both on other nets).

`make check-views-tile` on the worktree's views (2 threads a session) no longer
fails at SS: the model of `scan_out[1]` is now 0.2 ps early there (10.4 ps on
tile-7's views, run views-1), and no port at SS is off by more than 0.2 ps. At FF
127 outputs of each case still fail, as in run views-1: the model's clock to
output is up to 6.9 ps later than the netlist's earliest path (`res_data[49]`),
which is optimistic for hold. `scan_out[1]` is now one of them (+6.9 ps), where
its long wire had made it the one pessimistic row (-6.7 ps).

The scan shift simulation of the final netlist passed both chains (1,215 flops
each, inverting, the same chains as tile-7), and the floorplan check of the final
database passed (SLVT 18.2%).

Each `make` of the final stage also runs the repair stage again: where it copies
9_droute through, the copy keeps 9_droute's date, which is older than the stage's
stamp. The final database came out byte for byte the same again.

Whole sign-off
--------------

The main flow then built the tile again at commit 7ad2c40 (6 threads, as tile-7),
from global placement, since flow/port_buffers.tcl, flow/cts.tcl and
flow/global_route.tcl had changed since tile-7. The detailed route ended with no
violation in 24.9 minutes, and the repair stage found nothing to repair::

    REPAIR before slow: setup 76.9 ps, hold 22.2 ps (scan enable held low)
    REPAIR before fast: setup 382.5 ps, hold 3.4 ps (scan enable held low)
    REPAIR: nothing to repair, so 9_droute is copied through unchanged

The views were written with the FF models of run views-2 (commit a003817), and
handoff/grk_tile now holds this run's LEF, Liberty and SDC. The whole sign-off
(`signoff run signoff/grk_tile.toml --record -j 6`, 17 minutes) first failed only
its rebuilt check, on the pending row of the old hand-off views, which nothing
failed under any more. With the row removed, the second run passed::

    PASS  slack        30 of 30 items passed, 556 s
    PASS  power        3 of 3 items passed, 735 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  drc          3 of 3 items passed, 966 s
    SIGNOFF PASS grk_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

=====================================  ===========  ===========
Sign-off figure                        tile-7       tile-8
=====================================  ===========  ===========
setup slack, func SS                   +82.4 ps     +76.9 ps
hold slack, func FF                    +3.4 ps      +3.4 ps
power at TT, bench workload            4.269 mW     4.269 mW
IR drop                                0.23%        0.23%
wire length                            90,858 um    89,196 um
placed cells                           27,610       27,654
bench latency, spot tick to change     43 cycles    44 cycles
=====================================  ===========  ===========

After this run the detailed placement script changed for the top (commit a0aff4f,
a legalisation window that only the top sets). The tile's detailed placement ran
again and gave the same database, so no later stage ran. Commit 41d4f2f then made
every port buffer dont_touch in flow/port_buffers.tcl. The tile's database
differed from detailed placement on, and its route began again with 2,414
violations after round 0. That route was stopped, and commit ef4aa53 keeps the
flag to the top. The tile's stages from global placement then ran again on
tile-8's scripts: the detailed route's first round left 4,126 violations as
before, the repair stage found nothing to repair, and the routed and final
databases, the final netlist, the abstract and every view are byte for byte those
signed off here.

The bench latency grew by the tick port register of commit 7ad2c40, which is top
logic; the tile's own RTL is unchanged. runs/signoff.csv holds the run's figures.

Not run
-------

Flat timing with this tile has not run, so the top's path to `scan_out[13]` is
not judged again; run top-15 reads this tile's abstract. The first pass in the
worktree ran only slack, electrical and clocks of sign-off; the main flow's
rebuild above ran the whole of it.
