# Modes

[[mode]]
name = "func"
sdc = ["constraints/ofa_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofa_top/shift.sdc"]

# Port budgets of this level

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
modes = ["func"]
load_ff = 4.0

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

[[inserted]]
hold = { test_mode = 0 }
ports = ["test_mode"]
stage = "layout"
reason = "the clock gates that synthesis infers take test_mode on their test enable once the flops are swapped for scan flops, so that scan shift clocks every flop"

# Coverage

[[coverage.exclude]]
module = "ofa_packer"
text = ["queue_trib_next[4 * entry +: 4] = entry + 1 < queue_count"]
reason = "with N_TRIB = 4 a write lane serves two tributaries, which together take at most 16 bytes a cycle, so at most one word waits and queue_count never reaches the 2 that entry 0 needs"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the reset synchronizers of CLK_CORE and CLK_RING"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request_level", "u_ring_bridge.acknowledge_level"]
reason = "the register ring's request and acknowledge levels cross between CLK_RING and CLK_CORE through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.held_write", "u_ring_bridge.held_address", "u_ring_bridge.held_wdata", "u_regs.bus_status", "u_regs.bus_rdata"]
reason = "a request's direction, address and data, and its reply's status and data, stay stable while the level that announces them crosses, and are taken only on the synchronized level"
