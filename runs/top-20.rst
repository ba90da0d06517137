top-20: the top on the RTL with the refresh bounds and the counters' mask
=========================================================================

Run top-20 is the first top run on the RTL of commit 984551f, whose refresh queue
keeps an entry for a load, whose issue logic grants a record that has waited four
cycles in its read buffer ahead of landings, and whose counters read zero while
the core is in reset. It was built by `make build/grk_top/8_groute.odb` on 8
threads at commit 19fee9b, the first flow that splits the scan enable and test mode
into fanout trees before the timing-driven placement, and its global route ran at
commit ad9a741, which lets an overflow of at most 20 units go on to the detailed
router. Run top-19 and then the tile's sign-off run ran beside it.

Placement
---------

Synthesis gives 95,818 cells, 2,174 more than the RTL before the change (93,644 in
top-19). A placement trial of the RTL with the refresh changes alone (commit
09a3173, without the fanout trees, 6 threads, beside top-19) gave the same size
and took 54 minutes of global placement.

=================  ==========  ==========  =========  ==========  =======  ===========
Run and stage      Time        Setup (ps)  TNS (ps)   Hold (ps)   Cells    Utilization
=================  ==========  ==========  =========  ==========  =======  ===========
trial, 5_gplace    54 min      -202.2      -2,254.2   +8.6        103,058  65.1%
trial, 6_dplace    2 min       +11.1       0.0        +9.2        103,062  65.1%
top-20, 5_gplace   12 min      -372.7      -4,520.0   +21.6       103,120  65.2%
top-20, 6_dplace   2 min       +5.6        0.0        +21.4       103,128  65.2%
=================  ==========  ==========  =========  ==========  =======  ===========

The fanout trees took the scan enable's 20,258 loads onto 1,150 buffers, these onto
76 and those onto 4, so that the input buffer drives four loads before the
timing-driven placement. Global placement then took 12 minutes against the trial's
54 and top-19's 71. Setup at the end of global placement reads worse, but its
repair in detailed placement meets it, as in the trial.

Clock tree and global route
---------------------------

The clock tree stage (19 minutes) ended at setup -143.6 ps and hold -49.2 ps with
6,073 hold buffers and 120,538 cells. The setup miss runs from the command's
bank_cancel register through three BUFx2 hold buffers on a net of 27.3 fF to bank
3's write record, and the hold miss is record SRAM 1 into tile 1's rec_data.

The global route (161 minutes) had no overflow after 14 extra rounds, and each of
its three routes passed the overflow check with 0 units. Before repair it read
setup -185.3 ps and hold -68.5 ps, and after repair setup -112.4 ps (TNS -608.4 ps)
and hold -42.3 ps, on 124,619 cells at 66.7%. Stack samples of its design repair
showed each new repeater rerouting the dirty nets and scanning the whole grid for
overflow (grt::FastRouteCore::getOverflow3D under ensureWireParasitic), which is
where most of the stage's time goes.

Detailed route
--------------

The detailed route ran on 14 threads from the global route's database, with the
flow of commit 9a62874, whose stage inputs for the route are those of commit
ad9a741. The stamps of detailed placement and the clock tree were written again
without running those stages: the only change to their inputs since they ran is
ROUTE_OVERFLOW_LIMIT in flow/grk_top/route.mk, which only the global route reads.
The route took 75 minutes in one session, at 20.9 GB peak, and its rounds left
38,448, 6,193, 4,629, 177, 9, 3, 3 and 0 violations. Round 0 is within 0.5% of
top-13's (38,281).

Repair after the route
----------------------

On the routed parasitics of flow/extract.tcl, before repair, setup read -113.8 ps
at SS and hold -47.2 ps at SS and -13.8 ps at FF, with 377 endpoints under the
top's 5 ps hold margin and 34 slew violations. The setup misses were the same
paths as at the global route: the command's bank_cancel register into bank 7's
and bank 3's write records, through a chain of hold buffers that the global
route's hold repair had put on the net. The first of them drives both the
functional inverter and the scan input of the next register of its chain, so the
shift hop's hold delay also lies on the functional path.

