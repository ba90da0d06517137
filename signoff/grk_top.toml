include = ["signoff/grk_top.limits.toml", "signoff/grk_top.bumps.toml"]
design = "design.json"
patience = 4

# The refresh path's bounds under a full-rate feed. Sign-off's bench holds twelve runs
# at most, so these two runs of the same bench count for coverage and mutants here.
[[extra_bench]]
top = "grk_tb"
files = ["tb/grk_tb_pkg.sv", "tb/grk_tb.sv"]
plusargs = ["+test=load_feed", "+test=lone_tick"]
timescale = "1ns/1ps"

[files]
synth = "build/grk_top/1_synth.v"
odb = "build/grk_top/final.odb"
gds = "build/grk_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grk_top.shift.sdc"]

# Memories and the hardened tile
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "grk_tile"
lef = "handoff/grk_tile/grk_tile.lef"
gds = "build/grk_tile/final.gds"
lib = { slow = "handoff/grk_tile/grk_tile_ss.lib", typical = "handoff/grk_tile/grk_tile_tt.lib", fast = "handoff/grk_tile/grk_tile_ff.lib" }

# Ports that the locked limits leave open
[[timing.port]]
name = "clk_core"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_core_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_L"

# In shift mode the resets are tester inputs, changed 200 ps after the shift clocks'
# mean arrival (constraints/grk_top.shift.sdc)
[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.2, 0.2]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.2, 0.2]

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

# The scan inputs and outputs carry test data in the shift mode only
# (constraints/grk_top.func.sdc)
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.55]
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 4.0

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned"

[[allow]]
what = "unread_input"
names = [
  "tick_data[24]", "tick_data[25]", "tick_data[26]", "tick_data[27]", "tick_data[28]", "tick_data[29]", "tick_data[30]", "tick_data[31]",
  "tick_data[43]", "tick_data[44]", "tick_data[45]", "tick_data[46]", "tick_data[47]", "tick_data[48]", "tick_data[49]", "tick_data[50]",
  "tick_data[51]", "tick_data[52]", "tick_data[53]", "tick_data[54]", "tick_data[55]", "tick_data[56]", "tick_data[57]", "tick_data[58]",
  "tick_data[59]", "tick_data[60]", "tick_data[61]",
]
reason = "bits 61:43 and 31:24 of the tick word carry no field and are ignored"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through their reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers, so the tester drives the resets from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_regs.request", "u_control.u_apb_regs.walk_enable", "u_control.u_cmd_cdc.acknowledge_q", "u_control.u_cmd_cdc.busy_q"]
reason = "command request, acknowledge and busy levels, and walk enable, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_refresh_queue.overflow", "u_sequencer.walk_busy"]
reason = "sticky overflow and walk busy are levels, each through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_walk_count_sync.gray_source", "u_control.u_drop_count_sync.gray_source"]
reason = "walk and drop counters in Gray code, one bit in flight while they count. A core reset clears several bits at one edge, so the pclk side registers the decoded count once more and reads zero while it sees the core in reset, which it does before a mixed capture leaves that register. A clear-status clears DROP_COUNT at one edge too, and its acknowledge ends the COMMAND transfer only after the mix has left"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_regs.command_code", "u_control.u_apb_regs.command_index", "u_control.u_apb_regs.g_record[*].record_q"]
reason = "staged command and record words stay stable while the request is open, and the core reads them only under cmd_valid"

[[crossing]]
scheme = "qualified"
from = ["u_command.cmd_read_data"]
reason = "read-back data stays stable from the command's completion until the acknowledge is seen low"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the stitching wires each tile's scan inputs to the top's chains"
