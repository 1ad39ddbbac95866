Runs 12 and 13: release 1.1
===========================

Release 1.1 adds spare cells, the kit's density rules, reset arcs of
the timing models from flat timing, and bench checks of read-data hold
and engine lockstep, with the RTL unchanged. Run 12 is ``make signoff
SIGNOFF_FLAGS=--record`` in the working build on commit f93a65f, and
run 13 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit a466458 with an empty build folder. Between the two, commits
changed only the views self-test, the run records and
``runs/signoff.csv``, so both built the same layout.

Density
-------

The abstract closes every layer over the block, so the chip can't fill
over it and the block must meet the density rules alone. Run 11's
layout missed them on Activ and Metal1 to Metal5 (130 markers). The
tiled fill of ``flow/fill.py`` brought every metal layer within its
bounds, but Activ can only be filled outside the cell outlines, and the
fill cells on the free sites carry little Activ. With the fill alone
the die reached 32.9% Activ against the kit's 35% minimum (AFil.g).
Decap cells hold about half as much Activ again as fill cells, so the
routing stage now places them on the free sites before detailed
routing, which keeps Metal1 clear of them. The density report of the
release layout:

.. code-block:: text

   Activ      Density % = 38.91%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.93%  [Min = 15.00%]
   Metal1     Density % = 41.62%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 39.92%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 40.30%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 47.10%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 41.54%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 38.85%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 39.06%  [Min = 25.00%,  Max = 70.00%]

A first fill placed its shapes off the kit's 5 nm grid at the tile
edges (about 3.5 million ``*_filler_Offgrid`` markers). The tile cut now
stays on the grid, and the fill script stops if any shape is off it.
(Correction: until commit e0d0093 that stop ended with status 0 and
would not have stopped ``make``; see :doc:`r15_fill_space`.)

Lockup latch and fanout
-----------------------

Run 11's clock ECO moved a lone lockup latch onto its launching flop's
leaf. On the layout with decap cells that leaf already had eight loads,
and a first record run failed sign-off's electrical check:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_232__000893_/X 9 (at most 8)

The ECO now takes the launching flop's leaf only where it has room, and
otherwise the nearest leaf of the same clock group with fewer than
eight loads that arrives within the window (``clknet_leaf_103``, 41 um
from the latch). That run was stopped, and run 12 started on the fixed
layout.

Sign-off
--------

Run 13 took 73.7 minutes on 8 threads, flow, views, sign-off and
own checks, and ``make`` ended with exit 0. Sign-off's verdict, with
each check's result:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        14 of 14 items passed, 39 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  crossings    8 of 8 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   28 of 28 items passed, 320 s
   PASS  corners      15 of 15 items passed, 331 s
   PASS  slack        57 of 57 items passed, 331 s
   PASS  exceptions   3 of 3 items passed, 620 s
   PASS  constrained  26 of 26 items passed, 621 s
   PASS  clocks       36 of 36 items passed, 621 s
   PASS  sdc          30 of 30 items passed, 632 s
   PASS  power        4 of 4 items passed, 1113 s
   PASS  macros       15 of 15 items passed, 1424 s
   PASS  lvs          12 of 12 items passed, 1747 s
   PASS  rtl          7 of 7 items passed, 1789 s
   PASS  gatesim      20 of 20 items passed, 1799 s
   PASS  ir           2 of 2 items passed, 2180 s
   PASS  routing      6 of 6 items passed, 2217 s
   PASS  mutants      2 of 2 items passed, 2481 s
   PASS  drc          3 of 3 items passed, 2554 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 113 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fwt: 32 passed; not applicable: frozen, levels

Its figures equalled run 12's record (the record check, 17 of 17), and
its DEF, netlist, LEF and Liberty files are byte-identical to run 12's.
The GDS files differ only in their date stamps. The main figures:

