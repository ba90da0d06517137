tile-4: first routed tile and its first sign-off run
=====================================================

The tile went from the placement of run tile-3 through the clock tree, global and
detailed routing, fill and GDS with the new stages in flow/. The clock tree runs on
M5 with a BUFx12 root and leaf clusters of at most 20 flops. After the tree the flow
repaired setup to 10 ps and hold to 15 ps at the slow corner only. Detailed routing
took 32 minutes on six threads and ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    Figure setup_wns_ps 93.3
    Figure hold_wns_ps 7.0

The first run of `signoff run signoff/grk_tile.toml` (all checks, 22 minutes on four
jobs) passed structure, equivalence, crossings, routing, grid, IR drop (0.17%), DRC
(no marker outside the rules that stock blocks break) and the LVS trace. Besides the
rows in signoff/pending that nothing failed under any more, it found these misses::

    fail hold/func/FF: -0.006058 ns, u_vn_mul/product[17]$_DFF_P_/QN to res_vanna[17]$_DFF_P_/SI; 87 of 4879 endpoints miss
    fail fanout/func/SS: 1 pins over; worst clkbuf_4_10__f_clk_record/Y 25 (at most 24)
    fail synth/test=workload: fails from seed1, ones: Assertion failed in grk_tb.dut.u_sequencer
    fail random: 85 differences from the RTL in 64 random runs of 20000 cycles: u_evaluator.u_mul_t.carry_word[10] in cycle 0

The hold misses are scan-shift hops at FF, which the flow never saw, since it timed
SS alone. The clocked stages now load SS and FF in one session and repair hold at
both. One branch buffer of the tree drove 25 loads, so after the tree each clock
buffer over the fanout limit now gets a twin on the same input that takes half of
its loads. The gate-level runs failed before any tile logic mattered: the bench drove
both reset pins low from time 0, so from a random or all-ones start the
synchronisers saw no falling edge, and the sequencer's assertion fired on the first
clock edge. The bench now drops both resets 1 ps after time 0. The random comparison
of the final netlist with the RTL is not explained yet (see signoff/pending).

=====================  ==========
Figure (sign-off)      tile-4
=====================  ==========
setup slack SS         +93.3 ps
hold slack FF          -6.1 ps
clock skew             35.1 ps
clock latency SS       179.5 ps
clock slew             32.5 ps
placed cells           26,247
cell area              3,540.8 um2
utilisation            63.1%
power (workload)       4.20 mW
IR drop                0.17%
wire length            86,338 um
DRC markers judged     0
=====================  ==========

The tile's Liberty views from this run gave the top's placement (run top-4) its
timing.
