include = "signoff/fwt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fwt/synth/fwt.v"
def = "build/fwt/final/fwt.def"
gds = "build/fwt/final/fwt.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fwt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwt_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fwt_capture.sdc"]

# MACROS
# The layout is read with the kit's own LEFs, as the flow wrote it.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"
