tile-6: the tile's sign-off run on the current RTL
==================================================

The layout is that of run tile-5. After the RTL assertions learnt to wait for a
reset, a run of the gate-level check alone passed all six runs, and the whole
`signoff run signoff/grk_tile.toml --record` (22 minutes on five jobs) then ended::

    SIGNOFF OPEN grk_tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna, levels, goals, faults, record

Its figures equal tile-5's and are recorded in runs/signoff.csv. The one open item
is the random comparison with the RTL (signoff/pending, grk_tile:rtl): the proof
covers the outputs and 2,456 of 2,477 registers, and 85 multiplier registers differ
in the first cycle of runs from random states. The top's check of levels takes this
run, so it leaves the top open, not failed.

Later edits to the clocked stages added settings for the top (routing with overflow
left, no timing repair at global route, fewer detailed route rounds, hold repair off
the shift paths). flow/grk_tile/route.mk keeps each at the value that made this
layout, so a clean build of the tile repeats it.
