# grk_tile, settings of the stages from the clock tree on

# Leaf clusters stay under the fanout limit of 24
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40

# Timing repair after the tree, at the slow and fast corners: setup and hold to
# 10 ps, since hold inside a block reads a few ps worse in flat timing than alone
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS = 10

# Global route capacity kept back on every layer for the detailed router
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_ITERATIONS = 30

# Hold repair covers the scan shift paths too
export HOLD_REPAIR_SHIFT = 1

# Timing repair runs again on the global route's parasitics
export ROUTE_REPAIR_TIMING = 1

# Detailed route rounds
export DROUTE_END_ITER = 64
export ANTENNA_ROUNDS = 3
