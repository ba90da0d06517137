Erbachel-GRK verification
=========================

The top-level testbench (tb/grk_tb.sv and tb/grk_tb_pkg.sv) drives `grk_top`
only through its ports. Every output word is compared bit for bit against words
that tb/gen_vectors.py computes from the reference model in model/ and writes to
tb/vectors/. A run is chosen with `+test=NAME`, and tb/run.sh builds the bench
once and runs each of them. The tile has no bench of its own. Sign-off tests it
as `dut.u_tile0` inside the top's bench with the runs workload, saturation and
races (designs/grk_tile.json).

Runs
----

Times are Verilator wall-clock seconds from the sign-off bench run of this
revision. All twelve runs take 22.6 s together, against the bench's budget of
40 s.

=============  ==============================================================  =====
Run            Stimulus                                                        Time
=============  ==============================================================  =====
workload       latency probes in every frame slot, then 14 back-to-back walks  2.5 s
               under feed traffic
reset_core     core reset in mid-walk and at minimum length, a load refused    1.4 s
               in reset, no walk before a spot tick
reset_apb      presetn in mid-walk and at minimum length, first accesses       1.0 s
               after it
reset_both     both resets together and in either order                        1.2 s
reset_command  presetn and core reset swept across a load handshake, presetn   1.3 s
               during a clear
table          register map, loads, read-backs, unknown codes, a clear with    1.9 s
               refreshes in flight, clear status
saturation     clamps, saturation flags, spot 100.00 to 100.01, x saturated    1.4 s
               by a strike below the supported range
contract       feed contract at its limits, floods and overflow                3.4 s
races          reloads around the option's own read, ticks and loads of one    3.7 s
               option, spot ticks in the last cycles of a walk, second ticks
               around an entry's grant, tick trains against waiting loads
spot_refresh   ticks one a cycle into four banks, with spot ticks in each      1.3 s
               cycle of the frame, so that a spot meets the slot-3 grant
clear_ticks    vol and rate ticks one a cycle from before three clears to      2.8 s
               after their ends, records read back
test_mode      `test_mode` high with `scan_en` low, so both reset pins act     0.7 s
               directly, with loads, refreshes, walks and both resets
=============  ==============================================================  =====

The races run also holds the section of review row L10. With walks off, it
loads two options of the work group in each bank and sends them 48 pairs of vol
or rate ticks, one pair at a time into an idle queue. The queue compares a
tick's index with its entries one cycle before the tick reaches it. For the
second tick of a pair this compare falls three, two or one cycles before the
grant of the entry that the first tick took, or in the grant's own cycle, in 12
pairs each. One cycle before the grant the tick must see the entry leave and
take a new one, and two cycles before it is the last tick to merge. Each record
is read back after its pair and compared with the model's.

The grant cannot be seen at the ports, so the bench computes it. The record is
read in the bank's first refresh read slot at least three cycles after the tick
reaches the queue (four for banks 4 to 7), and the grant follows that read by
two cycles. A copy of the bench that read the queue's leaving entry found all 48
grants in the cycle that the bench gives.

Eight loads of the inflight group then run inside trains with a tick in every
cycle for 241 cycles, from before the COMMAND write to after the load's end.
Every fourth tick is for the load's own option and the others are fillers for
the other banks. The run fails if a load completes after its train, or later
than the load bound of doc/spec.rst plus the handshake. The bench counts the
option's ticks that reach the queue from 50 cycles after the COMMAND write to
the load's end. The
request is up by then, since the copy of the bench that read the queue saw it
rise 29 to 39 cycles after the write. A vol tick after each load gives an
expected record that does not depend on the order in which the queue took the
train and the load. The run prints both counts, and fails if no second tick was
compared one or two cycles before its entry's grant or if no tick met a waiting
load::

  races: second ticks checked 3, 2, 1 and 0 cycles before their entry's grant: 12 12 12 12
  races: 172 ticks reached the queue while a load of their option waited

