top-4: the top through the clock tree and routing
=================================================

The top was placed again on the routed tile's views (run tile-4), with the M6 straps
at 21.6 um instead of 10.8. With the tile's real clock insertion in its Liberty view,
detailed placement met setup with ideal clocks::

    setup_wns_ps 1.0
    hold_wns_ps 17.0
    cells 99267

Clock tree
----------

The SRAM clock pins were held off the net while the tree was built and then hung on
the nearest leaf net of the register tree, 10 to 72 um away, with the long leaf wires
buffered. The builder counted the 8 tiles and the 263 clock gates as one group of
292 sinks and balanced it against the 3,764 free registers. Each gate's subtree spans
registers spread over the die, so the gates are clocked early::

    826.10 source latency u_sequencer/g_row[1].first_valid$_DFF_P_/CLK ^
   -383.27 target latency u_sequencer/g_row[1].u_second_gate/u_icg/CLK ^
    461.00 setup skew

Register arrivals ran from 449 to 782 ps, with 630 to 712 ps between the tenth and
ninetieth percentiles. Setup repair stopped at -159 ps on clock gate enables (the
tick input's gate and the refresh queue's rate and vol gates), whose clock pins see
the edge 300 ps and more before the registers that drive the enables. With the scan
enable free, 14,183 endpoints missed hold, most of them scan hops from a free
register to a gated one. Hold repair at SS and FF placed 2,422 buffers in 25 minutes
and stopped at -150 ps. Neither balancing by levels nor moving each gate to the centre
of its registers changed the arrivals. Splitting each gate into copies of at most 20
registers made setup worse (-376 ps), since each copy still gets its own balanced
subtree. Review finding L4 holds the next steps.

==================  ==========  ==========
Figure              placed      clock tree
==================  ==========  ==========
setup WNS (ps)      +1.0        -159.0
setup TNS (ps)      0           -361
hold WNS (ps)       +17.0       -143.6
cells               99,267      119,701
utilization         71.1%       72.5%
==================  ==========  ==========

Global route
------------

Fifteen rip-up rounds took five minutes each and still overflowed after five, so
the run was stopped and the router now hands what three rounds leave to detailed
routing. With 10% of M6 and M7 held back instead of 25%, the overflow sits on M6 as
before (review finding L3)::

    M6             2446853        668600           27.32%             2 /  0 / 2163
    Total         11938914       3259126           27.30%             7 /  1 / 2424
    worst slack max -116.83
    worst slack min -185.61

Timing repair was left out at global route, since it had stalled after the tree.

The stage then failed at its end, after the repair of slew and capacitance and the
antenna check, so no database was saved::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

After an incremental route that ends with overflow, the router no longer offers its
routes to the estimator. The stage now falls back to placement parasitics for its
closing report, and the global route was run again from the clock tree's database.

The second run of the stage ended and saved its database. Slew repair added 535
buffers, and the closing figures come from placement parasitics::

    Figure setup_wns_ps -166.8
    Figure setup_tns_ps -410.3
    Figure hold_wns_ps -143.5
    Figure cells 120236

Detailed routing of this database was started at the end of the session and had
not finished when the work landed.
