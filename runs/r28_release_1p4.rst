Runs 28 to 30: release 1.4
==========================

Release 1.4 mends three defects found after 1.3 (review cases F1 to F3)
in the RTL and the constraints, and lays the block out again from
synthesis. Each defect first got a test that fails on the 1.3 RTL or
constraints (commit 19b9b68, which takes the 1.3 fix into ``rtl/``).

Tests before the mend
---------------------

F1, the loop settling a single path at the window start. The bench's
new ``settle`` run computes the FFT array's pilots from the window
starts that it sees (one path, random gains on the eight branches, a
fractional delay, ±3 LSB of noise, start 300 samples either side of
G/2, every guard, 16 decisions each) and checks each decision against
the plan's loop arithmetic and the path's place. On 19b9b68:

.. code-block:: text

   BENCH FAIL: refresh 3: step 0 and I 0, the loop rule gives -17 and -96 from q* 976, R 0, I 0
   settle guard 0: ... d' after decisions 15-18: 0.55 0.55 0.55 0.55; ... band 32 +- 16
   settle guard 1: ... d' after decisions 15-18: 688.22 688.22 688.22 688.22; ... band 64 +- 24
   settle guard 2: ... d' after decisions 15-18: 686.30 686.30 688.30 689.30; ... band 128 +- 40
   settle guard 3: ... d' after decisions 15-18: -0.63 -0.63 -0.63 -0.63; ... band 256 +- 72

Guards 1 and 2 started beyond the old rule's pull-in around the window
start and settled on its alias 682.7 samples away. The model's new
check ``single_path_in_guard`` fails the same way with the old rule
(4.3 samples after the start at the 1/32 guard).

F2, the core reset reaching the register port unsynchronized. ``make
reset-skew`` runs two copies of the block whose core resets fall 0.1 or
2 ns either side of the edge that accepts a STATUS write after the arm,
mixes ``request`` and the held word between them, and watches
``reg_ack`` and ``reg_rdata`` between edges. On 19b9b68:

.. code-block:: text

   RESET SKEW ERROR dut_early: CTRL reads 00000001 after the core reset, expected 00000000
   scenario 1, STATUS write, request from dut_late, core_rst_n 0.1 ns each side of the accepting edge: FAIL (2 errors)
   RESET SKEW ERROR dut_early: reg_ack 0 reg_rdata 00000000 changed 9.259 ns after the last reg_clk edge
   RESET SKEW FAIL (11 errors)

F3, scan_in of chains 4, 8 and 12 on the next group's clock. ``make
check-scan-ports`` has the timer write the shift and capture
constraints back on the synthesized netlist and compares each scan
port's clock with the chain description. On 19b9b68's constraints:

.. code-block:: text

   scan ports: ...fwt_shift.sdc: scan_in[4] -max against scan_clk1, its chain's first flop is in scan_clk0
   scan ports: FAIL, 12 budgets differ from the chain description

All three mends are in the RTL and the constraints of commit 1626dc0 and
the bench of dcc8b5d. On them ``settle`` passes with the path settled
33.6, 58.2, 119.3 and 252.4 samples after the window start (G/2 = 32,
64, 128 and 256), ``make reset-skew`` passes in all eight cases, and
``make check-scan-ports`` passes on the constraints and on the shift and
capture views. The bench's reset sweep, brought to the new Resets text,
fails 61 checks on 19b9b68 and passes on 1.4 (112 transfers, 16 of them
with a host that lowers ``reg_req`` ten cycles late). The first form of
the register port's mend, which cleared ``reg_ack`` when the port saw
the reset, failed that sweep: a late host's next read was acknowledged
with the repeated access's data. The port now ends an acknowledged
transfer when it sees the reset, and raises no acknowledge until the
reset has ended.

Run 28: the layout
------------------

