Run 3: 64% utilization, scan flops and a global-route check
===========================================================

Run 2 missed the utilization target. Here the core is sized from the
synthesized cell area plus the area that the scan swap adds
(0.191 mm2), with the macros, at 64% and 1.4:1. Every flop is swapped
for its scan twin after the floorplan, and 16 chains are stitched by
location after a first global placement. Placement ends with a global
route that is allowed to overflow, so that routability can be judged
before detailed routing. Flow of commit e595bb2, RTL of commit 29108d6.

=============================== ============= =============
figure                          run 2         run 3
=============================== ============= =============
core                            3,597 x 2,570 3,252 x 2,325
utilization at placement        50.2%         64.8%
gaps through R1                 100-130 um    38 um
gaps through R2 and R3          100-130 um    18 um
setup WNS, slow, func           +0.880 ns     +0.741 ns
hold WNS (before the tree)      -0.616 ns     -0.501 ns
global-route overflow           not run       21,305
=============================== ============= =============

The chains are 16 of 822 flops each. The four shift-clock groups hold
3,441, 3,577, 3,126 and 3,008 flops, +4.7, +8.8, -4.9 and -8.5% of a
quarter. Three lockup latches join chains that cross from group g to
g + 1. With the group order forced to 3, 0, 1, 2 the stitcher stops
with "a chain would cross from group 3 to group 0".

The overflow is almost all vertical (Metal2 12,359, Metal4 7,728) and
lies where traffic crosses the back-to-back rows R2 and R3. IR1 with
TW, and IR5 with MG, need 843 um under a 784 um buffer, so the three
gaps through R2 and R3 shrank to 18 um, together 56 um. About 750 nets
cross there, against about 139 tracks after derating. Most of them are
the eight 64-bit load buses between the buffers (band A) and the
engines (band B).

Two scratch runs of the same flow bracket the width that routes:

============== ============== ==========
utilization    R2/R3 gaps     overflow
============== ============== ==========
64%            18 um          21,305
60%            54 um          5,190
55.7%          104 um         24
============== ============== ==========

Fix for the next run: TW and MG leave column 1, so that R2's gaps are
R1's 38 um, and the load interface carries one 16-bit estimate a cycle
instead of a 64-bit word, which takes the crossing load nets from about
600 to 144.
