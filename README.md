# Erbachel-GRK

Erbachel-GRK is a streaming Black-Scholes Greeks engine for a market-making
ASIC, built in ASAP7 at a 1.0 GHz core clock. For every option of a
2,048-option chain it evaluates delta, gamma, vega, theta and vanna and reports
how much each has changed since the option was last evaluated. Market-data
ticks enter on the west edge, eight identical tiles (`grk_tile`) compute the
Greeks, and the top (`grk_top`) holds 16 SRAMs, the shared function pipeline,
the refresh queue, the sequencer and the four output streams on the east edge.
Control is APB on its own 100 MHz clock.

![Routed top level (run top-20)](runs/grk_top_routed_small.png)

The design is not signed off. The tile is: its whole sign-off run ends SIGNOFF
PASS at run tile-8, and its hand-off views in handoff/ are that run's. The top's
latest layout is run top-20, on the RTL of commit 984551f (runs/top-20.rst). It
routes with no violation. Its whole sign-off run passes 21 checks, among them the
gate-level runs, crossings and power; routing, DRC, LVS and the comparison with the
RTL find nothing and failed only on their own pending rows, which are now removed.
It ends SIGNOFF FAIL on four open checks, each with its row in
signoff/pending: setup -53.4 ps and hold -15.4 ps at SS, port register skew 62.8 ps
against 50 ps, 23 pins over the 320 ps slew limit, and an IR drop of 2.72% on VDD
and 2.75% on VSS against 2.5%. The same run finds a 186 ps setup miss in shift
mode at SS on the core reset into the D pin of a pclk synchroniser, which the scan
enable holds on its scan input in that mode. A false path there met setup in a run
of the slack check alone, but sign-off's constrained check refuses a crossing
without a bound, so that constraint was taken out again and the miss stays open.

Run commits: tile-8 from the flow of commit 54ff35e, signed off at a003817, its
database unchanged through ef4aa53 and rebuilt from an empty build at e4ccaa3 with
the same result; top-20 from RTL 984551f with the flow of 19fee9b, its global route
from ad9a741, its detailed route and repair from 9a62874, and its final stage and
sign-off from 36b8967. Runs top-1 to top-19 are recorded in runs/ and runs/runs.csv.

RTL freeze is declared at commit d3dfb72. From there on the RTL changes only for a
reason from a report, a review finding or a failing test. The latest change,
commit 984551f, bounds the refresh path's waits under the feed contract and masks
the counters' crossing during a core reset (doc/spec.rst, doc/verification.rst).

## Targets and results

