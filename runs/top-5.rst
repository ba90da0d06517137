top-5: detailed routing from an overflowing global route
========================================================

Run top-4 left the top with a global route that overflowed by 2,424 cells, 2,163 of
them on M6 (review finding L3). This run took that database on to detailed routing,
to reach a routed top, a GDS and a whole sign-off run however dirty. It did not get
there, and the flow now stops at an overflowing global route instead.

Detailed route
--------------

With 12 threads the first round ran 68 minutes and used up to 35 GB::

    Completing 50% with 16341 violations.
    elapsed time = 00:25:22, memory = 24850.67 (MB).
    Completing 100% with 26054 violations.
    elapsed time = 01:07:58, memory = 31902.67 (MB).
    [INFO DRT-0199]   Number of violations = 36463.

The second round went through its first fifth in 19 minutes and then stalled in the
congested region over the mirrored tiles (30,449 violations at 20% after 30 minutes),
so the run was stopped. At that rate the rounds alone would have taken the rest of
the session, with the top's sign-off run still to come. The rounds had been capped at
one, but the router's cap counts from zero, so it went on to a second. The flow no longer passes overflow on to the detailed
router: the top's settings no longer allow it, and the global route stage stops
where overflow is left (run top-6).

Clock gates and hold
--------------------

The timing of the global route database, with placement parasitics, narrows finding
L4 to two gate enables and the scan hops::

    clone_1_u_tick_in/u_tick_gate/u_icg/ENA   slack -166.83
    u_command/u_read_gate/u_icg/ENA           slack -166.34
    u_refresh_queue/g_entry[40].u_vol_gate    slack  -16.03
    g_row[2].u_delta/word[98]$_SDFF_PN0_/D    slack  -11.94

The tick gate's clone is one the tree builder made: it moves and clones clock gates
towards the middle of their registers, and this clone sits 100 um from tick_valid,
behind four long wire buffers. The read-back gate's enable came from the eight banks'
ready flags, whose registers stand across the die. The read-back gate now opens for
the whole read and its data registers load on the ready flags.

The arrivals at the clock tree's database show why the scan hops miss hold. Each gate
is clocked ahead of its registers by the depth of its own subtree, and many gates feed
registers spread over the die:

================================================  ======  ====  ========  ==========
Gate                                              early   regs  span      arrivals
================================================  ======  ====  ========  ==========
u_sequencer/g_row[1].u_second_gate                236 ps  73    417 um    606-709 ps
u_issue/u_bus_gate (clone)                        224 ps  242   422 um    713-746 ps
g_bank[5].u_bank/u_write_gate                     200 ps  251   184 um    785-792 ps
g_row[3].u_delta/g_tile[0].u_result_gate          186 ps  136   246 um    707-775 ps
g_bank[5].u_bank/u_read_gate                      180 ps  146   248 um    740-760 ps
================================================  ======  ====  ========  ==========

The 3,764 free registers of clk_core arrive from 666 to 826 ps (median 739), and the
15,679 gated ones from 606 to 837 ps, so neighbours on different branches differ by up
to about 230 ps at SS. Two calls of hold repair with setup misses allowed and the scan
enable free (so that shift hops were timed at 1 GHz) placed 8,676 and then 4,521
buffers and met hold with 10 ps to spare at both corners, but setup then stood at
-974 ps. That is not a fix. Shallower gate subtrees are: one gate for each physical
group of registers, with its own copy of the enable register beside it.

Logic checks on the global route's netlist
------------------------------------------

With no routed top, the logic checks of `signoff run` were run on the global
route's database through a scratch copy of signoff/grk_top.toml (files.odb set to
8_groute.odb, `--only design,size,structure,equiv,rtl,crossings,gatesim`, eight
jobs, 23 minutes)::

    OPEN  size         1 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 70 s
    OPEN  structure    5 of 6 items passed, 144 s
    FAIL  crossings    9 of 10 items passed, 168 s
            fail pending/*: nothing fails under the pending row grk_top:crossings: remove the row
    OPEN  equiv        5 of 6 items passed, 509 s
    FAIL  gatesim      20 of 21 items passed, 641 s
            fail pending/*: nothing fails under the pending row grk_top:gatesim: remove the row
    OPEN  rtl          4 of 6 items passed, 1048 s

The gate-level runs of the top's netlist with the tiles pass, and so does the
crossing check: each failed only on its pending row, which stays while the top has
no routed database. Structure listed 29 unread inputs, the tick word's unused bits
and the two low APB address bits, which signoff/grk_top.toml now lists with their
reasons. Equivalence with the synthesized netlist failed only on the tiles' scan
inputs, which the stitching wires after synthesis; with them held at 0, as scan_en
is, the check passed. The comparison with the RTL is still open: 7,861 of 19,547
registers' next states differ, and 117 netlist and 138 RTL registers have no
partner, among them the command state machine, which synthesis recoded from three
bits to five.

The cause was in the matching. Yosys recoded three state machines to one-hot (the
command, APB and issue grant states) and merged some registers into their row
copies (cancel, clear_write, command_index), and together these left the comparison
without partners for registers that the others read. Its own co-simulation of the
netlist from reset, 64 runs of 20,000 cycles, found no difference. Synthesis now
keeps the RTL's encodings (flow/grk_top/keep_fsm.tcl), and the four constant
row-number bits of the delta rows' output words are listed as retimed. On a netlist
synthesized that way every item of the comparison passed, outputs and registers
proved, with no difference in the random runs.

==========================  ==============  ===============
Figure                      top-4 (groute)  top-5
==========================  ==============  ===============
global route overflow       2,424           2,424
detailed route violations   not run         36,463 (round 1)
setup WNS, flow estimate    -166.8 ps       -166.8 ps
hold WNS, flow estimate     -143.5 ps       -143.5 ps
==========================  ==============  ===============

Not done in this run: fill, GDS, views and the top's whole sign-off run, flat timing,
and the scan shift and floorplan checks of a final top netlist.
