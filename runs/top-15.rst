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

Second placement: scan pins under the tiles
-------------------------------------------

Global placement with the scan pins back under the tiles reported setup at
-224.2 ps (TNS -14,585.5 ps), on 100,954 cells at 64.9% utilization. scan_out[13]
improved to -163.4 ps, and the worst paths were now two record banks' enables and
a bank's record address::

    g_bank[5].u_bank/record_enable$_SDFF_PN0_/D   -224.25 (VIOLATED)
    g_bank[1].u_bank/record_enable$_SDFF_PN0_/D   -221.01 (VIOLATED)
    scan_out[13] (output)                         -163.40 (VIOLATED)
    g_bank[0].u_bank/record_address[1]$_SDFF_PN0_/D -130.09 (VIOLATED)

Bank 5's path starts at its frame counter `slot` and passes the record side's
next-slot decode. Its cells stood alternately in the west strip and the east
column, so the path crossed the die four times, each time through a BUFx16f wire
buffer of 70 to 128 ps:

=============================  ===============
Cell (g_bank[5].u_bank)        x, y in um
=============================  ===============
place24072, after slot[0]      346.5, 250.0
place24071                     42.5, 250.0
_1814_                         54.3, 249.2
place21536                     323.2, 250.0
_1847_                         341.5, 250.4
place20016                     49.0, 245.8
_1976_                         52.7, 243.2
_1980_                         335.2, 248.1
record_enable                  331.7, 247.8
=============================  ===============

Of bank 5's cells, 1,044 stood in the west strip, 203 in the channel beside its
record SRAM's pins and 349 in the east column beside its prior SRAM. The bank's
one frame counter serves both sides, which stand 250 um apart, and run top-13's
worst routed setup path ran from the same counter to the prior address
(-23.6 ps). The prior side now counts on a copy of its own (commit 95b52fc), which
is an RTL change after the freeze with this report as its reason, and which ends
this run: the next top run starts from synthesis again.

The detailed placement of this run, with the wider window, legalised every cell,
and its setup repair reached -159.3 ps. Its placement check then failed::

    [WARNING DPL-0005] Overlap check failed (3).
     output1407 (BUFx12f_ASAP7_75t_SL) overlaps input747 (BUFx2_ASAP7_75t_L)
     output1408 (BUFx6f_ASAP7_75t_SL) overlaps input751 (BUFx2_ASAP7_75t_L)
     output1410 (BUFx4f_ASAP7_75t_SL) overlaps input745 (BUFx3_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Setup repair had widened three FIRM scan port buffers where they stood. The
resizer does not leave FIRM cells alone, so the port buffers were made
dont_touch once held (commit 41d4f2f). In the tile no port buffer had changed its
master from global placement to the final database, but with the flag the tile's
database differed from detailed placement on, and its route began again with
2,414 violations after round 0 (tile-8: 4,126). That route was stopped, and the
flag now applies only where the level's route.mk sets PORT_BUFFERS_DONT_TOUCH,
at the top (commit ef4aa53).

What was not run
----------------

No clock tree, route or sign-off ran in this run.

The path of review row L6 fails at placement. After the second global placement,
the refresh queue's entry enables (index_open, vol_open, rate_open of most
entries) were at -94 to -104 ps, and the worst of them runs 27 cells from the
queue's waiting count through the issue choice::

    Startpoint: u_refresh_queue/waiting_count[1]$_SDFFE_PP0P_
    Endpoint: u_refresh_queue/g_entry[0].index_open$_SDFF_PN0_
       3   56.3  116.5 ^ u_refresh_queue/_20066_/Y (AND4x1_ASAP7_75t_SL)
       6   44.7  291.8 ^ u_issue/_10496_/Y (AND4x2_ASAP7_75t_SL)
       1   74.1  605.6 v u_issue/_10675_/Y (AO222x2_ASAP7_75t_L)
       4   57.9  663.5 v u_issue/_10678_/Y (OR3x2_ASAP7_75t_SL)
      12   41.4  961.2 ^ u_refresh_queue/place16793/Y (BUFx6f_ASAP7_75t_L)
       1   40.2 1034.4 ^ u_refresh_queue/_22029_/Y (INVx1_ASAP7_75t_L)
                -103.5   slack (VIOLATED)

The same entry enable from the APB command code, a crossing bounded by a 1 ns
max_delay, met it by 240.3 ps. The paths from the tick port register were not
traced.