Stage 10_repair inserted 19 buffers for the slew violations, resized 83 cells (37
to a larger size, 46 to a faster threshold voltage), cloned one and swapped the
pins of one, which took setup to +0.03 ps, and put 870 hold buffers in three
passes (384, 39 and 1 endpoints under 5 ps), after which no endpoint was under the
margin: setup 0.0 ps and hold +5.7 ps at SS, setup +269.0 ps and hold +5.0 ps at
FF, on 125,509 cells at 66.8%. It opened 1,417 nets for the detailed router.
The first route of those nets stopped in its third round on a pin without an
access point (DRT-1231, the scan input of u_issue's bus_word[204] register);
scripts/droute_resume.py opened that pin's net and routed again from the start.
The second route of those nets left 3,907, 244, 143, 14 and 0 violations in 32
minutes on 14 threads (20.8 GB peak), with no antenna violation.

Final database
--------------

The final stage reads setup -53.4 ps (TNS -233.3 ps) and hold -15.4 ps at SS on
its own extraction, against setup 0.0 ps in the repair stage, whose figure took the
reopened nets from the global router's estimate. The setup miss is still the
bank_cancel path into bank 7's write records: its capture clock at the write record
comes 45.5 ps earlier than the launch (16.5 ps at the global route), and three wires
of its route across the die take 51 to 155 ps each. The hold miss is record SRAM 1's
read data into tile 1's rec_data, where the tile's view asks 74.1 ps of hold.

The first sign-off run on this database stopped in its equivalence check: Yosys
refused the final netlist, since the fanout trees of flow/global_place.tcl give each
buffer and its output net one name (scan_en_tree0_0). flow/finish.tcl now renames
such nets with the suffix _net and fails on a clash that it can't clear (seen
failing on a scratch copy of the tile's database with both names taken). It renamed
1,230 nets here, and the final stage and the GDS ran again.

Sign-off
--------

The whole sign-off run (`signoff run -j 11 signoff/grk_top.toml --record`, 75
minutes, inputs of commit 36b8967) ends SIGNOFF FAIL: 21 checks pass, and four
fail only because nothing fails under their pending rows any more, so those rows
are gone from signoff/pending:

- rtl: the final netlist against the RTL passes every item; 76 of 66,513 compare
  points rest on 20,000 random cycles rather than a proof.
- routing: no violation and no open net.
- drc: no judged marker on the 305 of 1,521 windows that the deck ran.
- lvs: the GDS's metal and vias trace to the netlist with no short or open (the
  kit has no device deck).

Open, each with its pending row:

- slack: setup -53.4 ps in func at SS on 21 endpoints (TNS -233.3 ps), the
  bank_cancel paths above; hold -15.4 ps at SS at tile 1's rec_data[66] and -2.5 ps
  at FF on three sequencer endpoints (terms into g_row[1].first_data); TT and the
  other checks meet. In shift mode at SS, rst_core_n misses by 186 ps into the D pin
  of u_control/u_core_reset_seen's first stage, the pclk synchroniser that the
  counters' mask of commit 984551f added: in test mode the core reset synchroniser
  is bypassed, and the path counts the core clock's latency at the reference pin
  (753 ps) plus the tester's 200 ps against the 1 ns bound between the clocks. The
  scan enable holds that register on its scan input in shift mode, so the D pin
  captures nothing there.
- clocks: port register skew 62.8 ps at SS against 50 ps (215 of 634 port
  registers); clock slew 56.0 ps at TT, within 60 ps.
- electrical: 23 pins over the 320 ps slew limit at SS (worst 396.5 ps, at a
  buffer that the repair stage inserted on the global router's estimate).
- ir: 2.72% on VDD and 2.75% on VSS at the east prior SRAM column, against 2.5%.

Power on the workload of the final netlist is 160.9 mW, with the tiles at 4.27 mW
each from their own run and the SRAMs at their Liberty power plus the locked 4 mW.
The top's hand-off views (`make views-top`) were written from this database, and
`make check-views-top` passes all six cases, every judged arc within 5 ps of the
routed netlist (worst -0.9 ps, scan_out[4]).

Own checks on the routed database
---------------------------------

- `make check-final`: the floorplan check passes on both routed levels (top-20 and
  tile-8), with 17 chains and 19,984 scan flops at the top, and its bad case fails.
  The target rebuilt the tile's final stage, since flow/finish.tcl had changed, and
  the new database is byte for byte the one that tile-8's sign-off read.
- `make scan-shift-top`: 17 of 17 chains shift on the final netlists of top-20 and
  tile-8.
- `make flat-timing` (both levels' netlists and parasitics, four cases side by
  side):

  ============  ==========  =========  =========  ========
  Case          Flat setup  Top setup  Flat hold  Top hold
  ============  ==========  =========  =========  ========
  func SS       -53.4       -53.4      -33.3      -15.4
  func FF       +224.9      +224.9     -11.3      -2.5
  shift SS      +50.7       -186.0     -33.3      -15.4
  shift FF      +319.4      +179.5     -11.3      -2.5
  ============  ==========  =========  =========  ========

  Figures in ps. Hold from record SRAM 1 into tile 1's record registers is 18 ps
  worse flat than through the tile's Liberty view at SS (u_tile1/record[66], then
  record[114] at -17.4 ps and eight more under -5 ps), so the tile's view is
  optimistic for hold at its record inputs. The shift SS setup miss in the top's
  run is the reset path above. Flat timing ran while a trial of the shift SDC named
  that path false (see below), and reads +50.7 ps there.

A trial added a false path from rst_core_n to that D pin in the shift SDC, with
the reason above. A run of the slack check alone on the same database then met
setup in shift mode at every corner, with the other five misses as above. A run of
the sdc, exceptions and constrained checks failed constrained: "clk_core to pclk:
no bound on the paths to u_control/u_core_reset_seen/stage1$_SDFF_PN0_/D", since a
crossing needs a max delay, and a max delay of 1 ns misses here by the reference
pin's latency. The trial constraint is not committed, and the miss stays open.
