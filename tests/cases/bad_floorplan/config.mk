# Flow settings that break the tile's floorplan targets
export CORE_UTILIZATION = 70
export CORE_HEIGHT = 84
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 1
