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

# Release 1.2 recovers power by register clock gating, to at most 100 mW
# on the workload at typ.
[[goal]]
figure = "power_mw"
max = 100

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one shift-clock group to the next; the stitcher adds one at each crossing"

# DECKS
# The kit's extra rules as well, which a release of this size leaves out.
# Otherwise this is a copy of signoff/fwt.toml, because an included file
# cannot override the extra_rules = false there. Keep the two in step.
[decks]
extra_rules = true
density = true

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
# against scan_clk[3], so both core reset entries hold in func alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_state.first"]
modes = ["func"]
reason = "the core reset's level into the register port, synchronized on reg_clk in both directions, so that its assertion reaches every register port flop at the same edge"


# HAND-OFF VIEWS
# The committed abstract and timing models, which make views writes from
# the final database.
[[rebuilt]]
committed = "views/fwt.lef"
built = "$build/views/fwt.lef"

[[rebuilt]]
committed = "views/fwt_slow.lib"
built = "$build/views/fwt_slow.lib"

[[rebuilt]]
committed = "views/fwt_typ.lib"
built = "$build/views/fwt_typ.lib"

[[rebuilt]]
committed = "views/fwt_fast.lib"
built = "$build/views/fwt_fast.lib"

[[rebuilt]]
committed = "views/fwt_func.sdc"
built = "$build/views/fwt_func.sdc"

[[rebuilt]]
committed = "views/fwt_shift.sdc"
built = "$build/views/fwt_shift.sdc"

[[rebuilt]]
committed = "views/fwt_capture.sdc"
built = "$build/views/fwt_capture.sdc"

# FAULTS
# One deliberate bug for each serious case of the design review that a
# bench run covers, named by the review case.
# D1: a re-arm inside a window writes the ring at once
[[fault]]
patch = "tests/faults/d1_rearm_writes_ring.patch"
fails = "bench"

# R1: pilot slots rotated by the last start issued, not their own symbol's
[[fault]]
patch = "tests/faults/r1_rotation_last_start.patch"
fails = "bench"

# R2: a committed step reloads the window read at once
[[fault]]
patch = "tests/faults/r2_start_loaded_in_read.patch"
fails = "bench"

# R3: the trigger held during a refresh is lost
[[fault]]
patch = "tests/faults/r3_held_trigger_lost.patch"
fails = "bench"

# R3: a lost trigger does not set OVERRUN
[[fault]]
patch = "tests/faults/r3_overrun_not_set.patch"
fails = "bench"

# R5: the loop error loses its sign, so the pull-in range is one-sided
[[fault]]
patch = "tests/faults/r5_error_unsigned.patch"
fails = "bench"

# R6: invalid profiles are merged instead of adding zero
[[fault]]
patch = "tests/faults/r6_invalid_profile_merged.patch"
fails = "bench"

# S1: pilot rotation about carrier 0 instead of the band centre
[[fault]]
patch = "tests/faults/s1_rotation_about_k.patch"
fails = "bench"

# S2: the loop's running start wraps below zero by Ns, not modulo 2048
[[fault]]
patch = "tests/faults/s2_loop_start_wrap_ns.patch"
fails = "bench"

# S2: the rotation's running start wraps below zero by Ns, not modulo 2048
[[fault]]
patch = "tests/faults/s2_rotation_start_wrap_ns.patch"
fails = "bench"

# S3: a symbol that finds the start queue empty is kept
[[fault]]
patch = "tests/faults/s3_empty_queue_kept.patch"
fails = "bench"

# S4: the core's reset clears the register port's held request word
[[fault]]
patch = "tests/faults/s4_held_word_core_reset.patch"
fails = "bench"

# S4: reg_rst_n clears the held request word that the core still reads.
# The bench passes it, since at zero delay the cleared word is a read of
# CTRL, which a reset in flight may leave undone. The held-word check of
# the RTL catches it.
[[fault]]
patch = "tests/faults/s4_held_word_reg_reset.patch"
command = "python3 scripts/check_held_words.py"
says = "held words: FAIL"