The copy that read the queue saw 245 cycles with a tick and an armed load of the
same option, so the bench's count is a lower bound. It also saw 121 cycles in
which a tick's compare found its entry leaving (`leaving_match_next` high), 12
of them from the pairs and the rest from the trains. These figures are from the
161-cycle trains, with a load taken only in a cycle without an update, and have
not been taken again. Each new check failed the
run once in a copy of the bench whose stimulus missed its case:

- second ticks 20 cycles ahead of the grant, with all four counts at 0,
- the load count started 1,000 cycles after the COMMAND write,
- a local copy of grk_refresh_queue.sv in which a load is taken only in a cycle
  without an update, where all eight loads completed after their trains,
- a first tick sent two cycles early.

With `leaving_match_next` tied to 0 in a local copy of grk_refresh_queue.sv,
the run stops at 51,153 ns on the first entry enable assertion that fails,
`vol_open` of entry 0, which is the entry that leaves. With the RTL's assertions
switched off (`+verilator+noassert`), as sign-off's mutant check reads the RTL,
the read-backs of all 12 pairs compared one cycle before the grant fail, the
first at 51,557 ns. The tick is merged into the leaving entry after its read,
so it is lost. Two later pairs of options whose lost tick no later tick of the
same kind replaced fail as well, and so does the final walk, with 22 errors in
all::

  BENCH FAIL at 51557.330 ns, cycle 51557: second tick checked one cycle before its entry's grant: option 544 reads back

The spot_refresh run goes with the slot-3 grant rule of review finding L4. It
loads 64 options and then, in four rounds, sends 64 ticks one a cycle into the
four even or the four odd banks, so that their read buffers stay full, with
four spot ticks 9 cycles apart among them. One of the four is sampled in slot 3
and is pending in slot 0 without a wait, where the refresh that the issue logic
chose for that slot must give way. Walks check every refreshed record against
the model. With the rule removed in a local copy of the RTL (`spot_late` tied
to 0), the run fails at 19,358 ns on the issue logic's assertion that a spot
and a refresh never enter the pipeline together. With that assertion and the
write-back's `refresh_done` assertion also removed, the walk comparison fails
at 20,396 ns::

  BENCH FAIL at 20396.000 ns, cycle 20396: walk 3, option 1538 (versions 0 to 2, spots 4 to 4)

The clear_ticks run was added because the mutant `clear_busy_next = rst_n &
clear_busy` in grk_command passed every other run, none of which has a vol or
rate tick at the port as a clear starts or ends. It checks that the records of
the ticks around a clear's start read back zero and that only the ticks after
its end reach theirs, and the mutant fails it at 7,296 ns on the refresh
queue's `rate_open` assertion.

The test_mode run was added because the other runs tie `test_mode` low, and a
fault in the reset bypass went unseen (mutant 90 below). It stays out of the
tile's list, since the tile has no `test_mode` and sees the same reset and
record timing as in the other runs.

Refresh path at the contract's full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tb/run.sh also runs load_feed, lone_tick and queue_replay, which the sign-off
bench (design.json) does not list. Their figures below are from tb/run.sh at
this revision.

load_feed loads options 10 to 17 of banks 0 to 3 and option 1,357, then sends
8,000 vol ticks, one in every cycle, to banks 0 to 3 in turn, so that each bank
takes one tick in four cycles. At the 600th tick it writes COMMAND = 1 for a new
record of option 1,357. The run fails if the transfer holds PREADY low for longer
than the load bound of doc/spec.rst plus eight `pclk` cycles, if the load ends
after the feed, or if the record does not read back as the model's.

lone_tick sends the same feed and replaces one tick in every 1,001 cycles by a
vol tick for an option of banks 4 to 7, 16 in all, so that each of those banks
meets each frame slot. It then swaps the roles of the two halves. It reads each
lone tick's record back until its vol shows, and fails if a read-back begun 700
cycles or more after the tick (the bound of doc/spec.rst) does not show it.

