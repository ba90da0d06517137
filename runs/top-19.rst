top-19: the top from synthesis with the scan inputs' budgets by mode
====================================================================

Run top-19 builds the top from synthesis at commit 174500a, on the RTL of dd336db,
with the scan inputs' budgets by mode, the tile's committed hand-off views and the
global route's hold repair capped at 600 iterations. It was started by `make
signoff-top` from an empty build, on 8 threads. From its 34th minute of global
placement a placement trial of the new RTL ran beside it on 6 threads (run top-20's
record), and run top-20 beside its clock tree and global route. It is the last top
run on that RTL, and it stopped in its global route.

Stages
------

=============  =========  ============  ==========  =========  =======  ===========
Stage          Time       Setup (ps)    TNS (ps)    Hold (ps)  Cells    Utilization
=============  =========  ============  ==========  =========  =======  ===========
1_synth        8 min                                           93,644
5_gplace       71 min     -12.9         -139.5      +8.6       100,889  64.9%
6_dplace       1 min      +4.8          0.0         +8.8       100,889  64.9%
7_cts          19 min     -1.0          -2.8        -18.2      115,345  66.0%
8_groute       36 min     stopped with 5 units of overflow on M6
=============  =========  ============  ==========  =========  =======  ===========

Setup after detailed placement is met for the first time on this RTL (top-18:
-23.8 ps), and the clock tree's setup figure is no longer held by the scan inputs
(top-18: -157.7 ps at scan_in[10]). The tree stage's hold repair found 5,423
endpoints and inserted 10,949 hold buffers (top-18: 9,141).

Global placement's last repair
------------------------------

Of the 71 minutes of global placement, the design repair after the timing-driven
placement took about 35, with its progress table still at its first row. Five
samples of its stack all showed the repair re-estimating the wires of one very large
net after repairing another::

    est::EstimateParasitics::estimateWireParasiticSteiner
    est::EstimateParasitics::updateParasitics
    rsz::RepairDesign::repairNet

The scan enable, behind its input buffer, had 20,065 loads on one net there, and each
resized flop marks that net's parasitics stale. With the tree removed and rebuilt on
the placed database, the same repair took 62 s, since nothing else was left to
repair. Commit 19fee9b therefore splits the scan enable and test mode into fanout
trees of at most 24 loads within 40 um before the timing-driven placement, and run
top-20's global placement took 12 minutes.

Global route
------------

The route ended its 20 extra rounds with 5 units of overflow, all on M6 in five
gcells of one row over the east edge of tile 4 (x 172.7 to 176.7 um, y 272 um),
where M6 has three tracks a gcell. The nets are bank 5's, between its record SRAM
and the tile::

    M6             2759301        642058           23.27%             1 /  0 /  5
    [ERROR GRT-0116] Global routing finished with congestion.

Top-18's route with the stock tree had stopped the same way, with 46 units in one row
over record SRAM 1. Commit ad9a741 lets an overflow of at most 20 units go on to the
detailed router, whose first rounds clear such single units, and stops the stage on
a larger sum or on a report line that it cannot read.

Not run
-------

The global route's repairs, detailed route, repair after the route, fill, GDS, views
and sign-off did not run. The RTL changed at commit 984551f, so the run was not
resumed.
