# Erbachel-GRK

Erbachel-GRK is a streaming Black-Scholes Greeks engine for a market-making
ASIC, built in ASAP7 at a 1.0 GHz core clock. For every option of a
2,048-option chain it evaluates delta, gamma, vega, theta and vanna and reports
how much each has changed since the option was last evaluated. Market-data
ticks enter on the west edge, eight identical tiles (`grk_tile`) compute the
Greeks, and the top (`grk_top`) holds 16 SRAMs, the shared function pipeline,
the refresh queue, the sequencer and the four output streams on the east edge.
Control is APB on its own 100 MHz clock.

![Routed top level (run top-13)](runs/grk_top_routed_small.png)

The design is not signed off. The tile is: its whole sign-off run ends SIGNOFF
PASS at run tile-8, and its hand-off views in handoff/ are that run's. The top's
only whole sign-off run is top-13, on the RTL of commit d3dfb72, and it ends
SIGNOFF FAIL on routing, DRC and LVS, setup and hold, clock skew and slew, pin
slews, IR drop and the comparison with the RTL (signoff/pending,
runs/top-13.rst). Those are still the top's latest sign-off figures.

The RTL has changed six times since its freeze at commit d3dfb72, each for a
failing report, a review finding or a fault against the specification: the delta
rows' constant word bits, enable registers for the banks' read gates and the
refresh queue's entry gates (review finding L4), a register at the tick port
(row L8), a second frame counter in each record bank (row L9), the queue's merge
check ahead of the grant (rows L6 and L10), and at commit 984551f a queue entry of
the load's own, a grant for records that have waited in their bank's read buffer,
and a reset mask on the counters' crossing. The tile's RTL has not changed since
tile-8. No top layout of the current RTL exists yet. A placement trial of the RTL
with the load entry (commit 09a3173) gave 103,062 cells, 2,173 more than before,
and setup +11.1 ps after detailed placement.

The flow and constraints now answer each cause of top-13's misses, and runs
top-14 to top-19 tried the answers on the RTL of dd336db (runs/top-14.rst to
runs/top-19.rst). The cells with the worst pin access are barred, the gated clock
subtrees have no non-default rule, every clock leaf buffer stands at the middle
of its loads with over-wide leaves split and each SRAM on a clock buffer of its
own, the scan enable is split into fanout trees before timing-driven placement
and repaired at global route with a slew margin, the port budgets of the scan
pins and resets are set by mode, stage 10_repair repairs slew, setup and hold on
the routed database, the bump plan feeds the east SRAM column, and the grid
doubles the M8 and M9 straps. Run top-17 routed with no violation in 55 minutes
on 14 threads, and its routed database met setup and hold after stage 10_repair,
but no top run since top-13 has reached sign-off. Run top-19 met setup after
detailed placement (+4.8 ps) and came within 1.0 ps of it after the clock tree,
and its global route stopped with 5 units of overflow on M6, which the detailed
router may now take (at most 20 units). Run top-20 is the first on the current
RTL (runs/top-20.rst). With the scan enable's fanout trees its global placement
took 12 minutes against top-19's 71, and setup after detailed placement is met
(+5.6 ps, 103,128 cells). Its global route has no overflow and ends at setup
-112.4 ps and hold -42.3 ps after repair, and the detailed route has not run. The
tile was rebuilt from an empty build at commit e4ccaa3 and its whole sign-off run
again ends SIGNOFF PASS.

Run commits: tile-8 from the flow of commit 54ff35e, rebuilt and signed off at
a003817 (its database unchanged through ef4aa53), top-13 from RTL d3dfb72 with the
flow of 3aa2b11 and sign-off inputs of f2a0eaf, top-14 from RTL and synthesis
settings of cf1f117, top-15 from RTL 7ad2c40, top-16 from RTL 95b52fc with the
flow of ef4aa53, top-17 from RTL and flow of dd336db, its global route from 73b391e,
top-18 from RTL dd336db with the flow of 9c9b3e2, its tree and routes from 0019925,
top-19 from RTL dd336db with the flow of 174500a, and the placement trial from
09a3173.