queue_replay replays the 48 patterns of model/queue_bound.py into the RTL, with
walks off. tb/run.sh writes the patterns' ticks with `--traces` before the run.
Neither the queue's occupancy nor the write-back bus shows at the ports, so
tb/run.sh binds tb/grk_queue_probe.sv into the bench, and the probe reads them
by hierarchical reference. Sign-off builds the bench without the probe. The
bench starts each pattern in frame slot 0 by its own count of cycles since the
core reset was released, and the probe checks the design's frame counter at
each start. The run fails on a dropped tick, on a pattern that starts outside
slot 0, on an occupancy above 38 (ten entries below `REFRESH_DEPTH`), when it
finds no tick or no write-back to measure, or when no probe reports.

=============  ===========================================================  ======
Run            Result                                                       Time
=============  ===========================================================  ======
load_feed      PREADY low for 136 cycles                                    1.0 s
lone_tick      every lone tick shown by a read-back begun at most 30        2.1 s
               cycles after it
queue_replay   occupancy 38 of 48, slowest write-back at its bank 169       11.5 s
               cycles after its tick
=============  ===========================================================  ======

Each of these checks failed once on a bad input. With a local copy of
grk_refresh_queue.sv in which a load is taken only in a cycle without an
update, load_feed's COMMAND write timed out on the bench's APB limit and held
PREADY low for 4,011 cycles. With a local copy of grk_top_issue.sv whose grant
takes the first non-empty pool alone, 8 of lone_tick's 32 ticks were not in
their records 700 cycles later::

  BENCH FAIL at 6230.230 ns, cycle 6230: vol tick for option 1226, sampled at cycle 5425, not in its record at a read-back begun 706 cycles later

queue_replay failed on a trace of 300 vol ticks into bank 0, one in every cycle
(occupancy 48, 169 ticks dropped), and on a trace file that does not exist.
It also failed with the probe's margin raised to 11 entries, with the bench's
frame offset moved by one slot (40 pattern starts in slot 3 before the run
stopped), and when built without the probe::

  BENCH FAIL at 309845.000 ns, cycle 309845: queue probe: occupancy 38 leaves less than 11 of 48 entries
  BENCH FAIL at 1420.000 ns, cycle 1420: queue probe: a pattern starts in frame slot 3, not 0
  BENCH FAIL at 309846.000 ns, cycle 309846: replay: no queue probe reported, so occupancy and write-back latency went unchecked


Assertions
----------

Some modules carry immediate assertions, and a run fails on any of them. Each
module starts its checks once a reset has reached it, since its registers power
up at random. The delta rows' result, prior and word gates, each bank's line
and read gates and the refresh queue's entry gates take their enables from
registers loaded a cycle ahead (review finding L4). Beside each of these
registers an assertion compares it with the decode that it replaces, in every
cycle from the first reset edge on, reset cycles included.

Each of these assertions fails in the workload run when its register is given
a wrong input, as below, and passes with the input restored. The first four
rows are from the change that added those registers, the last four from the
read and entry gates.

============  ======================================  ========================
Register      Wrong input                             First failure
============  ======================================  ========================
prior_open    capture_next[t], without loaded[t]      row 0, tile 0, 34,042 ns
result_open   capture[t], so one cycle late           row 0, tile 0, 34,006 ns
word_open     loaded[t] ANDed with the first-step     row 1, 34,007 ns
              term instead of ORed
line_open     slot + 2 == SLOT_WALK_DATA              bank 0, 127 ns
read_open     read_accept, so one cycle late          bank 0, 1,636 ns
index_open    allocate_next without the merge term    entry 4, 40,254 ns
vol_open      write_vol_next without the rate term    entry 3, 40,117 ns
rate_open     allocate_next in place of merge_next    entry 0, 40,353 ns
              or allocate_next
