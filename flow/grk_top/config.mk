# grk_top, the shared logic, the 16 SRAMs and the eight hardened tiles

export PLATFORM = asap7
export DESIGN_NAME = grk_top
export DESIGN_NICKNAME = grk_top

# Sources
RTL_FIRST = rtl/grk_pkg.sv rtl/grk_coeff_pkg.sv
export VERILOG_FILES ?= $(RTL_FIRST) $(filter-out $(RTL_FIRST),$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/grk_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
# The tile is hardened on its own, so synthesis keeps it as a black box. The stages from
# the floorplan on take its committed hand-off views (handoff/grk_tile).
export SYNTH_BLACKBOXES = grk_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# As for the tile: slow corner, LVT first, ABC's speed script for the adders.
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
export SYNTH_CANONICALIZE_TCL = flow/grk_top/keep_names.tcl

# Cells that synthesis and repair leave out. In the first rounds of run top-13's
# detailed route these cells met a violation at 20% to 90% of their instances in the
# west strip, against 9% for the scan flop and under 2% for small buffers and
# inverters (runs/top-13.rst).
export POOR_ACCESS_CELLS = AO221x1_ASAP7* OA222x2_ASAP7* AO33x2_ASAP7* OA33x2_ASAP7* OR5x1_ASAP7* AO32x1_ASAP7* BUFx10_ASAP7*

# Floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement, and the rip-up rounds of the global route estimate that follows it
export ROUTE_ESTIMATE_ITERATIONS = 3
export PLACE_DENSITY = 0.60
# Scan enable and test mode split into trees of at most 24 loads within 40 um before the
# timing-driven placement (flow/global_place.tcl)
export PLACE_FANOUT_TREE = 24 40
# One empty site on each side of every cell at global and detailed placement. In run
# top-7 the west strip's 10 um bins held 75% to 93% cell area and 2,000 to 3,000 pins
# each after the tree and its repair, and the detailed router's first round left 38,372
# violations, two thirds of them on M2 and M3 where the cells' pins are reached.
export PLACE_PADDING = 1

# Scan
export SCAN_CHAINS = 17
