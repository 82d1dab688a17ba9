# Release 1.1: the lane after functional ECO 1, on release 1.0's layout
include = ["signoff/sdt_lane.limits.toml", "signoff/sdt_lane_eco1.frozen.toml"]
design = "designs/sdt_lane_eco1.json"
patience = 3

[files]
synth = "build/synth/sdt_lane-eco1/synth.v"
def = "build/eco1/lane/final.def"
gds = "build/eco1/lane/final.gds"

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

# Targets of the ECO (Runs, functional ECO 1, for their derivation)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100

# Released cells may only be removed, and only those that the new cones
# left without a load, which the included file lists
[frozen]
start = "build/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