Figures come from the runs named in runs/. Timing is sign-off's, at SS and FF
with extracted parasitics, 5% derates and 30 ps of setup uncertainty, unless the
run says otherwise. The SRAMs have a typical view only, so every figure that
rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full-chain walk under back-to-back walks | 1,024 cycles | 1,024 cycles | bench `test=workload`, top-20's sign-off (RTL of 984551f) |
| Spot tick to first change, idle block | at most 48 cycles | 44 cycles | bench `test=workload`, top-20's sign-off (RTL of 984551f) |
| Bit-exact against the reference model | every word | every word of fifteen runs | `make tb` at commit 984551f |
| Load under a full-rate feed (tick in every cycle) | at most 730 cycles | PREADY low for 136 cycles | bench `test=load_feed`, commit 984551f |
| Lone tick under a full-rate feed on four other banks | write-back within 700 cycles | shown by a read-back begun at most 30 cycles after the tick | bench `test=lone_tick`, commit 984551f |
| Refresh queue occupancy, the queue bound's 48 patterns replayed | at most 38 of 48 | 38 | bench `test=queue_replay`, commit 984551f |
| Counter reads across core resets and clear-status, bits crossing early or late | a value the counter held, or zero in reset | 0 bad reads of 28,153 (func) and 38,171 (test mode) | tests/counters/run.sh, commit 984551f |
| Coverage, lines and branches | 90% | tile 97.4% and 95.1%, top 98.5% and 97.4% | `make coverage` at commit 984551f |
| Mutants caught (top) | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make mutants` at commit 984551f, doc/verification.rst |
| Mutants caught (tile, through the top's bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `make mutants` at commit 984551f |
| Tile cells | about 28,000, at most 56,000 | 25,098 synthesized, 27,654 placed after repair, 23,911 counted by sign-off | tile-8 |
| Top's own cells | about 92,500 (17,000 before first synthesis), at most 185,000 | 95,818 synthesized, 91,116 counted by sign-off, 125,509 placed after repair | top-20 |
| Outline area | tile at most 5,700 um2, top at most 147,200 um2 | 5,697 um2 (67.8 x 84.0 um), 147,160 um2 (382.8 x 384.5 um) | tile-8, top-20 |
| Tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS | tile-8 |
| Tile setup and hold, SS and FF, both modes | met | setup +76.9 ps (SS), hold +3.4 ps (FF) | tile-8 |
| Tile clock skew, slew, latency | within sign-off's limits | 32.0 ps, 34.3 ps, 183.2 ps | tile-8 |
| Tile IR drop | 0.5% | 0.23% | tile-8 |
| Tile DRC, LVS trace, routing | clean | clean | tile-8 |
| Tile power, workload on the final netlist | none set | 4.27 mW | tile-8 |
| Top setup after detailed placement, SS, flow's estimate | met | +5.6 ps, 103,128 cells | top-20 |
| Top clock tree, SS and FF, shift hops included, flow's estimate | met | setup -143.6 ps, hold -49.2 ps, 6,073 hold buffers (missed) | top-20 |
| Top global route | no overflow | no overflow after 14 extra rounds; setup -112.4 ps and hold -42.3 ps after repair on the router's parasitics; 161 minutes | top-20 |
| Top detailed route | no violation | no violation after 8 rounds (38,448, 6,193, 4,629, 177, 9, 3, 3, 0), 75 minutes on 14 threads, 20.9 GB peak | top-20 |
| Top repair after the route | met | setup 0.0 ps and hold +5.0 ps on its own estimate, 870 hold buffers, 83 cells resized; route of 1,417 nets with no violation in 32 minutes | top-20 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, DRC, LVS and RTL fail only on their stale pending rows (now removed); slack, clocks, electrical and IR drop open (missed) | top-20 |
| Top netlist against the RTL | proved | every item passes; 76 of 66,513 compare points rest on random cycles | top-20 |
| Top gate-level runs, crossings, structure, power grid | pass | pass | top-20 |
| Top routing, DRC, LVS trace | clean | clean: no router violation, no judged DRC marker on the deck's 305 windows, no short or open | top-20 |
| Top setup, SS to FF, both modes | met | -53.4 ps in func at SS on 21 endpoints (missed); +127.8 ps at TT, +224.9 ps at FF; -186.0 ps in shift at SS on the core reset into a pclk synchroniser (missed) | top-20 |
| Top hold, SS to FF, both modes | met | -15.4 ps at SS (1 endpoint), +8.4 ps at TT, -2.5 ps at FF (3 endpoints) (missed) | top-20 |
| Top IR drop | 2.5% | VDD 2.72%, VSS 2.75% at the east prior SRAM column (missed) | top-20 |
| Top clock skew at port registers, clock slew | within sign-off's limits | 62.8 ps at SS (at most 50; missed), 56.0 ps at TT (at most 60) | top-20 |
| Top pin slew | within sign-off's limits | 23 pins over 320 ps at SS, worst 396.5 ps (missed) | top-20 |
| Top power, workload on the final netlist | none set | 160.9 mW, 144.7 mW of it in the SRAMs and tiles | top-20 |
| Top hand-off views against the routed netlist | within 5 ps | every judged arc of six cases, worst -0.9 ps | top-20, `make check-views-top` |
| Flat timing of the whole block (both levels' netlists and parasitics) | close to the top's run | func SS setup -53.4 ps, hold -33.3 ps; func FF setup +224.9 ps, hold -11.3 ps; shift SS setup +50.7 ps (read with a trial false path on the reset path), hold -33.3 ps; shift FF setup +319.4 ps, hold -11.3 ps (missed) | top-20 with tile-8, `make flat-timing` |
| SLVT share | at most 35% | tile 18.2%, top 13.2% of 125,509 cells, routed | tile-8, top-20 |
| Tile outline at 58% | near square | 67.8 x 84 um, 65.2% after routing | tile-8 |
| Keep-out, pin sides, macro orientation, chains, channels | as planned | floorplan check passes on both routed levels | tile-8, top-20 (`make check-final`) |
| Scan shift through every chain | no broken or inverted bit | tile 2 of 2 chains (tile-8), top 17 of 17 on the final netlists of top-20 and tile-8 | `make scan-shift-tile`, `make scan-shift-top` |
| Earlier top runs | | top-1 to top-19 | runs/top-1.rst to runs/top-19.rst, runs/runs.csv |

The top's own logic came out at five times the plan's first estimate of
17,000 cells. The function pipeline alone is about 28,000 cells, since its four
piecewise-quadratic evaluators and four multipliers take one operation every
cycle, and the 48-entry refresh queue with its per-bank refresh buffers takes
about 30,000 more. The estimate is now about 92,500, with a ceiling of 185,000
(doc/spec.rst, Size), and the size check passes on both levels.

## Status

Closed: the specification, interface, integration and review documents, the
bit-exact reference model and its tests, the RTL of both levels at full size (frozen
at commit d3dfb72, last changed at 984551f), the self-checking testbench (twelve
sign-off runs, with load_feed, lone_tick and queue_replay beside them), the
counters' crossing bench, the four-state reset check, constraints for both modes,
the tile from RTL to GDS with its hand-off views and a whole sign-off run that
passes (run tile-8), and the top from RTL to GDS on the current RTL (run top-20),
whose routing, DRC, LVS trace and comparison with the RTL find nothing in
sign-off, with its hand-off views and their check.

Open (each with its figure in signoff/pending):

- The top's timing. Run top-20 misses setup by 53.4 ps in func at SS on 21
  endpoints, the command's bank_cancel register into bank 7's and bank 3's write
  records. The global route's hold repair put buffers on that net where the first
  of them also drives the next register's scan input, so the shift hop's hold delay
  lies on the functional path, which crosses the die on three long wires. The repair
  stage after the route read 0.0 ps there, since it takes the nets that it reopens
  from the global router's estimate; the routed wires are longer. Hold misses by
  15.4 ps at SS from record SRAM 1 into tile 1's rec_data[66], and by 2.5 ps at FF
  on three sequencer endpoints. In shift mode at SS, the core reset misses by
  186 ps into a pclk synchroniser's D pin through the bypassed reset synchroniser;
  a bounded constraint for that crossing is still to be written. A second repair round on the routed database, with
  a setup margin and the shared hold buffer split from the functional load, is the
  next step; it has not run.
- The top's clock tree: port register skew 62.8 ps at SS against 50 ps (215 of 634
  port registers). Clock slew meets (56.0 ps at TT against 60).
- Pin slew: 23 pins over 320 ps at SS, the worst two behind buffers that the repair
  stage inserted on the global router's estimate.
- The top's IR drop: 2.72% on VDD and 2.75% on VSS at the east prior SRAM column
  against 2.5%, with the M8 and M9 straps at a 12.5 um pitch. The locked SRAM power
  is added to each SRAM's own Liberty power, so sign-off counts 6.8 to 7.1 mW per
  SRAM where the specification counts 4 mW (pending row locked_macro_mw).
- The run budget. Top-20's stages took 8 minutes (synthesis), 12 (global
  placement), 2 (detailed placement), 19 (clock tree), 161 (global route), 75
  (detailed route), 89 (repair and its route, routed twice after a pin without an
  access point) and 7 (final stage and GDS), about 6.2 hours, most of it in the global route's design repair, where each new repeater
  reroutes and scans the whole grid. No clean `make signoff` has run.
- Flat timing against the top's own run. Flat timing of top-20 with tile-8 reads
  the same setup miss in func at SS (-53.4 ps), but hold from record SRAM 1 into
  tile 1's record registers misses by 33.3 ps at SS and 11.3 ps at FF, where the
  top's run, timed through the tile's Liberty view, reads 15.4 and 2.5 ps. The
  tile's views are optimistic for hold at this input, so the top's hold repair needs
  the flat figure or a margin at the tiles' record inputs.

## Tools

The project needs these tools on the build machine: `signoff` (the project's
sign-off command, which alone decides SIGNOFF PASS), OpenROAD-flow-scripts in
`$FLOW_HOME` with Yosys and OpenROAD, OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout and Python 3 with pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, every run of the top's bench (`make tb`), the four-state check, sign-off of lock, design and bench at both levels, coverage, mutants, the tile flow through global placement, early sign-off and the floorplan check; CI runs it three targets at a time (14.5 minutes in a trial from an empty build) |
| `make place-tile`, `make place-top` | synthesis and placement of one level |
| `make route-tile`, `make route-top` | clock tree, routing, repair after the route, fill and extraction of one level |
| `make gds-tile`, `make gds-top` | the GDS of one level |
| `make views` (`make views-tile`, `make views-top`) | hand-off views of both routed levels in build/LEVEL/views/: GDS, LEF, synthesized and final netlists, SPEF, SDC by mode, Liberty at SS and FF for each mode, and Liberty at SS, TT and FF with the clocks alone |
| `make check-views` | each level's ports timed with its Liberty views and with its netlist and SPEF, by mode and corner, within 5 ps, and its bad cases (runs/views-1.rst) |
| `make signoff` | every level from a clean checkout to GDS, both sign-off runs, and the project's own checks; the tile's whole run goes beside the top's stages, which read the tile's committed views in handoff/ |
| `make signoff-tile`, `make signoff-top` | one level's whole sign-off run; `RECORD=--record` renews runs/signoff.csv |
| `make check-final` | floorplan, SLVT, channel, keep-out and layer targets on both routed levels |
| `make scan-shift-tile`, `make scan-shift-top`, `make scan-shift-bad` | scan shift simulation of each level's final netlist, and its failing case |
| `make flat-timing` | both levels' netlists and parasitics timed flat in sta at SS and FF in both modes, against the top's own run |
| `make early` | early sign-off of constraints and taps on both placed levels |
| `make bumps` | the top's supply feed points at the bump sites, from its routed grid |

A `make signoff` takes several hours. The project's own checks fail on a bad
case each: tests/cases/ holds a bad floorplan, bad channels, a stray net in the
keep-out, a flat timing result with a hold miss, an outline without M9 supply
straps for the bump script, and settings that leave the repair stage's route
unfinished; `make scan-shift-bad` breaks and crosses chains in copies of the tile's
netlist, and `make check-views` plants faults in a copy of a Liberty view. Flat
timing fails where a register clock pin sees no clock edge or sign-off's copy of
the sequential libraries is missing.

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
| handoff/ | committed hand-off views of the tile, which the top's stages read; the tile's sign-off holds them equal to its own build |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | run table, run records, sign-off figures and layout pictures |
| tests/ | model tests, unit benches, the four-state check, scan shift bench and bad cases |
