# Release 1.6: the lane laid out again from release 1.6's RTL, in release
# 1.5's outline
include = "signoff/sdt_lane.limits.toml"
design = "designs/sdt_lane_eco5.json"
patience = 3

[files]
synth = "build/synth/sdt_lane-eco5/synth.v"
def = "build/eco5/lane/final.def"
gds = "build/eco5/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdt_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdt_lane.sdc"]

# Port budgets derived from the top (Boucle-SDT plan, Port budgets)
[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 55]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 15]
output_pct = [0, 15]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The lane is tested where it stands, in the top's bench, which needs the
# top's alignment buffers too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The lane's boundary stays release 1.5's, so that the top keeps its
# database: ports, their pins and order, and the outline
[frozen]
start = "build/eco4/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
