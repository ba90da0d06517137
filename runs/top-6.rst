top-6: both tiles of a row unmirrored, judged at placement
==========================================================

Runs top-3 and top-4 overflowed on M6 over tile 2s + 1 and the channel west of it
(review finding L3). Tile 2s + 1 was mirrored so that its record pins faced its bank
in the east, which turned its result pins west, and both tiles of a row then sent
their results into the channel between them and across tile 2s + 1 and its bank.

The floorplan now places each row as bank 2s, tile 2s, bank 2s + 1 (mirrored, pins
facing east), tile 2s + 1, and the east column, with both tiles in R0. Each tile's
results leave on its east edge, and tile 2s + 1's go straight to the delta strip
across the prior bank. An 8 um gap between tile 2s + 1 and the prior bank takes the
repeaters. The die grew from 349.1 to 355.1 um in width. The floorplan check now
takes any macro east or north of a tile as the end of its channel, and expects both
tiles in R0 and both record banks in MY.

The run also picks up the tile of run tile-7 and the read-back gate change, so the
top was synthesized again (92,046 cells, 19.5% SLVT). The congestion estimate at
detailed placement, with the same layer adjustments as before::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1483345        456537           30.78%             2 /  0 / 12
    M4             1495615        348900           23.33%             3 /  0 / 158
    M6             2002538        561322           28.03%             3 /  0 / 690
    Total         11091054       2942557           26.53%             8 /  7 / 999

===========================  ===========  ===========
Figure (detailed placement)  top-4        top-6
===========================  ===========  ===========
overflow, all layers         2,526        999
overflow on M6               1,700        690
overflow on M4               579          158
setup WNS (ideal clocks)     +1.0 ps      -9.1 ps
setup TNS                    0            -12.1 ps
hold WNS                     +17.0 ps     +14.8 ps
cells                        99,267       98,663
utilization                  71.1%        69.6%
===========================  ===========  ===========

Sorted by position, what is left sits at x = 80 to 100 um and 190 to 215 um, the
8 um gaps west of each tile where a bank's outputs, the tile's 192 record inputs
and the command block's read-back select meet. By net, the record inputs
(rec_data), the command block and the banks' read data lead. Wider gaps there, and
a read-back that takes the refresh read's bank select instead of its own eight-way
select over all banks' 2,048 read data bits, are the next steps.

Clock tree and global route
---------------------------

The clock tree and global route stages then ran on this placement with the flow of
run top-4 (hold repair off the shift paths, no timing repair at global route). The
global route's overflow fell by three quarters, but it is not gone::

    M6             2501363        626126           25.03%             3 /  0 / 625
    Total         12326420       3076511           24.96%             5 /  3 / 651

==========================  ===========  ===========
Figure                      top-4        top-6
==========================  ===========  ===========
global route overflow       2,424        651
overflow on M6              2,163        625
setup WNS after the tree    -159.0 ps    -57.2 ps
setup TNS after the tree    -361 ps      -201.5 ps
hold WNS after the tree     -143.6 ps    -147.3 ps
hold buffers                2,422        13,907
cells                       119,701      120,172
==========================  ===========  ===========

The read-back gate no longer appears among the setup misses. The worst path after
repair is a skew case of finding L4, from a register clocked at 810 ps to one at
658 ps::

    Startpoint: u_func_pipe/spot_valid[10]$_SDFF_PN0_
    Endpoint: g_bank[4].u_bank/record_enable$_SDFF_PN0_
                             -57.2   slack (VIOLATED)

Before repair, the bank write gates' clones and the refresh queue's rate gates led
the list (-132 to -110 ps), and scan hops missed hold by up to 195 ps. Hold repair
placed 13,907 buffers and stopped at -153 ps. These all wait for the clock gate
change of finding L4.

This run's global route still passed its overflow on, since the top's settings
then allowed it (ROUTE_ALLOW_CONGESTION). They no longer do, and a second run of the
stage on this database stopped as it should::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The top's detailed route and sign-off were not run, so review finding L4 and the
top's sign-off are still open. The bump feed points in
signoff/grk_top.bumps.toml belong to the old die and grid, and are written again
from the next routed top (`make bumps`).
