tile-5: tile routed with hold met at both corners
=================================================

Run tile-4 missed hold at FF on scan-shift hops and left one clock branch buffer with
25 loads. This run kept the placement of tile-3 and redid the clock tree and routing
with the clocked stages loading SS and FF together, a hold margin of 10 ps at both,
and each over-limit clock buffer given a twin. Hold repair after the tree now covers
both corners, which took 2,201 buffers instead of 979 and put the tile at 27,501
placed cells. Detailed routing again ended with no violation.

The whole `signoff run signoff/grk_tile.toml` (20 minutes on six jobs) passed 25 of
its checks, timing included::

    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL grk_tile (not signed off): 25 passed; failed: gatesim; open: rtl

The gate-level runs still failed from seed1 and from all ones, at the first clock
edge, on the sequencer's assertion in the top's RTL. The top's blocks take their
reset through register copies of the synchronised reset, so from a random start the
copy reads high at the first edge while the sequencer's state is random. Every RTL
assertion now waits for a reset to have reached its block. Synthesis drops the
assertions, and the flag with them, so the netlists do not change. The random
comparison with the RTL is still open (signoff/pending).

=====================  ==========  ==========
Figure (sign-off)      tile-4      tile-5
=====================  ==========  ==========
setup slack SS         +93.3 ps    +89.6 ps
hold slack SS          +7.0 ps     +27.1 ps
hold slack FF          -6.1 ps     +4.0 ps
clock skew             35.1 ps     34.4 ps
clock latency SS       179.5 ps    179.6 ps
clock slew             32.5 ps     32.9 ps
placed cells           26,247      27,501
cell area              3,540.8 um2 3,632.0 um2
utilisation            63.1%       64.7%
power (workload)       4.20 mW     4.25 mW
IR drop                0.17%       0.17%
wire length            86,338 um   89,727 um
DRC markers judged     0           0
=====================  ==========  ==========

The scan shift simulation of the final netlist passed both chains (1,219 flops,
inverting, and 1,220, true).
