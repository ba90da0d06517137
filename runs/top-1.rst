top-1: first placement of the top
=================================

The top's RTL synthesized with the tile as a black box to 85,796 cells and 12,065 um2
of its own logic, 18,189 of them flops. The plan has 17,000 cells and about 4,500 um2,
so the west strip was sized from the synthesized area instead of the plan's 20 um. The
floorplan script gave a die of 343.0 x 384.5 um, a west strip of 49.1 um and delta
strips of 25.2 um, with the tiles' abstract from placement tile-2 (timing views are
estimates until the tile has a clock tree and routing).

Three faults of the flow showed on the way here, and each is mended:

- OpenSTA's netlist reader stopped at the tile's instances, since synthesis hangs the
  tile's localparams on them as parameters. The synthesis target now strips them.
- The scan stitcher looked for a synchroniser's second stage by the name stage2, but
  synthesis names it after the synchroniser's output (data_out), and a tied-off reset
  leaves an AND gate between the stages. The stitcher now follows the first stage's
  output through buffers, inverters and tied gates to the one flop it feeds.
- Taps and end caps landed in the keep-out, where the routing blockage cut them off the
  rails (PSM-0038 on M1 at x 317 to 347 um, y 354 to 384 um). Rows now stop at the
  keep-out.

Placement then missed setup at the slow corner::

    Figure stage 6_dplace
    Figure setup_wns_ps -136.0
    Figure setup_tns_ps -40576.3
    Figure cells 94195
    Figure slvt_pct 16.1

834 endpoints fail, nearly all in the refresh path. The worst paths start at the issue
grant register and cross the refresh queue's 32-entry select twice in one cycle:

===========  =========  =====================================================
Worst (ps)   Endpoints  Endpoint group
===========  =========  =====================================================
-135.9       16         u_refresh_queue/drop_count
-134.7       24         u_func_pipe/rate_in (also vol_in, root_expiry_in)
-132.4       97         u_issue/g_side[*].word_q
-106.2       35         u_refresh_queue/g_entry[*].u_rate_gate (ICG enable)
-101.0       39         u_refresh_queue/g_entry[*].u_vol_gate (ICG enable)
-96.5        5          g_bank[*].u_bank/record_enable
-86.8        81         u_refresh_queue/g_entry[*].hold_q
-60.0        209        g_bank[*].u_bank/write_record
===========  =========  =====================================================

The path u_issue/grant[6] to u_func_pipe/rate_in[17] runs through 9 cells in u_issue,
10 in u_refresh_queue and 7 more in u_issue. The load command's index compare against
all 32 entries (u_command/command_index to g_entry[*].hold_q) and the command state into
the banks' write-back register (u_command/state to g_bank[*].u_bank/write_record) are
the other long paths. They need a register stage in the RTL: the issue decision a cycle
ahead of the queue read, and a registered match vector for the index compare.

The global route estimate was stopped after 4 of 50 rip-up rounds, about 20 minutes in,
so the top's estimate is now held to 3 rounds.

The floorplan check passed on this placement. So did the early sign-off of constraints,
exceptions and taps, and the crossings check with the [[crossing]] entries now in
signoff/grk_top.toml, both run with a provisional design description, since the
project's own was not written yet.
