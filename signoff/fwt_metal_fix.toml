include = "signoff/fwt.limits.toml"
design = "eco/design.json"
patience = 4
# The tester drives the four shift clocks with fixed edges: staggered by
# 10 ns in shift and aligned in capture.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# Release 1.3 is the 1.2 layout with a metal-only fix of a re-arm inside a
# window. make metal-fix builds it in its own folder from the rebuilt 1.2
# layout, and the patched RTL and bench in its src folder.
[vars]
build = "build/metal_fix"

[files]
synth = "$build/synth/fwt.v"
def = "$build/final/fwt.def"
gds = "$build/final/fwt.gds"

# FROZEN
# The fix connects spare cells on Metal1 to Metal3 alone. Everything from
# Via3 up, fill included, stays as in 1.2, and so do the cells, their
# places, the clock tree and the pins.
[frozen]
start = "build/fwt/final/fwt.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only fix of the 1.2 layout on its spare cells"

# The fix needs three spare gates and nine nets: the three it adds, the
# accept net that loses the flop's D pin, the two kept nets that gain a
# load, and the three tie nets that free the spares' inputs.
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
max = 9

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
# on the workload at typ. The fix keeps that goal.
[[goal]]
figure = "power_mw"
max = 100

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one shift-clock group to the next; the stitcher adds one at each crossing"

# DECKS
# At this size a release runs the kit's main rules alone, so every run does.
[decks]
extra_rules = false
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
# against scan_clk[3], so the reset entry holds in func alone.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first", "u_core_reset.second", "u_core_state.first", "u_core_state.second"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the core's synchronizer and the register port's view of it"


# HAND-OFF VIEWS
# The committed 1.3 abstract and timing models, which make metal-fix-views
# writes from the fixed layout.
[[rebuilt]]
committed = "views/1.3/fwt.lef"
built = "$build/views/fwt.lef"

[[rebuilt]]
committed = "views/1.3/fwt_slow.lib"
built = "$build/views/fwt_slow.lib"

[[rebuilt]]
committed = "views/1.3/fwt_typ.lib"
built = "$build/views/fwt_typ.lib"

[[rebuilt]]
committed = "views/1.3/fwt_fast.lib"
built = "$build/views/fwt_fast.lib"

# FAULTS
# One deliberate bug for each serious case of the design review that a
# bench run covers, named by the review case. Each goes into the 1.2 RTL
# or into the fix's patch, and make copies and patches the sources again.
# D1: a re-arm inside a window writes the ring at once, as in 1.2
[[fault]]
patch = "eco/faults/d1_rearm_writes_ring.patch"
build = "make metal-fix-src"
fails = "bench"

# R1: pilot slots rotated by the last start issued, not their own symbol's
[[fault]]
patch = "tests/faults/r1_rotation_last_start.patch"
build = "make metal-fix-src"
fails = "bench"

# R2: a committed step reloads the window read at once
[[fault]]
patch = "tests/faults/r2_start_loaded_in_read.patch"
build = "make metal-fix-src"
fails = "bench"

# R3: the trigger held during a refresh is lost
[[fault]]
patch = "tests/faults/r3_held_trigger_lost.patch"
build = "make metal-fix-src"
fails = "bench"

# R3: a lost trigger does not set OVERRUN
[[fault]]
patch = "tests/faults/r3_overrun_not_set.patch"
build = "make metal-fix-src"
fails = "bench"

# R5: the loop error loses its sign, so the pull-in range is one-sided
[[fault]]
patch = "tests/faults/r5_error_unsigned.patch"
build = "make metal-fix-src"
fails = "bench"

# R6: invalid profiles are merged instead of adding zero
[[fault]]
patch = "tests/faults/r6_invalid_profile_merged.patch"
build = "make metal-fix-src"
fails = "bench"

# S1: pilot rotation about carrier 0 instead of the band centre
[[fault]]
patch = "tests/faults/s1_rotation_about_k.patch"
build = "make metal-fix-src"
fails = "bench"

# S2: the loop's running start wraps below zero by Ns, not modulo 2048
[[fault]]
patch = "tests/faults/s2_loop_start_wrap_ns.patch"
build = "make metal-fix-src"
fails = "bench"

# S2: the rotation's running start wraps below zero by Ns, not modulo 2048
[[fault]]
patch = "tests/faults/s2_rotation_start_wrap_ns.patch"
build = "make metal-fix-src"
fails = "bench"

# S3: a symbol that finds the start queue empty is kept
[[fault]]
patch = "tests/faults/s3_empty_queue_kept.patch"
build = "make metal-fix-src"
fails = "bench"

# S4: the core's reset clears the register port's held request word
[[fault]]
patch = "tests/faults/s4_held_word_core_reset.patch"
build = "make metal-fix-src"
fails = "bench"

# S4: reg_rst_n clears the held request word that the core still reads.
# The bench passes it, since at zero delay the cleared word is a read of
# CTRL, which a reset in flight may leave undone. The held-word check of
# the RTL catches it.
[[fault]]
patch = "tests/faults/s4_held_word_reg_reset.patch"
build = "make metal-fix-src"
command = "python3 scripts/check_held_words.py --files build/metal_fix/src/files_root.f"
says = "held words: FAIL"