.. code-block:: text

   setup WNS, func, slow       +1.0746 ns
   setup WNS, shift, slow      +2.3784 ns
   setup WNS, capture, slow    +18.294 ns
   hold WNS, all modes         +0.1050 ns   (shift and capture, fast)
   hold WNS, func, fast        +0.1121 ns
   power, workload, typ        128.17 mW
   IR, sign-off's check        0.442% VDD, 0.352% VSS at 1.0 times the power
   cells                       75,522 synthesized, 90,753 placed (1,674 of them spare and tie cells)
   utilization                 65.75% of the core (cells and macros)
   wire                        6.03 m, 674,772 vias, nothing above Metal5
   router markers, DRC, LVS    0; 0 (590 rules and the density rules); 0 opens, 0 shorts
   coverage                    99.81% lines, 98.83% branches
   mutants                     28 of 30, 16 of 20 (control), 108 proved equivalent

Sign-off's notes name what it did not do: the kit's extra DRC rules
were not run (run 14 runs them); the SRAMs are black boxes in DRC and
LVS; equivalence and the rtl check compare with ``scan_en`` and
``scan_mode`` at 0, and the rtl check rests 593 of 44,371 compare points
on 20,000 random cycles; the workload's activity comes from a
simulation without cell delays, so glitch power is left out.


Mutants
-------

Sign-off's mutants check caught 28 of 30 and 16 of 20, as in 1.0, with
mutant 108 proved equivalent. The bench now holds two checks written
from the specification (Memories, and the IFFT part of Refresh
schedule): each wrapper's read data holds between reads, and the
engines run in lockstep. They are bound into the RTL's modules and
built by ``tests/run_bench.sh``. Applied by hand to a copy of the RTL,
mutant 12 fails all 11 bench runs, 101 fails 10 and 110 fails 9, and
the 1.0 bench passes all three:

.. code-block:: text

   BENCH FAIL: fwt_tb.dut.g_buffer[6].u_buffer.u_memory read_data changed from 0775de755d6735ce to 04b53e495364f52e at a write [run workload, 349132.995 ns, core cycle 38749]
   BENCH FAIL: engine 1 read-out last flag readout_last is 0, engine 0's is 1 [run workload, 750951.965 ns, core cycle 83346]
   BENCH FAIL: engine 6 IFFT last flag ifft_last is 0, engine 0's is 1 [run workload, 741698.695 ns, core cycle 82319]

Sign-off still counts them as survivors. Its bench may not reach inside
the design, and its mutant runs simulate a flat netlist, so the bound
checks are not in them. The survivors that remain:

====== ================================= ==========================================================
#      mutant                            why sign-off's bench does not catch it
====== ================================= ==========================================================
12     fwt_sram_1024x64.sv:16,           No port shows it. The read-hold check catches it at the
       ``~write`` stuck at 1 (BB6)       first write after a read (workload, cycle 38,749).
21     fwt_branch_buffer.sv:163,         The reset synchronizer holds the reset for two more edges,
       ``load_issued`` never reset (BB0) at which the flop loads ``load_grant``, 0 in reset.
98     fwt_merge.sv:79, ``ram_write``    The flag matters only with the MG enable, which is reset,
       never reset                       and in reset it loads ``half_valid``, which is 0.
100    fwt_window_ctrl.sv:312, ``idle``  Shows only if the next window began within about 2,057
       set 9 cycles after a begin        cycles, which inputs within the interface never do.
101    fwt_engine.sv:248,                No port shows it. The lockstep check catches it when
       ``readout_last`` stuck at 0 (E1)  engine 0's read-out ends (workload, cycle 83,346).
110    fwt_engine.sv:191, ``ifft_last``  No port shows it. The lockstep check catches it at engine
       stuck at 0 (E6)                   0's IFFT end (workload, cycle 82,319).
====== ================================= ==========================================================

Reset arcs of the models
------------------------

The model writer took each synchronizer's clock latency off the
``core_rst_n`` setup arcs, although the reset's maximum delay ignores
it. ``make views-check`` now times each arc against flat timing and
fails where the model is over 5 ps optimistic. On the run-10 layout the
1.0 models failed at every corner:

