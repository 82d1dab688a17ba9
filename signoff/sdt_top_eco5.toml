# Release 1.6: the top of release 1.5 on the lane of release 1.6
include = "signoff/sdt_top.limits.toml"
design = "designs/sdt_top_eco5.json"
patience = 4

[files]
synth = "build/synth/sdt_top/synth.v"
def = "build/eco5/top/final.def"
gds = "build/eco5/top/final.gds"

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
lef = "build/eco5/lane/sdt_lane.lef"
gds = "build/eco5/lane/final.gds"
lib = { slow = "build/eco5/lane/sdt_lane_slow_1p08V_125C.lib", typical = "build/eco5/lane/sdt_lane_typ_1p20V_25C.lib", fast = "build/eco5/lane/sdt_lane_fast_1p32V_m40C.lib" }
report = "build/signoff-eco5/sdt_lane/report.json"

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

# No [frozen] table: ECO 5 leaves the top's database as released in 1.5
# (its DEF, netlist and parasitics, copied unchanged), so there is no change
# for the frozen check to judge. The own check unchanged-top compares the
# top's DEF and netlist with release 1.5's byte for byte.
