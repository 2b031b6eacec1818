# Modes

[[mode]]
name = "func"
sdc = ["constraints/ofa_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofa_port/shift.sdc"]

# Port budgets of this level

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "oh_data*"
modes = ["func"]
output_ns = [0.0, 2.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Structure

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "trib_enable[4]", "trib_enable[5]", "trib_enable[6]", "trib_enable[7]", "trib_enable[8]", "trib_enable[9]", "trib_enable[10]", "trib_enable[11]"]
reason = "the configuration bus is 32 bits wide and no partition register is wider than 16 bits; trib_enable carries 12 bits for the widest tributary count, of which N_TRIB = 4 are used"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# Coverage

[[coverage.exclude]]
module = "ofa_packer"
text = ["queue_trib_next[4 * entry +: 4] = entry + 1 < queue_count"]
reason = "with N_TRIB = 4 a write lane serves two tributaries, which together take at most 16 bytes a cycle, so at most one word waits and queue_count never reaches the 2 that entry 0 needs"