``make gds`` from synthesis, with the outline, macros, pins, grid and
spare clusters of 1.2. Synthesis gives 61,889 cells with 13,416 flops
(61,925 in 1.3, which kept 1.2's netlist). The chains and shift-clock
groups come out as in 1.2, with the same chain ends.

============================== ========= =========
figure (ns)                    setup     hold
============================== ========= =========
placement                      +0.749    -0.571
after the clock tree           +1.148    +0.095
routed                         +1.180    +0.086
after the clock ECO            +1.180    +0.082
sign-off, run 29               +1.3855   +0.0688
============================== ========= =========

The first layout, built before the port's second form, failed the own
clock check after routing:

.. code-block:: text

   core_clk  slow    13358   2.299   2.499   2.693   0.394   0.200   0.140   0.737-1.246
   FAIL: core_clk slow: register skew 0.394 ns over 0.3
   FAIL: core_clk slow: a port register lies 0.200 ns from the mean, over 0.15
   FAIL: core_clk slow: u_refresh.u_merge.u_mg.u_macro/A_CLK is 1.246 ns ahead, outside 0.6-1.1

The latest registers were the twiddle broadcast registers behind their
gate, and the earliest the ``sample_input`` port registers of branch
buffers 0 and 4, whose leaf buffers the ECO had weakened to the slew
target. A trial that strengthened the buffers above the late registers
raised their siblings' arrival (latest 2.725 ns) and was dropped. The
clock ECO now puts a buf_1 in front of a leaf that is still early, in
the place of the nearest decap_4, which has the same width, so no cell
moves, and takes each such leaf 30 ps past its floor, since the new
wires are not yet extracted; an SRAM clocked more than 1.05 ns ahead
has its two feed buffers weakened and, if need be, a delay put in
front. On that layout it placed 69 buffers and gave skew 0.278 ns, port
registers 0.132 ns, SRAMs 0.741 to 1.066 ns. On the final layout the
tree came out closer (2.280 to 2.566 ns before the ECO), and the ECO
weakened 16 leaves and placed 3 delays:

.. code-block:: text

   core_clk  slow    13358   2.308   2.445   2.564   0.256   0.129   0.139   0.706-1.043
   core_clk  typ     13358   1.498   1.583   1.652   0.154   0.075   0.093   0.465-0.642
   core_clk  fast    13358   0.901   0.948   0.989   0.088   0.047   0.064   0.281-0.356
   PASS

The router's report and sign-off's routing check found no violation;
hold buffers take 1.47% of the cell area (1.40% in 1.2 and 1.3).

Run 29: the record run
----------------------

``make signoff SIGNOFF_FLAGS=--record`` in the working build of run 28,
on the sources of commit 500dcb9 (the S4 fault patches, made again
against the new port, were taken in while the run was under way). It
renewed the ``fwt`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 497 s
   PASS  crossings    9 of 9 items passed, 403 s
   PASS  gatesim      24 of 24 items passed, 2312 s
   PASS  mutants      2 of 2 items passed, 4599 s
   PASS  drc          3 of 3 items passed, 4797 s
   PASS  routing      6 of 6 items passed, 6192 s
   PASS  faults       13 of 13 items passed, 377 s
   figures: ... synth_cells=61889 ... cell_area_um2=1.4866e+06 ... power_mw=88.938 period_ns=9.009 setup_slack_ns=1.3855 hold_slack_ns=0.068803 ...
   SIGNOFF PASS fwt: 31 passed; not applicable: frozen, levels, record

Mutants: 27 of 30 and 17 of 20 caught. The survivors are 9
(``best_energy[4]`` of the search stuck at 1), 13 (a branch buffer's
SRAM wrapper, ``~write`` stuck), 22 (``load_issued`` never reset), 99,
102 and 106, which 1.3 left too (as 12, 22, 99, 102 and 106). Mutant 9
is new: bit 4 of a 42-bit window sum changes the search only where two
sums differ by less than 32, and ENERGY drops the low ten bits. It is
new to the draw, which the changed register port moved in part, as is
the absence of 1.3's survivor 111 (engine 6's ``ifft_last``). A test
that holds two window sums within 32 of each other through the whole
pilot chain was not found, so 9 stays a survivor, from this reasoning,
not a proof. Power is 88.94 mW against 87.63 mW in 1.3.

The own checks after it all passed: the own IR runs give 0.68% and
0.60% in func and 0.31% and 0.30% in shift at 1.25 times the power
(0.94%, 0.72%, 0.35% and 0.31% in 1.3), ``settle`` passed in 79 s,
``make reset-skew`` in all eight cases, equivalence of the routed
netlist with the RTL held, and ``make views-check`` passed with the scan
port check on the shift and capture views.

Run 30: the release run
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
afb6654 with an empty build folder, beside CI. It built the layout from synthesis and held every figure to
run 29's:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 3650 s
   PASS  mutants      2 of 2 items passed, 5739 s
   PASS  routing      6 of 6 items passed, 5787 s
   PASS  drc          3 of 3 items passed, 6653 s
   PASS  faults       13 of 13 items passed, 387 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=61889 ... power_mw=88.938 period_ns=9.009 setup_slack_ns=1.3855 hold_slack_ns=0.068803 ...
   SIGNOFF PASS fwt: 32 passed; not applicable: frozen, levels

Every own check passed after it. The synthesized and final netlists,
the final DEF and the LEF, Liberty and constraint views are
byte-identical to run 29's; the GDS differs only in its time stamps.
CI passed 42 of 42 steps on the same commit, beside it.

Not run: the kit's extra DRC rules on the 1.4 GDS, which take over two
hours alone and did not fit beside the release run.
