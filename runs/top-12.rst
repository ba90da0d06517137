top-12: gate enables from registers of their own (trial to the clock tree)
==========================================================================

Review finding L4 traced the top's worst setup misses after the clock tree to
clock gate enables. The tree clocks each gate ahead of its registers by the
depth of the gate's own subtree, and several enables were decodes of distant
registers. An RTL change on branch ``l4-gates`` (commit 16a7d29) gives the delta
rows' result, prior and word gates and the banks' line gates an enable register
of their own beside the gate, loaded a cycle early from the same inputs, so
that every register still loads in the same cycles. Assertions beside each new
register compare it with the old decode in every cycle of the bench. The bank
read gates and the refresh queue's entry gates keep their decodes, since their
enables depend on the spot-tick hold of the same cycle.

Top-12 ran this RTL through synthesis, placement and the clock tree with the
flow of run top-11 (commit 0f3d261) and top-11's tile. It is a trial: the RTL is
not on the main line yet, and the run went no further than the tree.

Synthesis gave 92,528 cells against top-11's 91,913 (19,588 flops against
19,564, 263 clock gates in both). The floorplan sized the strips from the new
netlist: west strip 69.8 um, delta strip 36.0 um, die 382.8 x 384.5 um.

Gate enables
------------

The enable slack of every clock gate was read on each clock tree database, at
SS with placement parasitics, after the tree's timing repair:

===============================================  ============  ============
Enable slack after the tree                       top-11        top-12
===============================================  ============  ============
delta row 0 word gate                             -69.5 ps      not in worst
worst changed gate (delta rows, bank line gates)  -69.5 ps      +212.0 ps
worst gate of any kind                            -69.5 ps      +57.4 ps
gates under +100 ps                               10            19
===============================================  ============  ============

Every gate that the change touched now has more than 200 ps of slack at its
enable. The worst gates are now the refresh queue's entry gates (+57.4 ps for
entry 24's rate gate), which the change left alone and which had +99 ps or more in
top-11. Their count under +100 ps rose because their placement moved, not their
logic.

Placement and tree
------------------

======================  ============  ============  ============  ============
Figure                  top-11 place  top-12 place  top-11 tree   top-12 tree
======================  ============  ============  ============  ============
setup WNS               -15.2 ps      -263.0 ps     -81.8 ps      -166.0 ps
setup TNS               -22.3 ps      -966.9 ps     -2,761 ps     -6,825 ps
hold WNS                +9.2 ps       +9.1 ps       -8.9 ps       -96.9 ps
cells                   99,047        98,616        115,949       114,768
utilization             64.8%         64.5%         66.0%         65.7%
======================  ============  ============  ============  ============

Overall timing got worse, and not at the gates. After detailed placement the
worst path ran inside the refresh interpolator's multiplier
(u_refresh_interp/u_poly/u_mul_v), through six buffers of long wire (87 ps and
72 ps stages). The small change of netlist moved the global placement, and the
refresh interpolator spread further east through the channel between rows 2
and 3, the weakness that top-11 already showed. After the tree the worst setup
path runs into the exponential unit's multiplier (u_mul_t), with its launch
clock 105 ps later than its capture clock (841.8 against 736.8 ps), the skew
between branches of finding L4, and the worst hold miss is a scan hop in the
same unit.

Counting cells by their x position after detailed placement shows how split the
refresh interpolator is in both runs (the west strip ends near x = 75 um):

==========================  ====================  ====================
Cells east of x = 75 um     top-11                top-12
==========================  ====================  ====================
refresh interpolator        2,547 of 6,226        1,328 of 6,194
spot interpolator           7,558 of 7,607        7,302 of 7,311
exponential unit            0 of 6,561            7 of 6,544
log unit                    0 of 1,737            113 of 1,755
refresh queue               0 of 12,405           0 of 12,592
==========================  ====================  ====================

The refresh interpolator sits half in the west strip and half in the east
column in both runs, so some of its multiplier's paths cross the die. The strip
sizing counts it with the west logic, and global placement pulls it both ways.

So the change does what it was meant to do at the gate enables, and what is
left is placement of the function pipeline and skew between branches of the
tree. Neither was addressed in this run. Its global route, detailed route and
sign-off have not run.
