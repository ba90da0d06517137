# grk_top, settings of the stages from the clock tree on

# Leaf clusters stay under the fanout limit of 24
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40

# No non-default rule on the tree's nets. The builder gives the root net of every gated
# subtree double spacing, 540 nets in run top-13, and of the 4,131 violations left
# after that run's first route session, 310 named a root net of the refresh queue's
# entry gates.
export CTS_APPLY_NDR = none

# A twin of a clock buffer over the fanout limit stands at the middle of its own loads
# (flow/cts.tcl). In run top-13 the twins stood on their original, and a level-4
# buffer of delta row 3's result tree drove its 16 leaves from 100 um away, which
# gave the clock slew of 317.6 ps at TT that sign-off found.
export CTS_TWIN_AT_LOADS = 1

# Each branch of the register tree takes the leaves nearest to it. With the builder's
# default of 0.6, which shares the leaves out between branches by count, leaves in the
# dense west strip hung on branches over the tiles: in a trial on run top-11's placement,
# ten of them 330 to 360 um from their branch through two wire buffers, and setup
# before repair was -220.3 ps. With 1.0 the longest was 225 um and setup -169.0 ps.
export CTS_UNBALANCE_RATIO = 1.0

# Legalisation window after global placement's repair, the tree's hold repair and the
# global route's repairs, x and y in um (flow/detail_place.tcl, flow/cts.tcl,
# flow/global_route.tcl). Run top-14 ran with 2000 and 400, in
# effect no limit, and its legalisations moved a cell 41.9 um at most.
export DPL_MAX_DISPLACEMENT = 100 100

# Port buffers are dont_touch from detailed placement on (flow/detail_place.tcl). The
# top's scan port buffers stand close together in the gaps beside the tiles, and setup
# repair widened three of them into their neighbours in run top-15. The tile leaves
# this out: no port buffer of tile-8 changed its master after global placement, and
# with the flag its database differed from detailed placement on (its route's first
# round left 2,414 violations against tile-8's 4,126).
export PORT_BUFFERS_DONT_TOUCH = 1

# Timing repair after the tree
export SETUP_MARGIN_PS = 0
export HOLD_MARGIN_PS = 10

# Global route capacity kept back on every layer for the detailed router
export ROUTE_ADJUSTMENT = 0.25

# Over the tiles and SRAMs M6 is the only horizontal layer, and the detailed router
# needs little slack on M6 and M7, which carry no cell pins
export ROUTE_ADJUSTMENT_UPPER = 0.10
export ROUTE_ITERATIONS = 20

# An overflow of at most 20 units in all goes on to the detailed router. Run top-19's
# global route ended its 20 rounds with 5 units on M6 in one row of five gcells over
# tile 4's east edge, where M6 has three tracks a gcell and bank 5's repair nets cross
# to its record SRAM, and run top-18's with the stock tree had 46 in one row over
# record SRAM 1. The detailed router's first rounds clear such single units.
export ROUTE_OVERFLOW_LIMIT = 20

# In run top-4, with 2,424 overflowing cells, five rip-up rounds did not clear the
# overflow, so the router stopped after three. Run top-7 then ended its three rounds
# with 182 cells over by one, 119 of them in one row of cells over tile 0 that four
# nets share, which more rounds can move aside; the router stops early once nothing
# overflows. What overflow is left still stops the flow, since run top-5 took such a
# route to detailed routing, whose first round ran 68 minutes on 12 threads and left
# 36,463 violations.

# Hold repair covers the shift hops too, as in the tile. In run top-4, before the scan
# walk followed the clock gates, the top's tree left 14,183 endpoints short of hold with
# the scan enable free, and the repair had not ended after 20 minutes, so runs top-4
# to top-7 repaired the functional paths only and left the shift hops unrepaired. Since
# run top-7 each chain walks the flops of one gate after another, so that neighbours
# mostly share their branch of the tree.
export HOLD_REPAIR_SHIFT = 1

# Design repair at global route covers the scan enable and test mode trees, and keeps
# 30% of slew in hand. In run top-13 the scan enable tree was buffered only at global
# placement, and sign-off found 140 of its pins over the 320 ps limit at SS (123 of
# them already over on the global route's estimate). The routed slews of the other
# 88 failing pins came out up to 1.57 times the global route's estimate, and a
# margin of 30% covers 82 of them.
export ROUTE_REPAIR_TEST_INPUTS = 1
export ROUTE_SLEW_MARGIN = 30

# Timing repair at global route, on the router's parasitics. Run top-4 left it out,
# since its setup repair after the tree stopped at -159 ps on clock gate enables. In
# run top-7 setup fell from -120.9 ps after the tree to -207.8 ps at global route, on
# long wires that only the routed parasitics show.
export ROUTE_REPAIR_TIMING = 1

# Hold repair at global route stops after 600 iterations. In run top-18 its total
# negative slack stood at -160.1 ps from iteration 480 to about 1,600, some 40 of the
# stage's 128 minutes, and the repair after the detailed route met hold on run
# top-17's routed database with 727 buffers.
export ROUTE_HOLD_ITERATIONS = 600

# Detailed route rounds
export DROUTE_END_ITER = 64
export ANTENNA_ROUNDS = 3

# Leaf buffers at the middle of their loads, and a leaf net whose loads spread wider
# than this (um, width plus height) split between twins (flow/cts.tcl)
export CTS_LEAF_SPAN = 40

# Each SRAM's clock pin on a buffer of its own beside it (flow/cts.tcl)
export CTS_SRAM_BUFFER = BUFx4_ASAP7_75t_L