============  ======================================  ========================

These mutants were run before the change of review row L10, after which the
merge term of allocate_next is merge_found_next. They have not run again.

The read buffer's enable is computed from the issue logic's choice rather than
its grant, which differ only when a late spot clears the slot-3 grant. Records
land only in slots 0 and 2, so no read accept depends on that. With the grant
in place of the choice, the workload, contract and spot_refresh runs pass as
well.


Coverage
--------

Coverage is measured by `signoff run CONFIG --only coverage` over all runs of
the level. Every module has a procedure or a branch, so none is held to toggles
and no toggle figure is reported.

=====  ===============  ======================  ==================
Level  Runs             Lines                   Branches
=====  ===============  ======================  ==================
tile   3, before        222 of 228 (97.4%)      60 of 63 (95.2%)
tile   3, after         222 of 228 (97.4%)      60 of 63 (95.2%)
tile   3, tile-7        221 of 227 (97.4%)      58 of 61 (95.1%)
tile   3, L4 enables    221 of 227 (97.4%)      58 of 61 (95.1%)
top    9, before        1,158 of 1,180 (98.1%)  400 of 413 (96.9%)
top    10, after        1,158 of 1,180 (98.1%)  401 of 413 (97.1%)
top    10, L4 before    1,178 of 1,200 (98.2%)  411 of 423 (97.2%)
top    10, L4 enables   1,202 of 1,224 (98.2%)  421 of 433 (97.2%)
top    11, L4 read      1,229 of 1,249 (98.4%)  434 of 445 (97.5%)
tile   3, L10 races     221 of 227 (97.4%)      58 of 61 (95.1%)
top    12, L10 races    1,256 of 1,276 (98.4%)  444 of 455 (97.6%)
tile   3, bounds        221 of 227 (97.4%)      58 of 61 (95.1%)
top    14, bounds       1,286 of 1,306 (98.5%)  453 of 465 (97.4%)
=====  ===============  ======================  ==================

The tile-7 row is the whole sign-off run of tile-7, after the fraction's constant
low bits left the tile's RTL. The L4 rows are the top just before and after its
clock gates took enable registers of their own (review finding L4), and the
last row is the top after the banks' read gates and the refresh queue's entry
gates took theirs and the spot_refresh run was added. The points that the first
change added were all reached, and the unreached points were the same as
before it. After the second, the unreached branches are the same less one:
the issue logic's branch that picks among banks whose next record is being
read (`landing_later`), which no run reached before, is now reached, and 20
lines are unreached against 22. The tile's RTL did not change, so its coverage
was not run again then. The L10 races rows are both levels after the races run
took the section of review row L10. The top leaves exactly the points unreached
that the bench before the section leaves on the same RTL. Both levels were above the bar of 90% of lines and of
branches before any change, so no stimulus was added for coverage alone. The test_mode run reaches
the bypass branch of `grk_reset_sync`. The points still not reached include the
saturating branches of the evaluator (`grk_poly_eval`, `grk_mul`), the default
arms of the state machines, and the APB states in which a table command waits
for the previous acknowledge or sees the core enter reset before its request
rises. The last case is specified (it ends with PSLVERR), but no run lands a
core reset in those few `pclk` cycles. Sign-off lists every point in
coverage/uncovered.txt of its output folder.

The bounds rows are the RTL with the queue's load entry, the grant of records
that have waited in their read buffer and the counters' reset mask, at commit
984551f. The top's row counts the twelve runs and the extra bench's load_feed and
lone_tick ([[extra_bench]] in signoff/grk_top.toml), and the twelve runs alone
reach the same points.


Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and a
mutant is caught when some run fails or hangs. The numbers are sign-off's and
stay the same while the RTL does.

