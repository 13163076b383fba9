include = "signoff/bpt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/bpt.v"
odb = "build/final/bpt.odb"
gds = "build/final/bpt.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpt_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bpt_scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Every port is driven by a mid-size buffer and sees a short wire to its neighbour block
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in shift mode, 40% of the 40 ns period outside the block
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
