top-2: top placed on the later RTL, with the route estimate
===========================================================

This run took the flow's fixes from top-1 and a later top RTL: 88,135 cells and
12,439 um2 of the top's own logic, 18,750 of them flops, 258 clock gates. The die came
out at 345.2 x 384.5 um with a 50.8 um west strip. All 17 scan chains were stitched
(18,742 flops, each synchroniser's two stages in a row), and the floorplan check
passes.

Setup at the slow corner got worse than in top-1::

    Figure setup_wns_ps -280.6
    Figure setup_tns_ps -108221.8
    Figure cells 97673
    Figure slvt_pct 19.3
    worst slack max -264.07
    tns max -107320.99

Before repair, at global placement, the worst groups were these:

===========  =========  =====================================================
Worst (ps)   Endpoints  Endpoint group
===========  =========  =====================================================
-467.2       1,307      g_bank[*].u_bank/write_record
-417.6       99         u_issue/g_side[*].word_q
-414.3       24         u_func_pipe/log_strike_in (also rate_in, vol_in)
-402.5       8          g_bank[*].u_bank/record_enable
-382.1       16         u_refresh_queue/drop_count
-379.5       48         u_refresh_queue/g_entry[*].u_vol_gate (ICG enable)
-316.9       64         g_bank[*].u_bank/record_address
-303.8       143        u_refresh_queue/g_entry[*].hold_q
===========  =========  =====================================================

The new worst path is mostly wire. u_command/state[1] goes through u_issue and a chain
of 16 buffers to g_bank[1].u_bank/write_record[156], because one cycle carries the
command state from the west strip to the write-back registers of all eight banks, which
stand next to their SRAMs up to 260 um away. u_control/u_walk_enable_sync to
g_bank[6].u_bank/record_enable crosses u_sequencer (11 cells) and the die in the same
way. Both want a register stage at each bank. The refresh queue paths of top-1 remain.

The global route estimate, held to 3 rip-up rounds, ends with overflow, most of it on
M6::

    M2             1387609        506810           36.52%             3 /  0 / 237
    M4             1406047        377381           26.84%             3 /  0 / 388
    M6             1874883        615735           32.84%             2 /  0 / 2710
    Total         10501777       3106101           29.58%            10 /  8 / 3426

Over the tiles and SRAMs, M6 is the only horizontal layer left to the top, and each row
carries the tiles' results east, the spot terms to the tiles and the banks' 256-bit
refresh read and write-back words to and from the west strip. Those words would need a
select per row, or a narrower path, before they cross. The estimate's figures rest on
the tile's placed abstract and on the SRAMs' typical-only model.