=====  ===========  ========  ========
Level  Bench        All       Control
=====  ===========  ========  ========
tile   before       29 of 30  18 of 20
tile   after        30 of 30  18 of 20
tile   L4 enables   30 of 30  18 of 20
tile   L10 races    30 of 30  18 of 20
top    before       29 of 30  16 of 20
top    after        29 of 30  17 of 20
top    L4 enables   29 of 30  18 of 20
top    L4 read      28 of 30  18 of 20
top    port reg.    28 of 30  18 of 20
top    bank copy    28 of 30  18 of 20
top    queue merge  28 of 30  18 of 20
top    L10 races    28 of 30  18 of 20
tile   bounds       30 of 30  18 of 20
top    bounds       28 of 30  19 of 20
=====  ===========  ========  ========

The enable registers of finding L4 changed the top's draw, since their
expressions joined the control logic, so the top's mutants below are numbered
as in that draw. The L4 read row is the top after the banks' read gates and the
refresh queue's entry gates took their enable registers. That change removed
the expression of the old mutant 5 (the slot-3 withdrawal), so mutants 6 to 15
of the draw over all modules moved down by one and mutant 15 is new. The control
draw kept its numbers. The port register row is the top after the tick port
register of review row L8 (commit 7ad2c40). Its draw and its four survivors are
those of the L4 read row, and coverage stays at 98.4% of lines and 97.5% of
branches. The bank copy row is the top after the banks' second frame counter
(review row L9, commit 95b52fc), with 98.4% of lines and 97.6% of branches. Its
draw over all modules keeps the same four survivors, and in the control draw the
survivors 109 and 110 of the table below (the same expressions) are numbered
108 and 109. The queue merge row is the top after the change of review row L10
(commit 3990bf8), with the same survivors as the bank copy row, 98.4% of lines
and 97.6% of branches. The tile's RTL did not change, and neither its coverage
nor its mutants were run again after the L4 enables. The L10 races rows are
both levels on the same RTL after the races run took the section of review row
L10, in which the tile is tested as well. Both draws and their survivors are
unchanged at both levels.

The bounds rows are both levels at commit 984551f, with the extra bench. The
top's changes moved its draw. Its survivors there are mutant 16 of the draw over
all modules (below), 22 (equivalent, as before) and 109 of the control draw,
which is the old 110. The expressions of the old survivors 15 and 109 are no
longer drawn. The tile's draw and survivors did not change.

Survivors
~~~~~~~~~

========  ==============================================  ======================
Mutant    Change                                          Disposition
========  ==============================================  ======================
tile 13   grk_tile.sv:59, bit 18 of the positive          caught by saturation
          saturation value of x stuck at 0
tile 91   grk_tile.sv:146, spot_valid_q reset to 1        equivalent at the
                                                          top's ports
tile 100  grk_tile.sv:79, phase reset to 1                equivalent at the
                                                          top's ports
top 16    grk_gray_sync.sv:26, bit 8 of DROP_COUNT's      equivalent at the
          Gray register reset to 1                        ports
top 15    grk_top_issue.sv:524, !write_slot[b] inverted   refresh latency, which
          in the queue's view of waiting write-backs      the spec leaves open
top 22    grk_func_log.sv:25, bit 0 of                    equivalent
          exponent_term[2:0] - 3'd1 stuck at 1
top 90    grk_reset_sync.sv:23, rst_in_n stuck at 0 in    caught by test_mode
          the test-mode bypass of u_apb_reset_sync
top 92    grk_bank.sv, slot == 2'd3 stuck at 1 in         set aside by sign-off,
          result_capture_next                             redrawn
top 99    grk_delta.sv, capture_next stuck at 1 in        set aside by sign-off,
          prior_open                                      redrawn
top 109   grk_refresh_queue.sv:544, entry 47 loads        refresh latency, which
          HOLD_FRAMES as 7                                the spec leaves open
top 110   grk_command.sv:85, bit 5 of clear_address       clear order, which the
          inverted at its output                          spec leaves open
