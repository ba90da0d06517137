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
