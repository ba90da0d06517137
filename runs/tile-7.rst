tile-7: the tile rebuilt after the fraction fix
===============================================

The random comparison with the RTL had stayed open since run tile-4: 21 compare
points unproved and 85 multiplier registers differing in the first cycle of runs
from random states. The cause was in the tile's RTL. The normal tables' index takes
the top six bits of |d|, so the low three bits of every fraction are zero, but they
passed through registers that load nothing during reset. The final netlist kept
those registers, so after reset they held their power-up values until the first
frame, and the comparison reads them as constant zeros. Synthesis had also moved the
index register into the density table's ROM (53 registers with no RTL name), which
sent the comparison to its reading of the RTL with constant registers removed.

The fraction's low bits now go to the evaluator as constants (commit of this run).
The netlist lost nine registers, and the tile was rebuilt from synthesis to GDS with
the flow settings of run tile-5. From synthesis to the hand-off views this took
55 minutes on six threads, beside the top's detailed route. The whole `signoff run signoff/grk_tile.toml --record` then
proved the netlist against the RTL without resting on random runs, and the tile is
signed off (33 minutes on three jobs)::

    PASS  rtl          5 of 5 items passed, 1289 s
    PASS  slack        30 of 30 items passed, 760 s
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 1988 s
    SIGNOFF PASS grk_tile: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

A first run had failed only on the pending row of the old miss, which was then
removed.

=====================  ==========  ==========
Figure (sign-off)      tile-6      tile-7
=====================  ==========  ==========
registers              2,439       2,430
synthesized cells      25,124      25,098
placed cells           27,501      27,610
outline                68.3 x 84   67.8 x 84
utilisation            64.7%       65.1%
setup slack SS         +89.6 ps    +82.4 ps
hold slack SS          +27.1 ps    +22.2 ps
hold slack FF          +4.0 ps     +3.4 ps
clock skew             34.4 ps     31.6 ps
clock latency SS       179.6 ps    183.7 ps
clock slew             32.9 ps     34.4 ps
power (workload)       4.25 mW     4.27 mW
IR drop                0.17%       0.23%
DRC markers judged     0           0
=====================  ==========  ==========

The scan shift simulation of the final netlist passed both chains (1,215 flops each,
inverting), and the floorplan check of the final database passed (SLVT 18.3%).

The hold slack at FF inside the tile is 3.4 ps. Flat timing across the hierarchy has
read hold inside a block a few ps worse than the block alone, so the top's flat run
may show misses there. The top has not been built on this tile yet: run top-5 used
the tile of runs tile-5 and tile-6.

Rebuilt after the padding change
--------------------------------

The stages from the clock tree on share flow/clocked.tcl, which now sets the
placement padding where a level asks for it (the top only), so make ran the
tile's clock tree, global and detailed routes and final stage again, on 6
threads as before. The clock tree database came out byte-identical. The global
route database did not: two runs of that stage gave files that differ in a few
bytes, with identical logs and figures. The detailed route and
final databases were byte-identical to this run's again, so the tile's abstract
and this run's sign-off stand unchanged.


Sign-off again at commit b384d83
--------------------------------

The top's whole sign-off run found the tile's report older than the RTL changes of
the freeze and the row-number change after it (its levels check compares the
files). The tile's whole sign-off ran again on the same routed database at commit
b384d83, `signoff run -j 6 signoff/grk_tile.toml --record` (19 minutes, beside the
top's flat timing): SIGNOFF PASS, 27 checks passed, and the 16 recorded figures
are the same as before. The top's levels check then passes (`--only levels`).
