# Erbachel-GRK

Erbachel-GRK is a streaming Black-Scholes Greeks engine for a market-making
ASIC, built in ASAP7 at a 1.0 GHz core clock. For every option of a
2,048-option chain it evaluates delta, gamma, vega, theta and vanna and reports
how much each has changed since the option was last evaluated. Market-data
ticks enter on the west edge, eight identical tiles (`grk_tile`) compute the
Greeks, and the top (`grk_top`) holds 16 SRAMs, the shared function pipeline,
the refresh queue, the sequencer and the four output streams on the east edge.
Control is APB on its own 100 MHz clock.

![Placed top level (run top-3)](runs/grk_top_placed_small.png) ![Routed tile (run tile-5)](runs/grk_tile_routed_small.png)

The design is not signed off. The tile is routed, and its whole sign-off run
passes every check but one, which stays open: the random comparison of its
netlist with the RTL (run tile-6). The top has its clock tree and a global route
that still overflows on M6 (run top-4). Its detailed route, GDS and whole
sign-off run are not done yet, and after the tree it misses setup on clock gate
enables and hold on scan hops between gated and free registers (review findings
L3 and L4).

RTL freeze is not declared yet. The top's clock tree (run top-4) calls for one
more RTL change: clock gates whose enable comes from a long decode need it
registered a cycle earlier (review finding L4). The last RTL change, at commit
594cb06, let the assertions wait for a reset and left the netlists as they were.

## Targets and results