RTL freeze is declared at commit d3dfb72. From there on the RTL changes only for a
reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the runs named in runs/. Timing is sign-off's, at SS and FF
with extracted parasitics, 5% derates and 30 ps of setup uncertainty, unless the
run says otherwise. The SRAMs have a typical view only, so every figure that
rests on them is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full-chain walk under back-to-back walks | 1,024 cycles | 1,024 cycles | bench `test=workload`, tile-8's sign-off (RTL of 7ad2c40) |
| Spot tick to first change, idle block | at most 48 cycles | 44 cycles | bench `test=workload`, tile-8's sign-off (RTL of 7ad2c40) |
| Bit-exact against the reference model | every word | every word of fifteen runs | `make tb` at commit 984551f |
| Load under a full-rate feed (tick in every cycle) | at most 730 cycles | PREADY low for 136 cycles | bench `test=load_feed`, commit 984551f |
| Lone tick under a full-rate feed on four other banks | write-back within 700 cycles | shown by a read-back begun at most 30 cycles after the tick | bench `test=lone_tick`, commit 984551f |
| Refresh queue occupancy, the queue bound's 48 patterns replayed | at most 38 of 48 | 38 | bench `test=queue_replay`, commit 984551f |
| Counter reads across core resets and clear-status, bits crossing early or late | a value the counter held, or zero in reset | 0 bad reads of 28,153 (func) and 38,171 (test mode) | tests/counters/run.sh, commit 984551f |
| Coverage, lines and branches | 90% | tile 97.4% and 95.1%, top 98.5% and 97.4% | `make coverage` at commit 984551f |
| Mutants caught (top) | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make mutants` at commit 984551f, doc/verification.rst |
| Mutants caught (tile, through the top's bench) | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `make mutants` at commit 984551f |
| Tile cells | about 28,000, at most 56,000 | 25,098 synthesized, 27,654 placed after repair, 23,911 counted by sign-off | tile-8 |
| Top's own cells | about 92,500 (17,000 before first synthesis), at most 185,000 | 93,235 synthesized, 87,888 counted by sign-off in top-13 | top-16, top-13 |
| Outline area | tile at most 5,700 um2, top at most 147,200 um2 | 5,697 um2 (67.8 x 84.0 um), 147,160 um2 (382.8 x 384.5 um) | tile-8, top-13; top-15 and top-16 hold the top's outline by cutting the west strip to the goal |
| Tile sign-off, every check | SIGNOFF PASS | SIGNOFF PASS | tile-8 |
| Tile setup and hold, SS and FF, both modes | met | setup +76.9 ps (SS), hold +3.4 ps (FF) | tile-8 |
| Tile clock skew, slew, latency | within sign-off's limits | 32.0 ps, 34.3 ps, 183.2 ps | tile-8 |
| Tile IR drop | 0.5% | 0.23% | tile-8 |
| Tile DRC, LVS trace, routing | clean | clean | tile-8 |
| Tile power, workload on the final netlist | none set | 4.27 mW | tile-8 |
| Top setup WNS after detailed placement, SS, flow's estimate | met | +1.5 ps (-15.2 ps in top-11, -263.0 ps in top-12) | top-13 |
| Top outline | about 360 x 384 um | 382.8 x 384.5 um | top-13 |
| Top setup WNS after the clock tree, SS, flow's estimate | met | -27.9 ps (missed), -81.8 ps in top-11 | top-13 |
| Top hold WNS after the clock tree, SS and FF, shift hops included, flow's estimate | met | -10.5 ps (missed), -8.9 ps in top-11 | top-13 |
| Top hold buffers after the clock tree | none set | 5,149 with the shift hops (7,129 in top-11) | top-13 |
| Top global route | no overflow | 2,424, of it 2,163 on M6 (missed) | top-4 |
| Top global route, tiles unmirrored | no overflow | 651, of it 625 on M6 (missed) | top-6 |
| Top global route, record banks facing west | no overflow | no overflow | top-7 |
| Top global route, padded placement | no overflow | no overflow after 16 rip-up rounds; stage stopped in its timing repair | top-11 |
| Top global route, frozen RTL | no overflow | no overflow after 20 rip-up rounds; setup -10.6 ps, hold +6.6 ps after repair on the router's parasitics (top-11: -164.3 ps, -60.3 ps) | top-13 |
| Top constraints and taps, early sign-off on the placed database | pass | pass | top-13 |
| Top clock tree, poor-access cells barred, no clock-net rule | met | setup -12.3 ps, hold -37.3 ps after repair, 6,635 hold buffers (missed) | top-14 |
| Top global route, poor-access cells barred | no overflow | no overflow after 20 rip-up rounds; design repair fixed 848 slew violations, setup -19.6 ps after repair, stopped in hold repair (1,844 endpoints); no database | top-14 |
| Top setup WNS after global placement, L4 RTL, flow's estimate | met | -325.0 ps with the scan pins under the east column; -224.2 ps with them under the tiles, on a record bank's enable crossing the die four times (missed) | top-15 |
| Refresh queue entry enables after global placement (review row L6) | met | -103.5 ps, 27 cells from the queue's waiting count through the issue choice (missed) | top-15 |
| Top setup WNS after detailed placement, current RTL, flow's estimate | met | -108.8 ps on three scan outputs in func with 550 ps (missed; their func budget is now 100 ps), queue entry enables +5.2 ps | top-17 |
| Top clock tree, current RTL | met | setup -128.9 ps (scan outputs), hold -17.1 ps after repair, 5,313 hold buffers (missed) | top-17 |
| Top global route, current RTL | no overflow | no overflow after 18 rip-up rounds; setup +0.025 ps after repair on the router's parasitics; hold repair over 1,001 endpoints past 1,190 iterations | top-17 |
| Top clock tree, leaves at their registers, SRAMs on own buffers | no clock pin over 60 ps at TT | 2 over 60 ps (109 with the stock tree), 9,167 hold buffers of the tree (13,308), no overflow at global route (46 on M6); judged at global route before repair on top-18's placement | top-18 |
| Top global route, leaves at their registers | no overflow | no overflow after 14 rip-up rounds; hold -1.2 ps, setup -156.8 ps at one scan input after repair (missed; the scan inputs' func budget is now 100 ps); 128 minutes, 1,993 hold buffers | top-18 |
| Top repair after the route, hold at port buffers | met | 727 hold buffers, no endpoint under 5 ps, route of 1,355 nets with no violation (55.7 minutes on 6 threads) | top-17's routed database, commit 143a5d4 |
| Top detailed route, current RTL, one session | no violation | no violation after 7 rounds (35,961, 5,278, 4,475, 149, 43, 5, 0), 55 minutes on 14 threads, 20.1 GB peak; not yet judged by sign-off | top-17 |
| Top detailed route | no violation | stopped after one round with 36,463 violations, from the overflowing global route | top-5 |
| Top detailed route, padded placement | no violation | stopped after one round with 47,177 violations (38,372 in top-7); the padding had been lost after placement | top-11 |
| Top detailed route, frozen RTL, padding kept | no violation | first session (rounds 0 to 2, 4.2 hours on 14 threads): 38,281, 5,631 and 4,131 violations; second session (two steps, 2.5 hours): 5,203, then 348 left (missed) | top-13 |
| Top gate-level runs, crossings, structure and equivalence | pass | every item passes on the final netlist | top-13 |
| Top netlist against the RTL, frozen RTL | proved | fails on the global route's and the final netlist: 28 of 19,920 registers, from two causes in synthesis (missed) | top-13 |
| Top netlist against the RTL, synthesis with the fixes (commit 9833cda) | proved | all 7 items pass; 75 of 65,280 compare points on random cycles | synthesis trial after top-13 |
| Top netlist against the RTL, on the global route's netlist | proved | all 7 items pass; 89 of 65,160 compare points on random cycles, not proved (7,861 registers differed in top-5, before synthesis kept the state encodings) | top-7 |
| Top sign-off, every check | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass, 10 open (11 failed only on pending rows written before the route) | top-13 |
| Top setup, SS, func and shift | met | -23.6 ps func (22 endpoints), -258.9 ps shift on the reset input to bank_rst_n (missed); TT and FF met | top-13 |
| Top hold, SS to FF, both modes | met | -15.8 ps at SS, -13.7 ps at FF, scan-in paths into delta-row registers (missed) | top-13 |
| Top routing, DRC, LVS | clean | 238 rule violations and 39 shorts; 32 DRC markers in 4 rules; 29 LVS shorts (missed) | top-13 |
| Top IR drop | 2.5% | VDD 3.33%, VSS 6.34% at the east SRAM column (missed) | top-13 |
| Top clock skew at port registers, clock slew | within sign-off's limits | 75.3 ps (at most 50), 317.6 ps at TT (at most 60) (missed) | top-13 |
| Top pin slew and fanout | within sign-off's limits | 235 pins over 320 ps at SS, 15 clock buffers over fanout 24 (missed) | top-13 |
| Top power, workload | none set | 160.3 mW, 144.8 mW of it in the SRAMs and tiles | top-13 |
| Flat timing of the whole block (both levels' netlists and parasitics) | close to the top's run | func SS setup -38.1 ps, hold -19.2 ps; func FF setup +90.6 ps, hold -13.7 ps; shift SS setup -240.6 ps, hold +17.7 ps; shift FF setup +179.3 ps, hold -1.0 ps | top-13 with tile-7, `make flat-timing` |
| SLVT share | at most 35% | tile 18.2%, top 12.5% of 113,288 cells, routed | tile-8, top-13 |
| Tile outline at 58% | near square | 67.8 x 84 um, 65.2% after routing | tile-8 |
| Keep-out, pin sides, macro orientation, chains, channels | as planned | floorplan check passes on both routed levels | tile-8, top-13 (`make check-final`) |
| Scan shift through every chain | no broken or inverted bit | tile 2 of 2 chains on the final netlist (tile-8), top 17 of 17 on the final netlists of top-13 and tile-7 | `make scan-shift-tile`, `make scan-shift-top` |

The top's own logic came out at five times the plan's first estimate of
17,000 cells. The function pipeline alone is about 28,000 cells, since its four
piecewise-quadratic evaluators and four multipliers take one operation every
cycle, and the 48-entry refresh queue with its per-bank refresh buffers takes
about 30,000 more. The estimate is now about 92,500, with a ceiling of 185,000
(doc/spec.rst, Size), and the size check passes on both levels.

## Status

Closed: the specification, interface, integration and review documents, the
bit-exact reference model and its tests, the RTL of both levels at full size (frozen at commit d3dfb72),
the self-checking testbench (twelve sign-off runs, with load_feed, lone_tick
and queue_replay beside them), the counters' crossing bench, the four-state reset check,
constraints for both modes, the tile from RTL to GDS with its hand-off views
and a whole sign-off run that passes (run tile-8), the flow stages from
clock tree to GDS, which have run in full on both levels, and the first whole
sign-off run of the routed top (run top-13), with flat timing, the scan shift
and the floorplan check on its final netlist and database.

Open (each with its figure in signoff/pending):

- The top's routing. Run top-13's detailed route ran in two working sessions
  (runs/top-13.rst) and left 348 violations, 318 of them in the west strip, most
  around the issue logic's side clocks and the refresh queue. Both levels now route
  in one session with the router's own rounds (the Makefile says why). Run
  top-17's route ended with no violation in 55 minutes (runs/top-17.rst), but
  sign-off's routing, DRC and LVS checks have not run on it.
- The top's timing: setup -23.6 ps in func at SS and hold -15.8 ps at SS in run
  top-13, all between branches of the clock tree 70 to 250 ps apart, and 235 pins
  over the 320 ps slew limit at SS, 140 of them on the scan enable tree, which only
  global placement had buffered (runs/top-13.rst). The global route's design repair
  now covers that tree with a 30% slew margin, and the chain repairs slew, setup and
  hold on the routed database ahead of fill (stage 10_repair, runs/eco-4.rst); that
  stage has run only on copies of the tile. The shift mode's miss of 258.9 ps on the
  reset input came from the functional mode's 1 ns bound on the reset pins; with
  the reset pins constrained as tester inputs in the shift mode, flat timing of run
  top-13's netlists meets setup there (+24.6 ps at SS).
- Flat timing against the top's own run. The FF setup difference (+90.6 ps flat,
  +134.5 ps in the top's run) comes from the tile's Liberty view, which keeps the
  long wire behind the tile's scan_out[1] as a pin capacitance only; flat timing is
  right, and at SS it finds a 38.1 ps miss on that path that the top's run does not
  see. The fix is a port buffer at that tile output, which needs a new tile run and
  its sign-off. The shift mode's hold difference came from flat timing, which read
  the kit's sequential libraries; it now reads sign-off's copy and agrees (-19.2 ps
  at SS). The tiles' input side arrives late from clock skew, not from budgets:
  ten spot pins of tiles 0 to 3 exceed their 300 ps budget by up to 51.9 ps at SS.
- The top's clock tree. Gates are clocked ahead of their registers by the depth
  of their own subtrees (review finding L4): port register skew is 75.3 ps at SS
  and clock slew reaches 317.6 ps at one delta-row register, behind a fanout twin
  left 100 um from its loads. The delta rows' gates, the banks' line and read gates
  and the refresh queue's entry gates now take their enables from registers beside
  them. The last two came after run top-13. Their review (rows L5 to L7) found
  the tick port reaching 241 registers through up to 16 cells, which a port
  register now ends (row L8), and a 31-cell path from the queue's waiting count
  through the issue choice to the entry enables (row L6). That path missed by
  103.5 ps after run top-15's global placement. The queue now compares the
  banks' next buffer entries before the grant is known (row L10), which takes
  the path from 868.9 ps to 649.4 ps in a synthesis without wires. In run top-17
  the entry enables pass after detailed placement (+5.2 ps) and after the global
  route's repair.
- The top's IR drop: 6.34% on VSS and 3.33% on VDD at the east SRAM column in run
  top-13, against 2.5%. With the revised bump plan the same database drops 3.73% and
  3.42% (runs/ir-1.rst), and the next top run doubles the M8 and M9 straps, estimated
  at 2.28% and 2.27%. The locked SRAM power is added to each SRAM's own Liberty power,
  so sign-off counts 6.8 to 7.1 mW per SRAM where the specification counts 4 mW
  (pending row locked_macro_mw).
- The top's comparison with the RTL fails on run top-13's final netlist: 28 of
  19,920 registers (the refresh interpolator's result word and four stream bits of
  the delta rows). Both causes are in synthesis (runs/top-13.rst) and are fixed
  (commit 9833cda); a synthesis with the fixes passes all 7 items, but no routed
  layout has been built from it yet.
- The hand-off views. The FF models now carry each output's earliest clock to
  output (runs/views-2.rst), and on run tile-8, with its port buffers at their
  pins, `make check-views-tile` passes every case within 0.2 ps. The top's views
  are still top-13's, whose check fails on 13 outputs with long port wires at FF
  (pessimistic) and 5 at SS. The SS models remain optimistic for hold at SS, by
  up to 25.5 ps at the top.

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
