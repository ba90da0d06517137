top-11: no placement rows in the margins over the tiles and banks
=================================================================

In run top-10 global placement put 2,772 cells of the function pipeline and 763
of the banks into the 6 um margins above and below the rows of tiles and banks,
up to 210 um east of the west strip. Run top-11 removes the placement rows from
both margins between the west strip and the east column. The floorplan is
otherwise that of top-10: padding of one site, west strip 69.7 um, delta strip
35.6 um, die 381.9 x 384.5 um.

The margins stay empty, and the exponential unit stays in the west strip (x: 8.4
to 38.1 um). The refresh interpolator still reaches east through the channel
between rows 2 and 3 (x: 5.5 to 352.1 um, y: 256.6 to 307.3 um), and the spot
interpolator sits in the east column as planned.

Placement
---------

============================  ===========  ===========  ===========
Figure                        top-7        top-10       top-11
============================  ===========  ===========  ===========
setup WNS, global placement   -192.7 ps    -386.8 ps    -193.5 ps
setup WNS, detailed           -68.9 ps     -132.6 ps    -15.2 ps
setup TNS, detailed           -1,581 ps    -2,922 ps    -22.3 ps
hold WNS, detailed            +8.6 ps      +9.4 ps      +9.2 ps
cells, detailed               98,991       99,165       99,047
utilization                   69.6%        64.8%        64.8%
overflow estimate             146          328          389
u_func_pipe west / east       23,501 /     25,584 /     27,647 /
                              10,314       8,685        8,497
============================  ===========  ===========  ===========

The function pipeline counts for top-10 and top-11 are from global placement.
The overflow estimate is one over capacity in scattered M6 cells over row 0 and
its banks (capacity 3, usage 4), the kind that top-7's global route cleared in
its rip-up rounds.

Clock tree
----------

The tree's hold repair now covers the shift hops too (HOLD_REPAIR_SHIFT = 1).
Before repair, setup missed by 220.3 ps at the enable of delta row 0's word gate
(g_row[0].u_delta/u_word_gate), the gate timing of review finding L4, and hold by
123.9 ps on scan hops of the exponential unit. Setup repair ended at -75.7 ps on
41 endpoints, hold repair found 6,837 endpoints and inserted 7,129 buffers::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 6837 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7129 hold buffers.

==========================  ===========  ===========
Figure after the tree       top-7        top-11
==========================  ===========  ===========
setup WNS                   -120.9 ps    -81.8 ps
setup TNS                   -487 ps      -2,761 ps
hold WNS                    -59.4 ps     -8.9 ps
hold repair                 functional   with shift
hold buffers                2,135        7,129
cells                       114,425      115,949
utilization                 70.8%        66.0%
==========================  ===========  ===========

The worst setup path now runs into the spot interpolator's multiplier, with its
launch register's clock 112 ps later than the capture register's (833.1 against
720.6 ps). The worst hold path runs from tile 0's results to the delta row's
result register, 8.9 ps short, so the prior banks' address pins, which missed
hold by 59.4 ps in top-7, now miss by no more than that.

Checks on the placed database: the floorplan check passes (outline 381.9 x
384.5 um, 17 chains, 19,556 flops, SLVT 15.0%), and the early sign-off run passes
its taps, exceptions, constrained endpoints and constraints (5 checks).

Global route
------------

The global route ended without overflow after 16 of its 20 rip-up rounds (M2
30.3%, M3 35.1%, M6 24.3% of capacity used) in 24 minutes. On its parasitics,
before repair, setup stood at -305.6 ps and hold at -136.6 ps. Design repair
then added 352 buffers on 237 nets with slew misses.

The setup repair started at -202.6 ps, TNS -50,523 ps, on 322 endpoints, the
worst at delta row 0's word gate enable (review finding L4), and ended at
-117.5 ps on the spot interpolator's multiplier in about 25 minutes::

    final |  17 |  561 |  50 |  2 |  60 | +0.0% | -117.507 | -48702.9 | -3946.8 | 45 | u_func_pipe/u_spot_interp/...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 2555 endpoints with hold violations.

