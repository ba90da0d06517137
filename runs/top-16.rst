top-16: the top from synthesis with each bank's second frame counter
====================================================================

Run top-16 builds the top from synthesis at commit 95b52fc, the RTL of run top-15
with a second frame counter in each record bank for its prior side (review row
L9), and the flow of commit ef4aa53: the scan pins under the tiles, the first
legalisation with the top's 100 by 100 um window, and the top's port buffers
dont_touch from detailed placement on. The tile is run tile-8's. Threads: 8 for
every stage.

Synthesis
---------

93,235 cells (top-15: 93,468), 20.9% of them SLVT. Both counters stand in all
eight banks (`slot` and `prior_slot`), and the west strip is again cut to the die
area goal::

    Floorplan: west strip 70.6 um cut to 70.2 um for the die area goal
    Floorplan: die 382.752 x 384.480 um, tile 67.824 um wide, east column gap 3.49 um

Global placement
----------------

Setup after global placement is -167.2 ps (TNS -14,213.1 ps; top-15: -224.2 ps)
on 100,646 cells at 64.9% utilization, hold +9.7 ps. No record bank path is among
the worst twelve endpoints any more, so the second counter removed the crossings
of top-15. The worst are the func mode's scan_out[13], from tile 6's chain end in
the north row, and the refresh queue's entry enables of review row L6, which this
RTL does not yet have the fix for::

    scan_out[13] (output)                                   -167.23 (VIOLATED)
    u_refresh_queue/g_entry[16].index_open$_SDFF_PN0_/D     -119.47 (VIOLATED)
    u_refresh_queue/g_entry[35].rate_open$_SDFF_PN0_/D      -114.22 (VIOLATED)

scan_out[13]'s path crosses three rows of tiles and banks on the placement's wire
estimate, and in run top-13 the same path passed by 12.3 ps on routed parasitics.
It has to be judged again at the global route.

What was not run
----------------

The detailed placement was started and stopped to land the work, so this run has
no placed database. The queue change of review row L10 came after this run's
synthesis, so the next top run starts from synthesis again.