.. code-block:: text

   slow: core_rst_n to core_clk is +1948.4 ps optimistic in the model (slack 6.699 flat, 8.647 model), over 5 ps
   slow: core_rst_n to reg_clk is +2283.5 ps optimistic in the model (slack 7.795 flat, 10.078 model), over 5 ps
   typ: core_rst_n to core_clk is +1249.5 ps optimistic in the model (slack 7.561 flat, 8.811 model), over 5 ps
   typ: core_rst_n to reg_clk is +1443.7 ps optimistic in the model (slack 8.246 flat, 9.690 model), over 5 ps
   fast: core_rst_n to core_clk is +858.1 ps optimistic in the model (slack 8.051 flat, 8.909 model), over 5 ps
   fast: core_rst_n to reg_clk is +980.2 ps optimistic in the model (slack 8.496 flat, 9.476 model), over 5 ps

The ``reg_clk`` arcs were worse than the 0.9 to 1.9 ns that 1.0 listed,
since the port figures had shown only the ``core_clk`` arc. ``make
views`` now rewrites both arcs in the same session from the flat
arrival plus recovery at each clock's synchronizers. The views
self-test plants arcs 1.5 ns too late and sees the check fail at every
corner.

Own checks
----------

The own checks of run 13, as ``make signoff`` ran them after sign-off:

.. code-block:: text

   floorplan         PASSED: 0 of the floorplan checks failed
   scan              PASSED: 0 of the scan checks failed
   route             PASS, 0 router markers
   clocks            PASS (core_clk skew 0.273 slow, port registers 0.139, clock-pin slew 0.131 ns)
   hold buffers      1,096 cells, 0.78% of the cell area (limit 2.00%)
   spares            PASS, 62 clusters, farthest logic cell 206.7 um (limit 220 um)
   TopMetal2         PASS, 0 pairs under 5.0 um beside wide lines
   held words        PASS, no reset on any held word
   scan shift        SCAN SHIFT PASS, 16 chains
   IR                PASS: func 0.998% VDD, 0.800% VSS at 161.3 mW;
                     shift 0.318% VDD, 0.305% VSS at 71.9 mW (1.25 times the power)
   four-state        pass: no control output was X or Z after the resets
   equivalence       EQUIVALENT, routed netlist against the RTL (scan_en and scan_mode at 0)
   views             every view read back; every port within 75 ps of flat timing
                     (largest 62.8 ps, scan_in[8], slow); core_rst_n 0.2 to 0.5 ps pessimistic

The own IR runs read more drop than in 1.0 (func 0.998% against 0.928%
on VDD) at slightly less power (161.3 against 162.2 mW). The decap
cells add only 0.14 mW of leakage, and the cause of the rise was not
looked into, since the drop stays well within 2%. Sign-off's IR check
reads 0.442% at 1.0 times the power. The IR reports
are in ``runs/r13_ir_func.rpt`` and ``runs/r13_ir_shift.rpt``.

Before and after
----------------

=================================== ================== ==================
figure                              run 10 (1.0)       run 13 (1.1)
=================================== ================== ==================
setup WNS, func slow                +1.087 ns          +1.075 ns
hold WNS, every mode and corner     +0.093 ns          +0.105 ns
hold buffers                        0.74% of cell area 0.78%
utilization, sign-off               65.5%              65.7%
placed cells                        89,165             90,753 (1,674 spare and tie)
register skew, core_clk slow        0.295 ns           0.273 ns
power, func workload                128.8 mW           128.2 mW
sign-off IR, VDD / VSS              0.411% / 0.352%    0.442% / 0.352%
own IR func, 1.25 times the power   0.928% / 0.795%    0.998% / 0.800%
own IR shift, 1.25 times the power  0.298% / 0.293%    0.318% / 0.305%
Activ density                       30.1%              38.9%
=================================== ================== ==================