The hold repair, shift hops included, took over two hours. Its first 1,000
iterations brought the hold TNS from -31.3 ns to -2.8 ns, the next 1,500 gained
almost nothing, and its last pass ended at -63.1 ps and -166 ps TNS on a scan hop
of the exponential unit's multiplier (u_mul_t/sum_word[1], SI pin). The stage
ran past the two-hour limit that the Makefile then gave every stage; its
``timeout`` wrapper was ended by hand so that the stage could finish, and the
top's stages now have four hours. The database is the one the script saved,
unchanged.

===========================  ==============  ==============
Figure                       after the tree  global route
===========================  ==============  ==============
setup WNS                    -81.8 ps        -164.3 ps
setup TNS                    -2,761 ps       -7,251 ps
hold WNS                     -8.9 ps         -60.3 ps
cells                        115,949         122,060
cell area                    17,421.8 um2    17,929.6 um2
utilization                  66.0%           66.3%
antenna violations           not run         0
===========================  ==============  ==============

Setup and hold both read worse on the router's parasitics than on the tree's
estimates, and the hold misses come from scan hops between registers on
different branches of the tree. The worst hold path is a scan hop between two
registers of the exponential unit's multiplier (u_mul_t, carry_word[9] to
sum_word[1]), which at FF on the router's parasitics are clocked at 457.4 and
749.2 ps, 292 ps apart, with 17 hold buffers already in the hop. Read again on
this database with placement parasitics, the two clocks stand at 440.1 and
601.2 ps. The launch register's leaf buffer hangs directly on a level-4 branch,
while the capture register's leaf (clkbuf_leaf_135) hangs on a level-4 branch
with a long wire, which the tree builder's net repair cut with two buffers (61.8
and 33.6 ps)::

    clkbuf_4_13_0_clk_core_regs/Y   1   31.59 fF   19.99 ps   439.53
    wire27729/Y                     1   18.71 fF   61.78 ps   501.31
    wire27728/Y                    10   36.21 fF   33.57 ps   534.88
    clkbuf_leaf_135_clk_core_regs/Y 20  15.81 fF   64.06 ps   598.94

So part of the skew between branches in finding L4 is leaves that the builder
joined to a distant branch, not the gates. What hold misses remain after the detailed
route go to the hold ECO (flow/eco.tcl).

Detailed route
--------------

The detailed route ran on 14 threads. Pin access took 3.7 minutes (top-7: 8.5),
and the first round took 67 minutes (top-7: 75) and ended with 47,177
violations, more than top-7's 38,372. As in top-7 they sit mostly on M2 and M3,
the cells' pin layers::

    Viol/Layer      M1     M2     M3     M4     M5
    EOL              0   1725    867    495     98
    Metal Spacing  218   1090   3629   1001    448
    Recheck         29   5843   3985   1365    457
    Short            0   4205   2024   1024    549
    eolKeepOut       0   9176   2863   2538    501

So the padded placement did not reach the router. After detailed placement no
two cells of top-11 abutted, but the clock tree and global route stages
legalised their buffers, and the cells that those displaced, without the
padding. Counting neighbours in each row:

=================  ===========  =================  ======================
Database           pairs        abutting pairs     with a hold buffer
=================  ===========  =================  ======================
detailed place     97,665       0                  0
clock tree         114,564      20,260 (17.7%)     5,966
global route       120,650      26,085 (21.6%)     7,958
=================  ===========  =================  ======================

Legalising the global route database again with the padding, in a scratch
session, placed every cell (average move 0.6 um, largest 14.6 um, wire length
+5%) and left no pair abutting. Every stage after placement now sets the
padding when it loads its database (flow/clocked.tcl).

We stopped the detailed route at the start of its second round, since at
top-7's pace it would have needed many more hours and the database it routes
still has the abutting cells. Top-11 is not taken further. Its netlist comes
from the RTL before the enable registers, and the next top run starts from the
frozen RTL with the padding kept through every stage.
