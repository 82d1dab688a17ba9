include = "signoff/sdt_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/sdt_top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
lef = "build/lane/sdt_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/sdt_lane_slow_1p08V_125C.lib", typical = "build/lane/sdt_lane_typ_1p20V_25C.lib", fast = "build/lane/sdt_lane_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
