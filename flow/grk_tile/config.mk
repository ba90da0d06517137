# grk_tile, one tile of the Greeks pipeline

export PLATFORM = asap7
export DESIGN_NAME = grk_tile
export DESIGN_NICKNAME = grk_tile

# Sources
RTL_FIRST = rtl/grk_pkg.sv rtl/grk_coeff_pkg.sv
export VERILOG_FILES ?= $(RTL_FIRST) $(filter-out $(RTL_FIRST),$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/grk_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Synthesis
# The slow corner sets the mapping, LVT first so that flops and clock buffers are LVT.
# The stock adder map and ABC's area script both missed 1 GHz at this size, so we map
# adders through ABC's speed script instead.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The coefficient tables and small register arrays are read as memories and mapped to cells
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
export CORE_UTILIZATION = 58
export CORE_HEIGHT = 84
export CORE_MARGIN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement, and the rip-up rounds of the global route estimate that follows it
export ROUTE_ESTIMATE_ITERATIONS = 10
export PLACE_DENSITY = 0.68

# Scan
export SCAN_CHAINS = 2
