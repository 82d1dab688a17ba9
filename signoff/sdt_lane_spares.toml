# Release 1.2: the lane of release 1.1 with spare cells in its fill gaps
include = "signoff/sdt_lane.limits.toml"
design = "designs/sdt_lane_eco1.json"
patience = 3

[files]
synth = "build/synth/sdt_lane-eco1/synth.v"
def = "build/spares/lane/final.def"
gds = "build/spares/lane/final.gds"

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

# Bounds from the spare stage (Boucle-SDT design plan, Spare cells): the
# plan's cells, ties among them, are added; nothing released is removed,
# resized or moved
[[goal]]
figure = "cells_added"
max = 995

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1's routed lane: its ports, clock tree, placement, pins, pin
# order and outline stay. The check counts every added flip-flop as a change
# of the clock tree, so the spare flip-flops are listed, though their clock
# pins are tied low and no clock reaches them. Fill cells, which the spares
# displace and which are placed again around them, are no change to the
# check, and a name that matches no change fails it, so none is listed.
[frozen]
start = "build/eco1/lane/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*_dff_*"]
reason = "spare flip-flops, whose clock, reset, scan enable and inputs are tied low: no clock reaches them, and they join no chain"
