Run 19: the first gated layout
==============================

The gated RTL (commit 592bef0) went through the 1.1 flow unchanged: the
same outline, macros, pins, power grid, scan chains and spare clusters.
We judged it at placement and after the clock tree, took a trial
through routing for its power, and fixed the two clock misses that the
trial showed before the layout was built again (commit 1498507).

Placement and clock tree
------------------------

Synthesis gives 62,047 cells against 75,540 for 1.1, with 13,416 flops
and 188 gates. Most of the difference is the hold multiplexers of the
groups that now have a gate of their own. The placed utilization is
63.7% (65.7% in 1.1), inside the floorplan check's 62% to 66%, and the
global route ends with no overflow. The 1.1 column is the 1.1 layout
built again here from commit 95dbc54.

============================== =========== ===========
figure                         1.1         1.2 trial
============================== =========== ===========
setup at placement, slow (ns)  +0.566      +0.727
setup after the tree (ns)      +0.822      +1.264
hold after the tree, fast (ns) +0.097      +0.093
skew after the tree, slow (ns) 0.132       0.165
clock wire after the tree (um) 282,512     386,589
tree insertion, slow (ns)      2.14-2.23   2.47-2.60
============================== =========== ===========

The tree builder puts each gate close to its flops and reaches the gates
about 1.2 ns before the last register. The ten worst setup paths after
the tree run from the SRAMs to their read-data registers (+1.25 ns at
slow), which now sit below gates and take their clock later; no gate
enable is among them. In the trial's sign-off timing every setup,
hold and clock-gating check is met with at least +1.350 ns and +0.095
ns. The extra clock wire is the trees below the 179 new gates.

Power of the trial
------------------

Sign-off's power check needs routed nets (a run on the clock-tree DEF
stopped with "extraction found no routed net"), so the trial was taken
through the router, which takes minutes here. ``signoff run --only
power,slack,clocks,electrical`` on it gave:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       36 of 36 items passed
   FAIL  electrical   19 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_stage16103/X 11 (at most 8)
   figures: power_mw=87.542 period_ns=9.009 setup_slack_ns=1.3496 hold_slack_ns=0.09499

================================ ======== ========
kind (mW)                        1.1      trial
================================ ======== ========
flops and latches                56.52    28.26
clock tree, gates, muxes         23.10    12.30
logic                            8.00     7.33
repair and hold buffers          6.76     6.49
SRAMs                            33.66    33.01
other                            0.14     0.15
total                            128.17   87.54
================================ ======== ========

By unit the flops of the branch buffers fall from 17.84 to 3.42 mW, the
engines' from 22.94 to 17.80, the pilot tap's from 5.45 to 0.74 and the
window controller's from 2.88 to 1.00. The bus stages stay at 3.88 mW.
A flop below a gate now draws 1.64 uW on average, one on an ungated
clock 6.21 uW. The census predicted about 90 mW.

Clock misses and fixes
----------------------

The project's own clock check failed on the trial after routing:

.. code-block:: text

   core_clk  slow    13358   2.313   2.521   2.641   0.328   0.200   0.113   0.682-0.915
   FAIL: core_clk slow: register skew 0.328 ns over 0.3
   FAIL: core_clk slow: a port register lies 0.200 ns from the mean, over 0.15

After the tree, gated and ungated registers had the same mean (2.81 and
2.80 ns at slow). Routing made every arrival about 0.29 ns earlier, but
the 1,286 ungated registers moved by 0.24 to 0.43 ns, since their paths
run on the long upper wires of the tree that the placement estimate
overstates. The earliest were the ungated control registers and the
``sample_input`` port registers of branch buffers 0, 2 and 6. The ECO's
leaf weakening stopped on the smallest buffer or the slew target and
left them early.

The clock ECO (``flow/eco.tcl``) now holds port registers to 0.12 ns
below the mean as well as every register to 0.27 ns below the latest,
and where a leaf is still early it weakens the buffer above, if that
buffer feeds registers alone and none past the latest. The electrical
miss came from four SRAM clock feeds that chose the same net below group
2's first stage. The clock tree script (``flow/cts.tcl``) now passes over
a level that other feeds have filled to Liberty's fanout of 8.

The rebuilt layout, run 20's, gives:

.. code-block:: text

   eco: core_clk registers 2.334 to 2.645 ns at slow, mean 2.532, floor 2.375, port floor 2.412
   eco: 11 leaf buffers made weaker
   eco: 4 branch buffers made weaker
   core_clk  slow    13358   2.386   2.532   2.645   0.259   0.120   0.133   0.636-1.041
   core_clk  typ     13358   1.554   1.640   1.699   0.145   0.075   0.089   0.412-0.667
   core_clk  fast    13358   0.929   0.982   1.010   0.082   0.040   0.061   0.239-0.386
   PASS

Hold buffers take 1.40% of the cell area (0.78% in 1.1, limit 2%).
