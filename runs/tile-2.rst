tile-2: tile placed with timing met
===================================

The next tile RTL came to 24,724 cells (3,235.4 um2, 2,439 flops, eight clock
gates), so the outline at 58% shrank to 67.392 x 84 um. With the scan enable's fanout
tree in place, placement met setup at the slow corner with margin::

    Figure setup_wns_ps 136.1
    Figure setup_tns_ps 0.0
    Figure cells 24571
    Figure slvt_pct 25.3
    Figure utilization_pct 61.1
    worst slack max 111.42
    Total           623202        136685           21.93%             0 /  0 /  0

The global route estimate has no overflow on M2 to M5, with 40% of M2 and 37% of M3 in
use. Both scan chains hold 2,439 flops on clk_core, and the floorplan check passes.

The CI check on the global placement then found 1,160 supply pins of repair buffers
without a net. Both placement stages now run global_connect before they save, and the
next build passed the check with the same figures, which also showed that the stages
repeat exactly with six threads.

The tile's timing views for the top come from this placement and are estimates: there
is no clock tree yet, so clock-to-output and setup arcs leave out the insertion delay.
