Run 10: release 1.0
===================

Run 10 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit 00d2af1, with an empty build folder and 8 threads.
It built the layout from synthesis to GDS, the hand-off views, ran
sign-off in ``func``, ``shift`` and ``capture`` at the slow, typical
and fast corners with the release bars, and then every own check.
It took 61.7 minutes in all, and ``make`` ended with exit 0.

Sign-off
--------

The verdict, with each check's result (excerpt of the run's output):

.. code-block:: text

   signoff 1.6d: fwt (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  bench        14 of 14 items passed, 80 s
   PASS  crossings    8 of 8 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  placement    3 of 3 items passed, 388 s
   PASS  antenna      1 of 1 items passed, 456 s
   PASS  parasitics   3 of 3 items passed, 665 s
   PASS  electrical   28 of 28 items passed, 668 s
   PASS  slack        57 of 57 items passed, 676 s
   PASS  corners      15 of 15 items passed, 838 s
   PASS  gatesim      20 of 20 items passed, 846 s
   PASS  macros       15 of 15 items passed, 846 s
   PASS  power        4 of 4 items passed, 886 s
   PASS  exceptions   3 of 3 items passed, 1075 s
   PASS  constrained  26 of 26 items passed, 1075 s
   PASS  clocks       36 of 36 items passed, 1076 s
   PASS  sdc          30 of 30 items passed, 1077 s
   PASS  rtl          7 of 7 items passed, 1106 s
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  routing      6 of 6 items passed, 1609 s
   PASS  lvs          12 of 12 items passed, 1696 s
   PASS  mutants      2 of 2 items passed, 1803 s
   PASS  drc          3 of 3 items passed, 2136 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 154 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fwt: 32 passed; not applicable: frozen, levels

Every recorded figure equalled run 9's record. The figures of the
README's table come from this run:

.. code-block:: text

   setup WNS, func, slow       +1.0867 ns   (engine 2's power term)
   hold WNS, all modes         +0.0933 ns   (capture, fast, smp_data[155])
   setup WNS, shift, slow      +2.5981 ns
   setup WNS, capture, slow    +18.387 ns
   hold WNS, func, fast        +0.0993 ns
   power, workload, typ        128.85 mW    (internal 102.06, switching 26.76, macros 33.66)
   IR, sign-off's check        0.411% VDD, 0.352% VSS at 1.0 times the power
   die                         3,288 x 2,358.72 um, 7,755,471 um2
   core                        3,257.28 x 2,328.48 um
   cells                       75,522 synthesized, 89,165 placed, 13,368 flops
   utilization                 65.48% of the core (cells and macros)
   wire                        6.02 m, 653,991 vias, nothing above Metal5
   router markers, DRC, LVS    0, 0 (590 rules), 0 opens, 0 shorts
   coverage                    99.81% lines, 98.83% branches
   mutants                     28 of 30, 16 of 20 (control)
   bench                       refresh 24,152 cycles, offset 7 cycles

The sign-off notes name what it did not do: the kit's extra DRC rules
and the density rules were not run (a release of over 10,000 cells);
the SRAMs are black boxes in DRC and LVS; equivalence and the rtl check
compare with ``scan_en`` and ``scan_mode`` at 0, and the rtl check rests
594 of 44,371 compare points on 20,000 random cycles; the workload's
activity comes from a simulation without cell delays, so glitch power
is left out. The six surviving mutants are those of the closure record
of runs 8 and 9.

Own checks
----------

.. code-block:: text

   floorplan         PASSED: 0 of the floorplan checks failed
   scan              PASSED: 0 of the scan checks failed
   route             0 router markers; slack +0.866 / +0.078 ns after the ECO (the flow's own timing)
   clocks            PASS (core_clk skew 0.295 slow, port registers 0.123, clock-pin slew 0.116 ns)
   hold buffers      1,032 cells, 0.74% of the cell area (limit 2.00%)
   TopMetal2         PASS, 0 pairs under 5.0 um beside wide lines
   held words        PASS, no reset on any held word
   scan shift        SCAN SHIFT PASS, 16 chains
   IR                PASS: func 0.928% VDD, 0.795% VSS at 162.2 mW;
                     shift 0.298% VDD, 0.293% VSS at 72.0 mW (1.25 times the power)
   four-state        pass: no control output was X or Z after the resets
   equivalence       EQUIVALENT, routed netlist against the RTL (scan_en and scan_mode at 0)
   views             every view present, read back, model timing within 75 ps of flat

Views
-----

``make views`` wrote the GDS, the LEF abstract, the Liberty models and
SPEF at three corners, the netlists with and without supply pins and
the SDC of each mode. ``make views-check`` read each back with a tool
other than its writer:

.. code-block:: text

   fwt.v: linked by sta, 89183 instances; SPEF at slow, typ and fast read, every driver annotated
   fwt_pg.v: linked by sta, 89183 instances as in fwt.v and 664336 fill cells
   fwt_shift.sdc, fwt_capture.sdc: read by sta, clocks scan_clk0 scan_clk1 scan_clk2 scan_clk3
   fwt_{slow,typ,fast}.lib: read by sta and Yosys, 852 ports, 1277 arc sets;
       setup and hold on 424 inputs, setup only on 1 (core_rst_n), clock-to-output on 419 outputs
   fwt.lef: read by openroad, 852 signal pins as planned: east Metal3 103, east Metal5 103,
       north Metal2 81, north Metal4 80, south Metal2 56, south Metal4 59, west Metal3 185, west Metal5 185
   fwt.lef: VDD and VSS each 5 squares of 10 um on TopMetal2, as the taps
   fwt.lef: obstructions over the die on Metal1-Metal5, TopMetal1, and on TopMetal2 but for the taps
   fwt.gds: read by the project's GDSII reader, top fwt, 8 RM_IHPSG13_1P_1024x64_c2_bm_bist,
       9 RM_IHPSG13_1P_1024x32_c2_bm_bist, 1 RM_IHPSG13_1P_256x32_c2_bm_bist (18 macros), die 3288 x 2358.72

The block was then timed from its Liberty model with the
specification's port budgets, and each port's slack compared with the
flat timing of the routed design at the same corner:

.. code-block:: text

   corner   ports   worst setup ns    worst hold ns  largest setup diff   largest hold diff
                     flat / model     flat / model
   slow       847    1.797 / 1.797    0.294 / 0.293  -57.2 ps scan_in[8]  +56.0 ps scan_in[8]
   typ        847    2.699 / 2.698    0.169 / 0.169  -49.2 ps scan_in[8]  +44.9 ps scan_in[8]
   fast       847    3.242 / 3.239    0.098 / 0.095  -39.3 ps scan_in[8]  +32.1 ps scan_in[8]
   slow   core_rst_n (no budget): setup 6.699 / 8.647
   model timing: every port within 75 ps of flat timing

The largest difference, 57 ps, is at ``scan_in[8]`` at every corner, the
model pessimistic in setup and optimistic in hold by about as much.
Its port net is the longest of the block's inputs (0.260 pF in the slow
SPEF, against 2.5 fF on most scan inputs), and the model lumps that
wire into its pin capacitance. ``core_rst_n`` has no
budget: its model arcs read 0.9 to 1.9 ns optimistic, as the
integration notes say. Sign-off's rebuilt check found the committed LEF
and the three Liberty files equal to this run's.

Reproducibility
---------------

The synthesized netlist, the final DEF, the final netlist and the LEF
are byte-identical to run 9's (final DEF sha256 a57509ac5284...), which
was built from commit f449e6a in another clone. The two GDS files
differ only in the date stamps of the library and of the 509 structure
headers; every other record is equal.
