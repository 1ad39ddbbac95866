Run 4: narrow load stream and TW and MG out of the channels
===========================================================

Run 3 overflowed where the buffer row R2 and the IR row R3 stand back
to back. Two changes went into this run: each buffer streams its pilot
estimates to its engine 16 bits a cycle (18 nets a branch instead of
about 75, commit 23e8e7b), and TW and MG stand between IR1 and IR2 (IR5
and IR6), so that R2's gaps are R1's 38 um (commit 9e6a92c).

=============================== ========== ==========
figure                          run 3      run 4
=============================== ========== ==========
gaps through R2 and R3          18 um      38 um
global-route overflow           21,305     65
placed instances                85,954     85,957
utilization at placement        64.8%      64.8%
setup WNS, slow, func           +0.741 ns  +0.745 ns
hold WNS (before the tree)      -0.501 ns  -0.515 ns
=============================== ========== ==========

The 65 remaining overflows lie in the three R2/R3 gaps (Metal2 51,
Metal4 13). The clock tree and routing stages have not run on this
placement yet.
