# Erbachel-GRK

Erbachel-GRK is a streaming Black-Scholes Greeks engine for a market-making
ASIC, built in ASAP7 at a 1.0 GHz core clock. For every option of a
2,048-option chain it evaluates delta, gamma, vega, theta and vanna and reports
how much each has changed since the option was last evaluated. Market-data
ticks enter on the west edge, eight identical tiles (`grk_tile`) compute the
Greeks, and the top (`grk_top`) holds 16 SRAMs, the shared function pipeline,
the refresh queue, the sequencer and the four output streams on the east edge.
Control is APB on its own 100 MHz clock.

![Placed top level](runs/grk_top_placed_small.png)

The design is not signed off. Both levels are placed at full size on their
designed floorplans. Clock trees, routing, GDS and the full sign-off runs are
not done yet, and every check that waits for them stands in
signoff/pending.

## Targets and results

Figures come from the runs named, at commit c3df5b2 unless stated. Layout
timing is at the slow corner with 5% derates, 30 ps of setup uncertainty and
scan flops in, with ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full-chain walk under back-to-back walks | 1,024 cycles | 1,024 cycles | bench `test=workload` |
| Spot tick to first change, idle block | at most 48 cycles | 43 cycles | bench `test=workload` |
| Bit-exact against the reference model | every word | every word of nine runs | bench, all runs |
| Mutants caught (top) | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff mutants (ef42c0f) |
| Mutants caught (tile, through the top's bench) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff mutants (d93abc4) |
| Tile cells at first synthesis | about 28,000 | 28,824, now 25,124 | tile-1, tile-3 |
| Top's own cells at first synthesis | about 17,000 | 85,796, now 92,117 (missed) | top-1, top-3 |
| Tile setup WNS at placement | no worse than -50 ps | +113.9 ps | tile-3 |
| Top setup WNS at placement | no worse than -50 ps | -44.4 ps (-63.9 ps at the route estimate) | top-3 |
| Top global route estimate | no overflow | 3,487 (2,302 on M6) (missed) | top-3 |
| SLVT share | at most 35% | tile 21.3%, top 13.7% | tile-3, top-3 |
| Tile outline at 58% | near square | 68.3 x 84 um, 60.8% after placement | tile-3 |
| Keep-out, pin sides, macro orientation, chains | as planned | floorplan check passes | tile-3, top-3 |
| Setup and hold after routing, SS and FF | met | not run | |
| Static IR drop | tile 0.5%, top 2.5% | not run | |
| DRC and LVS | clean | not run | |

The top's own logic is five times the plan's estimate. The function pipeline
alone is about 28,000 cells, since its four piecewise-quadratic evaluators and
four multipliers take one operation every cycle, and the 48-entry refresh
queue with its per-bank refresh buffers takes about 30,000 more. The locked
limit holds the top to 1.5 times 34,000 cells, so the size check will fail
(listed in signoff/pending). The locked cell counts of both levels are twice
the specification's figures, and that is listed too. Figures for the tile's
views and the SRAMs rest on a placed abstract and on typical-only SRAM models,
so the top's timing is an estimate.

## Status

Closed: the specification, interface and review documents, the bit-exact
reference model and its tests, the full RTL of both levels at full size, the
self-checking testbench (nine runs, all passing, 29 of 30 mutants caught at each level), the
four-state reset check, constraints for both modes, and the flow through
detailed placement at both levels within the setup target.

Open:

- The top's route estimate overflows on M6, its only horizontal layer over the
  tiles, where each row carries the banks' refresh words, the tiles' results
  and the spot terms. The next step narrows the refresh words.
- The top's own logic is far over its cell estimate (see above).
- Clock trees, routing, GDS, hand-off views and the full sign-off runs.
- CI takes about 45 minutes, against an aim of 20, mostly in the two mutant
  runs and the two syntheses.

## Tools

The project needs these tools on the build machine: `signoff` (the project's
sign-off command, which alone decides SIGNOFF PASS), OpenROAD-flow-scripts in
`$FLOW_HOME` with Yosys and OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the four-state check, sign-off of lock, design and bench at both levels, mutants, the tile flow through global placement, early sign-off and the floorplan check |
| `make place-tile`, `make place-top` | synthesis and placement of one level |
| `make early` | early sign-off of constraints and taps on both placed levels |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make runs/grk_top_placed_small.png` | the small picture above, from the placed top's picture |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels |
| tb/ | top-level testbench and its vector generator |
| model/ | reference model, coefficient generator, refresh-queue bound |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and the project's own Tcl stages |
| scripts/ | flow helpers and the floorplan check |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |
| tests/ | model tests, unit benches and the four-state check |
