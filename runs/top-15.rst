top-15: the top from synthesis with the tick port register, tile-8 and the gaps kept to repeaters
==================================================================================================

Run top-15 builds the top from synthesis at commit 7ad2c40. It is the first top
run with the L4 change of the RTL (the banks' read gates and the refresh queue's
entry gates with enable registers), the tick port register of review rows L5 and
L8, tile-8's abstract (port buffers at the tile's pins, FF models of run views-2),
the top's own port buffers at their pins, and the grid with M8 and M9 straps at
12.5 um. Threads: 8 for every stage.

Changes before synthesis
------------------------

- The tick ports have 400 ps of input delay, and since the L4 change the path
  from `tick_valid` reached 241 registers through up to 16 cells, with 124.5 ps
  of slack on the unplaced netlist (review row L5). A port register now takes the
  tick first (commit bc7f38d). Its review (row L8) found that the port data flops
  must not sit behind a clock gate whose enable comes from the port, and that the
  bench, the queue model and the notes had to follow the extra cycle (commit
  7ad2c40). Bench, unit tests, coverage (98.4% of lines, 97.5% of branches) and
  mutants (28 of 30, 18 of 20) pass on this RTL.
- The 8 um gaps east of each record bank get soft blockages, as the channels
  have, so that global placement keeps logic out of them (commit 5f41fa2). In run
  top-14 the sequencer's row-0 flops filled the gap between record bank 1 and
  tile 1, and the legaliser twice found no room there.

Synthesis
---------

93,468 cells (top-14: 92,724), 20.8% of them SLVT. The west logic came out at
12,634 um2 with padding, 114 um2 more than top-14's, which sized the west strip
at 70.8 um and the die at 383.616 x 384.480 um, 147,489 um2 against the goal of
147,200. The floorplan now cuts the west strip to the goal's width where the cells
ask for more (commit 5ceb3f1)::

    Floorplan: west strip 70.8 um cut to 70.2 um for the die area goal
    Floorplan: die 382.752 x 384.480 um, tile 67.824 um wide, east column gap 3.49 um

First placement: scan pins under the east column
------------------------------------------------

The first placement also moved the scan pins from under the tiles to the south
edge under the east column, where the margin keeps its rows, so that their port
buffers would not crowd the gaps. Global placement then reported setup at
-325.0 ps (TNS -15,964.7 ps; top-14: -101.6 ps) on scan_out[13], whose chain
leaves tile 6 in the north row::

    241.7  241.7 v u_tile6/scan_out[1] (grk_tile)
    ...
    128.5  527.6 v wire25784/Y (BUFx16f_ASAP7_75t_L)
    117.7  645.2 v place21936/Y (BUFx12f_ASAP7_75t_L)
     64.1  744.8 v output1408/Y (BUFx2_ASAP7_75t_L)
    -325.0   slack (VIOLATED)

Under the east column the north tiles' chain ends run 130 to 200 um further than
to pins under the tiles, and the scan inputs 250 um further to the west strip's
first flops. Detailed placement then failed on one cell::

    [INFO DPL-0035]  g_bank\[7\].u_bank/wire25790
    [ERROR DPL-0036] Detailed placement failed.

Design repair after global placement, which now also buffers the nets behind the
port buffers (2,864 buffers in 982 nets), had put this BUFx16f at (135.1, 329.3) um,
in the middle of tile 6 and 42 um from the nearest row, beyond the legaliser's
default window of 27 um. The scan pins went back under the tiles, and the first
legalisation of detail_place.tcl now takes DPL_MAX_DISPLACEMENT (100 by 100 um at
the top) as the later ones do (commit a0aff4f). The tile's detailed placement script
changed with it, so the tile ran again from its detailed placement.
