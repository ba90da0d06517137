include = "signoff/grk_tile.limits.toml"
design = "designs/grk_tile.json"

# The SRAMs stand in the top's bench, where the tile is tested
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/grk_tile/1_synth.v"
odb = "build/grk_tile/final.odb"
gds = "build/grk_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grk_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grk_tile.shift.sdc"]

# Port budgets from the tile's share of the top's cycle
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rec_*"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "spot_*"
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.40]
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.40]
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Committed hand-off views, each equal to the one just built
[[rebuilt]]
committed = "handoff/grk_tile/grk_tile.lef"
built = "build/grk_tile/views/grk_tile.lef"

[[rebuilt]]
committed = "handoff/grk_tile/grk_tile_*.lib"
built = "build/grk_tile/views/grk_tile_*.lib"

[[rebuilt]]
committed = "handoff/grk_tile/grk_tile.*.sdc"
built = "build/grk_tile/views/grk_tile.*.sdc"
