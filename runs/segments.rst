segments: interpolation segments against the tile's size
=========================================================

The plan lets `SEGMENTS` move between 32 and 128 to bring the tile near its
estimate of 28,000 cells. We synthesized the tile with Yosys and the LVT
slow-corner libraries at 64 and at 128 segments, with the same script:

========  =======  ==========
SEGMENTS  cells    area (um2)
========  =======  ==========
64        21,615   3,111
128       21,693   3,100
========  =======  ==========

The coefficient tables fold into a few hundred gates of constant logic, so the
segment count moves the tile by under 100 cells, far from the 6,000 that
separate it from the estimate. The tile stays small because its six
multipliers are shared over the four-cycle frame and written as carry-save
trees. We keep the planned 64 segments, which gives the accuracy that the model
tests hold (tests/test_model.py). The flow's own synthesis of the tile gives
28,824 cells at its first run (tile-1) and 25,124 on the current RTL (tile-3).
The unit benches of the tile and the function pipeline pass bit-exactly at 32,
64 and 128 segments.