Figures come from the runs named in runs/. Timing is sign-off's, at SS and FF
with extracted parasitics, 5% derates and 30 ps of setup uncertainty, unless the
run says otherwise. The SRAMs have a typical view only, so every figure that
rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full-chain walk under back-to-back walks | 1,024 cycles | 1,024 cycles | bench `test=workload` (tile-6) |
| Spot tick to first change, idle block | at most 48 cycles | 43 cycles | bench `test=workload` (tile-6) |
| Bit-exact against the reference model | every word | every word of ten runs | bench, all runs |
| Coverage, lines and branches | 90% | tile 97.4% and 95.2%, top 98.1% and 97.1% | tile-6, verification notes |
| Mutants caught (top) | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | doc/verification.rst |
| Mutants caught (tile, through the top's bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | tile-6 |
| Tile cells | about 28,000 | 25,124 synthesized, 27,501 placed after repair | tile-6 |
| Top's own cells | about 17,000 | 92,117 synthesized (missed) | top-3 |
| Tile setup and hold, SS and FF, both modes | met | setup +89.6 ps (SS), hold +4.0 ps (FF) | tile-6 |
| Tile clock skew, slew, latency | within sign-off's limits | 34.4 ps, 32.9 ps, 179.6 ps | tile-6 |
| Tile IR drop | 0.5% | 0.17% | tile-6 |
| Tile DRC, LVS trace, routing | clean | clean | tile-6 |
| Tile power, workload | none set | 4.25 mW | tile-6 |
| Top setup WNS after the clock tree, SS, flow's estimate | met | -159.0 ps (missed) | top-4 |
| Top hold WNS after the clock tree, SS and FF, flow's estimate | met | -143.6 ps (missed) | top-4 |
| Top global route | no overflow | 2,424, of it 2,163 on M6 (missed) | top-4 |
| Top constraints and taps, early sign-off on the clock tree's database | pass | pass | top-4 |
| Top routing, DRC, LVS, IR drop (2.5%), power, sign-off timing | met | not run | |
| SLVT share | at most 35% | tile 19.4%, top 11.8% | tile-5, top-4 |
| Tile outline at 58% | near square | 68.3 x 84 um, 64.7% after routing | tile-6 |
| Keep-out, pin sides, macro orientation, chains, channels | as planned | floorplan check passes | tile-5, top-3 |
| Scan shift through every chain | no broken or inverted bit | tile 2 of 2 chains on the final netlist, top 17 of 17 on the clock tree's netlist with the final tile | `make scan-shift-tile` |

The top's own logic is five times the plan's estimate. The function pipeline
alone is about 28,000 cells, since its four piecewise-quadratic evaluators and
four multipliers take one operation every cycle, and the 48-entry refresh
queue with its per-bank refresh buffers takes about 30,000 more. The locked
limit holds the top to 1.5 times 34,000 cells, so the size check fails (listed
in signoff/pending). The locked cell counts of both levels are twice the
specification's figures, and that is listed too.

## Status

Closed: the specification, interface, integration and review documents, the
bit-exact reference model and its tests, the RTL of both levels at full size,
the self-checking testbench (ten runs), the four-state reset check,
constraints for both modes, the tile from RTL to GDS with its hand-off views,
and the flow stages from clock tree to GDS, which have run in full on the tile.

Open:

- The top's detailed route, fill, GDS, hand-off views and whole sign-off run,
  and with them flat timing (`make flat-timing`), the scan shift of the top's
  final netlist and the floorplan check of the routed top. The flat timing
  script has run once on a stand-in (the top's clock tree netlist without
  parasitics and the final tiles), which took about 2.5 minutes a tile for the
  boundary report, so it is known to run but gives no figure yet.
- The top's clock gates are clocked 300 ps and more ahead of the registers that
  drive their enables, and scan hops between gated and free registers miss
  hold (review finding L4, run top-4).
- The top's global route overflows on M6 over the mirrored tile of each row,
  mostly with the tiles' results, bank 2s+1's data and the spot terms (review
  finding L3, run top-4).
- The random comparison of the tile's netlist with the RTL (signoff/pending).
- The top's own logic is far over its cell estimate (see above).
- CI took 29 minutes at the last landing, against an aim of 20, mostly in the
  two mutant runs.

## Tools

The project needs these tools on the build machine: `signoff` (the project's
sign-off command, which alone decides SIGNOFF PASS), OpenROAD-flow-scripts in
`$FLOW_HOME` with Yosys and OpenROAD, OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the four-state check, sign-off of lock, design and bench at both levels, coverage, mutants, the tile flow through global placement, early sign-off and the floorplan check |
| `make place-tile`, `make place-top` | synthesis and placement of one level |
| `make route-tile`, `make route-top` | clock tree, routing, fill and extraction of one level |
| `make gds-tile`, `make gds-top` | the GDS of one level |
| `make views-tile`, `make views-top` | hand-off views: GDS, LEF, netlist, SPEF, SDC by mode, Liberty at SS and FF |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs, and the project's own checks |
| `make signoff-tile`, `make signoff-top` | one level's whole sign-off run; `RECORD=--record` renews runs/signoff.csv |
| `make check-final` | floorplan, SLVT, channel, keep-out and layer targets on both routed levels |
| `make scan-shift-tile`, `make scan-shift-top`, `make scan-shift-bad` | scan shift simulation of each level's final netlist, and its failing case |
| `make flat-timing` | both levels' netlists and parasitics timed flat in sta at SS and FF in both modes, against the top's own run |
| `make early` | early sign-off of constraints and taps on both placed levels |
| `make bumps` | the top's supply feed points at the bump sites, from its routed grid |

A `make signoff` takes several hours. The project's own checks fail on a bad
case each: tests/cases/ holds a bad floorplan, bad channels and a flat timing
result with a hold miss, and `make scan-shift-bad` breaks and crosses chains in
copies of the tile's netlist.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels |
| tb/ | top-level testbench and its vector generator |
| model/ | reference model, coefficient generator, refresh-queue bound |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and the project's own Tcl stages |
| scripts/ | flow helpers, the floorplan check, scan shift simulation, flat timing, bump feed points |
| signoff/ | sign-off configurations, locked limits and the pending list |
| handoff/ | committed hand-off views of the tile |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | run table, run records, sign-off figures and layout pictures |
| tests/ | model tests, unit benches, the four-state check, scan shift bench and bad cases |
