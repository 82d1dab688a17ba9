# Release 1.3: the lane of release 1.2 after the metal-only ECO 2
include = "signoff/sdt_lane.limits.toml"
design = "designs/sdt_lane_eco2.json"
patience = 3

[files]
synth = "build/synth/sdt_lane-eco2/synth.v"
def = "build/eco2/lane/final.def"
gds = "build/eco2/lane/final.gds"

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

# Targets of the metal-only ECO. Its five changed pins each leave a
# released net and join a new net from a spare, so at most ten nets change,
# and nets that the router moves to make way count in the same bound.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# Release 1.2's routed lane: every base-layer shape, the placement, clock
# tree, pins and outline stay, and so does every layer above Metal4, which
# the layer plan leaves alone (Metal1 to Metal4 and Via1 to Via3 change)
[frozen]
start = "build/spares/lane/final.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
