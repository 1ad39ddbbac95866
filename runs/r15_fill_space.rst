Runs 15 to 17: fill space, the extra rules again and the release
================================================================

Run 14 ran the kit's extra DRC rules on the 1.1 layout and found 283
markers of M1Fil.b to M5Fil.b in the kit's maximal deck, each a space
under 0.42 um between two fill shapes of one metal layer. Commit
e0d0093 fixes the fill. Run 15 runs the extra rules again on the new
GDS, and run 16 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of e0d0093 with an empty build folder. The fill is added to the
GDS alone, so the DEF, the netlists, the views and every figure of
sign-off's record stay as in runs 12 and 13.

Cause
-----

A probe read the 283 markers of run 14 against the GDS. Each lies
between two fill shapes of the same pattern or of two patterns that are
not aligned to each other, for example on Metal2 at (1917.47, 1110.61):

.. code-block:: text

   10/22 (1917.64,1110.205;1919.22,1112.685)   1.58 x 2.48 um
   10/22 (1915.72,1108.525;1917.30,1111.005)   1.58 x 2.48 um, 0.34 um to the left

Other markers are corner to corner, such as two Metal4 shapes 0.22 um
apart in x and in y (0.31 um on the diagonal). ``flow/fill.py`` fills
each tile's free space with KLayout's ``fill_region`` and no common
origin, so each polygon of the free space gets an array of its own,
placed to suit that polygon. Where two polygons of the free space lie
under 0.42 um apart, or touch at a corner (drawn wires sized by the
keep-out meet at their corners), their arrays are not aligned to each
other and their shapes can come closer than the fill's own space. The
keep-out from drawn shapes, from the earlier patterns (``fill_region``
takes the placed shapes, grown by the space, out of what it leaves) and
across tile edges (each tile gives up 0.215 um along its edges) all
held.

Fix
---

Each tile is now filled in a scratch cell. A space check of the tile's
fill shapes, each read on its own, finds the pairs under 0.42 um; the
smaller shape of each pair, or the later where both are equal, is
dropped, and the rest goes into the fill cell. Then each layer's fill,
merged as the kit's fill rules read it, is checked for space and width
over the whole die, and the fill stops without writing a GDS on any
marker. On the 1.1 layout the fill dropped 220 of 1,379,047 shapes:

.. code-block:: text

   fill: Activ        25264 shapes,  2.9% of the die, 0 dropped for space, 0 marker pairs, at 21 s
   fill: Metal1       23245 shapes,  3.0% of the die, 1 dropped for space, 0 marker pairs, at 62 s
   fill: Metal2      198173 shapes, 19.2% of the die, 109 dropped for space, 0 marker pairs, at 117 s
   fill: Metal3      153694 shapes, 15.5% of the die, 57 dropped for space, 0 marker pairs, at 142 s
   fill: Metal4      422843 shapes, 23.3% of the die, 51 dropped for space, 0 marker pairs, at 173 s
   fill: Metal5      555608 shapes, 27.1% of the die, 2 dropped for space, 0 marker pairs, at 210 s
   fill: wrote build/fwt/final/fwt.gds with 1378827 fill shapes in 211 s

``make fill-self-test``, also a CI step, runs the fill without the
removal of close pairs. That fill is shape for shape the fill of run 14
(1,379,047 shapes), and its check fails with status 1 and writes no
GDS:

.. code-block:: text

   fill: FAIL, fill shapes under the kit's fill space or width: Metal1 1, Metal2 129, Metal3 72, Metal4 94, Metal5 3

The check counts an edge pair for each close pair of edges, so a
corner-to-corner pair can count twice; the deck counted 1, 124, 71, 84
and 3. The probe then ran a space check of 0.42 um around each of the
283 markers of run 14: every site failed in the old GDS and every site
is clear in the new one.

The same probe showed a weakness of the GDS scripts: the layout
viewer's batch mode ends with status 0 on ``sys.exit`` with a message,
and prints nothing. ``flow/gds.py`` and ``flow/fill.py`` stopped that
way on their own errors, so until e0d0093 a GDS without a cell's
layout, or a fill off the 5 nm grid, would not have stopped ``make``
(run 12's record says the fill stops on an off-grid shape; it would
have gone on). No run met such an error, as their logs show. Both
scripts now print the error and exit with status 1.

Run 15: the extra rules
-----------------------

.. code-block:: text

   signoff run signoff/fwt_extra.toml -D build=BUILD --only drc -j 2 --out OUT

BUILD held copies of ``synth/fwt.v`` and ``final/`` of the working
build on e0d0093, whose GDS is byte-identical to the GDS of run 16.

The run started at 14:51 and ended at 17:22 after 2 h 31 min; the
maximal deck alone took 8,493 s on one core, with 14 GB at its end.

============ ============================================ ========= ======== ==============
part         rules                                        run 14    run 15   finished
============ ============================================ ========= ======== ==============
density      global and windowed density, every layer     0         0        15:25
wells        NWell and NBL rules                          0         0        15:33
front        front-end rules                              0         0        15:43
back         back-end rules, Metal1 to TopMetal2, fill,   0         0        15:56
             grid and angle checks
extra        the kit's maximal deck with recommended      283       0        17:22
             rules
