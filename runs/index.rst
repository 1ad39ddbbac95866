Runs
====

Each row is one run of the flow at full size. Setup figures are at
slow_1p08V_125C in func, hold at the same corner before the clock tree
and at fast_1p32V_m40C after it, in all three modes from run 5 on. Runs
5 to 10, 12 and 13 are full sign-off runs on the GDS. Run 9 is ``make
signoff`` from a clean clone with ``--record`` and run 10 the same with
``--release`` (version 1.0). Run 11 took the spare layout through
partial sign-off runs, run 12 is ``--record`` and run 13 ``--release``
(version 1.1), and run 14 the kit's extra DRC rules alone on the 1.1
layout. Run 15 runs the extra rules again on the fixed fill, run 16
repeats the 1.1 release on it, and run 17 repeats run 15 with the open
items empty. Run 18 breaks the 1.1 power down and counts the
register groups' loads for release 1.2, run 19 is the first gated
layout with a trial sign-off of power and timing, run 20 is
``--record`` on the gated layout, run 21 ``--release`` (version 1.2)
and run 22 the kit's extra rules on its GDS. For release 1.3, run 23
is the re-arm runs on the 1.2 RTL and on the fix, run 24 the metal fix
on the rebuilt 1.2 layout with a trial sign-off, run 25 ``--record`` on
the fixed layout, run 26 ``--release`` (version 1.3) and run 27 the
kit's extra rules on its GDS. For release 1.4, run 28 is the new layout
from synthesis, with the tests of the three mends before and after, run
29 ``--record`` on it and run 30 ``--release``. For release 1.5, run 31
is the first layout with the pilot tap's hold register, dropped for its
scan group balance, run 32 the layout, run 33 ``--record`` on it and run
34 ``--release``. The records give cause and fix.

===== ============ ========= ========= ========= ======== ===== =========== ========== ==========================
run   stage        WNS (ns)  TNS (ns)  hold (ns) overflow DRC   cell area   util.      record
===== ============ ========= ========= ========= ======== ===== =========== ========== ==========================
1     synthesis    -2.03     -374.9    \-        \-       \-    1.22 mm2    \-         :doc:`r01_synthesis`
2     placement    +0.880    0         -0.616    \-       \-    1.20 mm2    50.2%      :doc:`r02_placement`
3     global route +0.725    0         -0.501    21,305   \-    1.41 mm2    64.8%      :doc:`r03_utilization`
4     global route +0.746    0         -0.515    65       \-    1.41 mm2    64.8%      :doc:`r04_load_stream`
5     sign-off     +1.240    0         +0.080    0        0     1.54 mm2    65.5%      :doc:`r05_first_signoff`
6     sign-off     +1.087    0         +0.093    0        0     1.54 mm2    65.5%      :doc:`r06_channels`
7     sign-off     +1.087    0         +0.093    0        0     1.54 mm2    65.5%      :doc:`r07_clock_eco`
8     sign-off     +1.087    0         +0.093    0        0     1.54 mm2    65.5%      :doc:`r08_closure`
9     sign-off     +1.087    0         +0.093    0        0     1.54 mm2    65.5%      :doc:`r08_closure`
10    release      +1.087    0         +0.093    0        0     1.54 mm2    65.5%      :doc:`r10_release`
11    sign-off     +1.125    0         +0.098    0        130   1.56 mm2    65.7%      :doc:`r11_spares`
12    sign-off     +1.075    0         +0.105    0        0     1.56 mm2    65.7%      :doc:`r12_release`
13    release      +1.075    0         +0.105    0        0     1.56 mm2    65.7%      :doc:`r12_release`
14    extra DRC    \-        \-        \-        \-       283   \-          \-         :doc:`r14_extra_rules`
15    extra DRC    \-        \-        \-        \-       0     \-          \-         :doc:`r15_fill_space`
16    release      +1.075    0         +0.105    0        0     1.56 mm2    65.7%      :doc:`r15_fill_space`
17    extra DRC    \-        \-        \-        \-       0     \-          \-         :doc:`r15_fill_space`
18    census       \-        \-        \-        \-       \-    \-          \-         :doc:`r18_power_census`
19    trial        +1.350    0         +0.095    0        \-    1.48 mm2    63.7%      :doc:`r19_gated_layout`
20    sign-off     +1.301    0         +0.082    0        0     1.48 mm2    63.7%      :doc:`r20_release`
21    release      +1.301    0         +0.082    0        0     1.48 mm2    63.7%      :doc:`r20_release`
22    extra DRC    \-        \-        \-        \-       0     \-          \-         :doc:`r20_release`
23    bench        \-        \-        \-        \-       \-    \-          \-         :doc:`r23_rearm_runs`
24    metal fix    +1.301    0         +0.082    0        0     1.48 mm2    63.7%      :doc:`r24_metal_fix`
25    sign-off     +1.301    0         +0.082    0        0     1.48 mm2    63.7%      :doc:`r25_release`
26    release      +1.301    0         +0.082    0        0     1.48 mm2    63.7%      :doc:`r25_release`
27    extra DRC    \-        \-        \-        \-       0     \-          \-         :doc:`r25_release`
28    layout       +1.180    0         +0.082    0        0     1.49 mm2    63.7%      :doc:`r28_release_1p4`
29    sign-off     +1.386    0         +0.069    0        0     1.49 mm2    63.7%      :doc:`r28_release_1p4`
30    release      +1.386    0         +0.069    0        0     1.49 mm2    63.7%      :doc:`r28_release_1p4`
31    layout       +1.294    0         +0.076    0        \-    1.50 mm2    64.0%      :doc:`r31_release_1p5`
32    layout       +1.088    0         +0.080    0        0     1.50 mm2    64.0%      :doc:`r31_release_1p5`
33    sign-off     +1.287    0         +0.066    0        0     1.50 mm2    64.0%      :doc:`r31_release_1p5`
34    release      +1.287    0         +0.066    0        0     1.50 mm2    64.0%      :doc:`r31_release_1p5`
===== ============ ========= ========= ========= ======== ===== =========== ========== ==========================
