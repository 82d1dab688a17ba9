# Release 1.2: the top of release 1.1 with spare cells in its fill gaps, on
# the lane of release 1.2
include = "signoff/sdt_top.limits.toml"
design = "designs/sdt_top_eco1.json"
patience = 4

[files]
synth = "build/synth/sdt_top/synth.v"
def = "build/spares/top/final.def"
gds = "build/spares/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sdt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdt_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sdt_lane"
lef = "build/spares/lane/sdt_lane.lef"
gds = "build/spares/lane/final.gds"
lib = { slow = "build/spares/lane/sdt_lane_slow_1p08V_125C.lib", typical = "build/spares/lane/sdt_lane_typ_1p20V_25C.lib", fast = "build/spares/lane/sdt_lane_fast_1p32V_m40C.lib" }
report = "build/signoff-spares/sdt_lane/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Inputs the specification leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "only single 32-bit transfers are served, so the burst and protection attributes are ignored and a SEQ transfer is taken as a NONSEQ one, which needs htrans[1] alone (Boucle-SDT interface, AHB-Lite slave)"

# Crossings between clk_fabric and clk_sample, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.acknowledge", "u_handshake.request"]
reason = "four-phase request and acknowledge of the AHB access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.held_write", "u_handshake.held_wdata", "u_handshake.held_address"]
to = ["u_handshake.access_write", "u_handshake.access_wdata", "u_handshake.access_address"]
reason = "held stable by the fabric side from the request until the acknowledge, and taken only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.held_rdata"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "read data held by the sample side from the acknowledge until the request falls, and taken only when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_sample_reset_sync.chain"]
reason = "sample reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_handshake.sample_in_reset"]
reason = "the sample reset seen from the fabric side, asserted at once and released through a synchronizer in clk_fabric"

# Bounds from the spare stage (Boucle-SDT design plan, Spare cells): the
# plan's cells, ties among them, are added; nothing released is removed,
# resized or moved
[[goal]]
figure = "cells_added"
max = 1541

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1's routed top: its ports, clock tree, placement, pins, pin
# order and outline stay. The check counts every added flip-flop as a change
# of the clock tree, so the spare flip-flops are listed, though their clock
# pins are tied low and no clock reaches them. Fill cells, which the spares
# displace and which are placed again around them, are no change to the
# check, and a name that matches no change fails it, so none is listed.
[frozen]
start = "build/eco1/top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*_dff_*"]
reason = "spare flip-flops, whose clock, reset, scan enable and inputs are tied low: no clock reaches them, and they join no chain"