============ ============================================ ========= ======== ==============

.. code-block:: text

   Rule M1Fil.b: 0 error(s)
   Rule M2Fil.b: 0 error(s)
   Rule M3Fil.b: 0 error(s)
   Rule M4Fil.b: 0 error(s)
   Rule M5Fil.b: 0 error(s)
   Number of DRC errors for maximum rule set: 0

   FAIL  drc          3 of 4 items passed, 9056 s
         fail pending/*: nothing fails under the pending row fwt_extra:drc: remove the row
         note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   SIGNOFF FAIL fwt_extra (not signed off): 0 passed; failed: drc; ...

No part found a marker. The run's verdict is FAIL only because
``signoff/pending`` still listed run 14's row, under which nothing
failed any more; commit 167c6c7 removes the row, and run 17 (below)
repeats the run with the list empty. The density report equals run
14's but for Metal2, 39.91% against 39.92%.

Release attempts beside run 15
------------------------------

Two release runs in a clean clone of e0d0093 started beside run 15 and
were stopped after the kernel killed sign-off's main process for want of
memory (47 GB, of which the maximal deck held up to 14 GB):

.. code-block:: text

   Out of memory: Killed process 25346 (python3) ... anon-rss:15535320kB  (after 'macros', 1,050 s)
   Out of memory: Killed process 28875 (python3) ... anon-rss:14144552kB  (after 'power', 1,472 s)

The first of them got as far as the check of the macros, the second as
far as power, with every check passed to that point. The second ran
with its out-of-memory score raised, so that the kernel would stop it
rather than run 15. Run 16 ran alone, on commit 167c6c7.

Run 16: release
---------------

Run 16 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 167c6c7 with an empty build folder, alone on the machine. It
started at 17:23 and took 67.1 minutes on 8 threads, flow, views,
sign-off and own checks, and ``make`` ended without an error.
Sign-off's verdict:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        14 of 14 items passed, 33 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  grid         7 of 7 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  crossings    8 of 8 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 344 s
   PASS  electrical   28 of 28 items passed, 345 s
   PASS  slack        57 of 57 items passed, 349 s
   PASS  corners      15 of 15 items passed, 350 s
   PASS  macros       15 of 15 items passed, 881 s
   PASS  power        4 of 4 items passed, 931 s
   PASS  exceptions   3 of 3 items passed, 1431 s
   PASS  clocks       36 of 36 items passed, 1431 s
   PASS  constrained  26 of 26 items passed, 1431 s
   PASS  sdc          30 of 30 items passed, 1432 s
   PASS  lvs          12 of 12 items passed, 1726 s
   PASS  gatesim      20 of 20 items passed, 1783 s
   PASS  ir           2 of 2 items passed, 1987 s
   PASS  rtl          7 of 7 items passed, 2032 s
   PASS  routing      6 of 6 items passed, 2072 s
   PASS  drc          3 of 3 items passed, 2215 s
   PASS  mutants      2 of 2 items passed, 2243 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 122 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_refresh_cycles=24152 bench_offset_cycles=7 synth_cells=75522 die_area_um2=7.7555e+06 core_area_um2=7.5845e+06 cell_area_um2=1.5637e+06 wire_length_um=6.0294e+06 power_mw=128.17 period_ns=9.009 setup_slack_ns=1.0746 hold_slack_ns=0.10502 timed_endpoints=89872 exceptions=11 excepted_endpoints=424 max_delays_ns=9.009
   SIGNOFF PASS fwt: 32 passed; not applicable: frozen, levels

The figures equal run 13's, as the record check (17 of 17) says. The
run's synthesized netlist, DEF, routed netlist, LEF and Liberty files
are byte-identical to run 13's, and so are its IR reports. Its GDS
holds the same cells and shapes as run 15's GDS (the layout viewer's
layout comparison; the files differ only in date stamps), and differs
from run 13's GDS in the fill alone. Its mutant survivors are run 13's
six, with the same reasons (:doc:`r12_release`).

The own checks, as ``make signoff`` ran them after sign-off:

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
   views             every view read back; every port within 75 ps of flat timing;
                     core_rst_n 0.2 to 0.5 ps pessimistic

The fill itself, which ``make signoff`` runs before sign-off, dropped
the same 220 shapes and found no marker pair. The IR reports are in
``runs/r16_ir_func.rpt`` and ``runs/r16_ir_shift.rpt``. The picture
comes from the routed DEF, which did not change, so
``doc/images/fwt_routed.png`` stands.

Run 17: the extra rules with the list empty
-------------------------------------------

Run 17 repeats run 15 on the same GDS (BUILD as in run 15, whose GDS
holds the same geometry as run 16's) from commit eca8dcd, with
``signoff/pending`` empty. It ran beside the CI run of that commit and
took 2 h 16 min (18:31 to 20:47), the maximal deck 7,277 s:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0

   PASS  drc          3 of 3 items passed, 8168 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL fwt_extra (not signed off): 1 passed; not run: lock, design, ...

Every part, density, wells, front, back and the maximal deck, found 0
markers, and sign-off's drc check passed with the kit's extra rules.
The run is partial by design (``--only drc``); the full sign-off of the
same layout is run 16.
