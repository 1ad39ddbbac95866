include = "signoff/fwt.limits.toml"
design = "design.json"
patience = 4
# The tester drives the four shift clocks with fixed edges: staggered by
# 10 ns in shift and aligned in capture.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# The flow's build folder; a scratch layout is judged with -D build=FOLDER.
[vars]
build = "build/fwt"

[files]
synth = "$build/synth/fwt.v"
def = "$build/final/fwt.def"
gds = "$build/final/fwt.gds"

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

# POWER
# The chip grid feeds each rail at five taps on its outermost TopMetal2
# line, as flow/pdn.tcl writes them to the floorplan's taps.txt.
[power]
sources.VDD = [["TopMetal2", 493.200, 2302.620], ["TopMetal2", 1644.000, 2302.620], ["TopMetal2", 2794.800, 2302.620], ["TopMetal2", 986.400, 52.620], ["TopMetal2", 2301.600, 52.620]]
sources.VSS = [["TopMetal2", 493.200, 2327.620], ["TopMetal2", 1644.000, 2327.620], ["TopMetal2", 2794.800, 2327.620], ["TopMetal2", 986.400, 27.620], ["TopMetal2", 2301.600, 27.620]]

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one shift-clock group to the next; the stitcher adds one at each crossing"

# DECKS
# At this size a release runs the kit's main rules alone, so every run does.
[decks]
extra_rules = false

# CROSSINGS
# The register port and the core exchange a request and an acknowledge,
# each through a two-flop synchronizer. The held words on either side are
# stable whenever the synchronized strobe samples them.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.acknowledge"]
reason = "register port handshake, request into core_clk and acknowledge into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_data", "u_reg_port.request_write"]
reason = "held request word, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held read data, taken by the register port on the synchronized acknowledge"

# In the test modes the synchronizers are bypassed and core_rst_n is timed
# against scan_clk[3], so the reset entry holds in func alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_core_state.first", "u_core_state.second"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the core's synchronizer and the register port's view of it"