========  ==============================================  ======================

Tile 13. The spec saturates x = ln S - ln K like every other step, but no
record inside the supported ranges reaches it. The saturation run now loads
option 1,312 with a strike of 0.5 (ln K = -0.69), vol 2 and four years. At the
top spots of the saturation walks x saturates to 8, d1 stays near 4, and a
wrong saturated x changes delta and vega in the output word.

Tile 91. The mutant writes the spot register into the spot bank of the last
tag on every cycle of a tile reset. After a core reset the first walk carries
tag 1 and the second tag 0, and each walk start writes its own tag's bank
before the tile reads it, so the value written in reset is never read. Only the
tile's `res_data` between valid strobes can differ, and the interface leaves
those cycles undefined.

Tile 100. Phase restarts at 1 on every record, and the top's frame counter and
the tile's phase leave reset together, so the mutant only moves which frame
registers load before the first record. Each of them is loaded again by that
record's own frame edges before it is used, and `res_valid` does not depend on
phase. As for 91, only `res_data` between valid strobes differs.

Top 15. The issue logic tells the queue which options have a refresh
write-back waiting in a bank's write buffer, so that a new entry for such an
option is held. With the mutant, a write-back that waits for its write slot is
left out and one in its write cycle is counted. A waiting write-back needs no
hold, though: it is written within three cycles, and an entry is allocated at
least three cycles before its record read (one cycle to the pick and two more
to the read), with the read in the bank's slot 1 and the write in its slot 2.
So every record read still follows the write-back, and the mutant moves only
the time at which some refreshes are issued, and with it their write-backs and
the walks that they request. As for 109, no check at the ports can tell this
apart without a latency requirement.

Top 16 (bounds draw). The Gray register of DROP_COUNT takes a nonzero value
while the core is in reset. The `pclk` side reads zero while it sees the core
in reset, and it sees the reset release only after the register's first value
out of reset, which is zero, has reached the count register, so no read can
show the reset value. The counters' unit bench (tests/counters/run.sh) holds
this mask to account with a synchroniser model that takes each bit early or
late, but its top is `grk_control`, so sign-off cannot count it.

Top 22. LN2 (2,907,270) is even, so `exponent_term` = (p - 12) LN2 + 1 is
always odd and bit 0 of `exponent_term - 1` is always 0. Forcing it to 1 adds 1
to the three-bit sum whose bit 2 is the rounding carry. That bit changes only
when the low two bits of the sum are 11, and then the sum rounds up either
way, so ln S is the same for every input.

Top 90. In test mode the APB side stays in reset for good, so the first APB
transfer of the test_mode run times out.

Top 92. The bank's copy of the capture follows its last line bit alone, so the
delta tile's result gate opens in every cycle of a walk record's frame rather
than only at its capture. The extra load before the capture is overwritten by
it, and the word register and the prior write-back take the holding registers
in the cycle after the capture, before the next extra load. Only the prior
bank's write data pins change, and only while the bank is idle, so sign-off
sets the mutant aside by its rule for RAM pins.

Top 99. The delta tile's prior gate opens whenever the record is loaded rather
than only at its capture. The extra loads take prior bank reads that no output
uses, for the same reason as in 92, and sign-off sets the mutant aside.

Top 109. Entry 47 of the refresh queue holds a refresh of an option with one
in flight for seven frames rather than six, so that refresh lands one frame
later. The queue allocates its lowest free entry, so entry 47 is used only when
the other 47 are full. The spec gives no bound on refresh latency, and beyond
the feed contract the number of dropped ticks depends on issue timing as well.
No check at the ports can tell the two apart without a latency requirement, so
we list this as an open point of the spec rather than of the bench.

Top 110. The clear still writes all 256 addresses of each bank once, in 256
frames, in a different order (0, 33, 2, 35 and so on). Only a walk that runs
during the clear could see the order, and the spec does not give one.
