Run 11: spare cells
===================

Release 1.1 adds spare cells, so that a fix after tape-out can be made
in the metal layers alone. ``flow/spares.tcl`` runs in placement, right
after global placement, and puts 62 clusters of 20 spare cells and
seven tie cells each on the logic area (the specification's Floorplan
section gives the mix and the grid). Everything before placement is
unchanged, so synthesis, the floorplan and the scan chains are those
of version 1.0.

Run 11 took the layout through the flow to GDS on commit 0e73073 and
judged it with sign-off's timing, logic, layout and deck checks in two
partial runs (``--only``), and with the own checks. The full runs on
the final 1.1 commit are runs 12 and 13.

First pass
----------

Placement, the tree, routing and the clock ECO ran clean, with the
same global-route overflow at placement as 1.0 (16 tracks on 16 gcell
edges, cleared by the routing stage's layers). One own check failed:

.. code-block:: text

   core_clk  slow    13310   2.008   2.204   2.331   0.323   0.141   0.121   0.698-0.936
   FAIL: core_clk slow: register skew 0.323 ns over 0.3

The earliest pin was ``scan_lockup_4_0/GATE_N`` at 2.008 ns, 53 ps ahead
of every flop. The tree builder had given the lockup latch a leaf of
its own on an sg13g2_buf_1, which the clock ECO can't make any weaker.
The ECO now moves such a latch to the leaf of the flop that launches
into it, which is also the natural clock for a lockup latch, and
removes the lone leaf buffer. The register skew at slow went to
0.270 ns. The lockup latch of chain 4 still holds the bit for half a
period, as the scan shift simulation showed.

Spares
------

.. code-block:: text

   spares: 62 clusters, 1240 spare cells and 434 tie cells, 1.39% of 88936 logic cells
   spares: farthest logic cell g_buffer\[7\].u_buffer.u_memory.u_macro_15314 at 206.7 um (limit 220 um)
   spares: 260 logic cells in the channels, the farthest input14700 at 453.8 um
   spares: PASS

The cells in the channels are the input buffers of the north edge and
repair buffers that legalization put there. The channels take no
spares, so a fix there wires to band A's clusters.

The spare outputs have no nets, so the parasitics leave 1,240 drivers
unannotated. The views' read-back now counts a driver without a net
apart, and still fails on a driver with a net but no parasitics (a new
self-test case drops one net from the typical SPEF).

Before and after
----------------

Run 10 is the 1.0 release run. The setup and hold figures of run 11
come from sign-off's timing checks before the latch move, which changed
one clock net of a latch.

=================================== ================== ==================
figure                              run 10 (1.0)       run 11 (spares)
=================================== ================== ==================
setup WNS, func slow                +1.087 ns          +1.125 ns
hold WNS, every mode and corner     +0.093 ns          +0.098 ns
hold buffers                        0.74% of cell area 0.78% (1,096, 12,184 um2)
utilization, sign-off               65.5%              65.7%
placed cells                        89,165             90,756
register skew, core_clk slow        0.295 ns           0.270 ns
power, func workload                128.8 mW           127.8 mW
sign-off IR, VDD / VSS              0.411% / 0.352%    0.418% / 0.334%
own IR func, 1.25 times the power   0.928% / 0.795%    0.943% / 0.758%
own IR shift, 1.25 times the power  0.298% / 0.293%    0.305% / 0.295%
=================================== ================== ==================

Sign-off's size, structure, equiv, crossings, antenna, placement, grid,
macros, parasitics, electrical, slack, corners, rtl, exceptions, clocks,
constrained, sdc, power, ir and lvs checks passed on the spare layout
with no new entry in the configuration. Its drc check passed every main
rule and failed only the density rules, which release 1.1 turns on: 130
markers on Activ and Metal1 to Metal5, global and in 800 um windows.
The tiled fill of the GDS and the decap cells of the routing stage meet
them from run 12 on. The equivalence of the routed netlist
with the RTL and the scan shift simulation passed.
