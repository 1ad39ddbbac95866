Runs 25 to 27: the 1.3 record and release
==========================================

Run 25 is ``make metal-fix-signoff SIGNOFF_FLAGS=--record`` on commit
ba0d284, the metal fix of run 24 with the bench patch of run 23, on the
1.2 layout built again in the same folder. It renewed the fix's rows of
``runs/signoff.csv`` (the 1.2 rows stay as run 20 wrote them). Sign-off
passed every check of ``signoff/fwt_metal_fix.toml`` in ``func``,
``shift`` and ``capture`` at the three corners with the density rules,
the frozen check and its goals included, and every own check passed
after it, in 58.4 minutes with sign-off on 12 jobs:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 44 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  frozen       15 of 15 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 1440 s
   PASS  faults       13 of 13 items passed, 158 s
   figures: ... power_mw=87.627 period_ns=9.009 setup_slack_ns=1.3005 hold_slack_ns=0.081672 ...
   SIGNOFF PASS fwt_metal_fix: 32 passed; not applicable: levels, record

Run 26 is the release run: ``make metal-fix-signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 1aa9ebf (which
differs from ba0d284 only in a prerequisite of ``check-metal-fix``) with
an empty build folder. It built the 1.2 layout from synthesis to GDS,
held it to run 21's checksums (``make check-base``: the synthesized
netlist, final DEF and final netlist equal), made the fix and its views,
and ran sign-off with the release bars and the density rules. The record
check held every figure to run 25's, and every own check passed:

.. code-block:: text

   base: PASS, 3 files equal the signed-off 1.2 build
   PASS  frozen       15 of 15 items passed, 350 s
   PASS  drc          3 of 3 items passed, 2272 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       13 of 13 items passed, 116 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_refresh_cycles=24152 bench_offset_cycles=7 bench_rearm_samples_in_read=159 synth_cells=61925 ... power_mw=87.627 period_ns=9.009 setup_slack_ns=1.3005 hold_slack_ns=0.081672 ...
   SIGNOFF PASS fwt_metal_fix: 33 passed; not applicable: levels

The 1.2 and fixed netlists, both DEFs, the spares list, the LEF and the
Liberty models are byte-identical to run 25's; the GDS differs only in
record time stamps. The IR reports of run 26 are
``runs/r26_ir_func.rpt`` and ``runs/r26_ir_shift.rpt``. Their drops
equal run 21's to the last digit, since the fix adds no cell; the power
analyzed in shift is 0.01 mW higher.

Run 27: the kit's extra rules
-----------------------------

The fill of Metal2 and Metal3 changed with the fix, so the kit's extra
rules ran once more, alone on the machine, on run 26's GDS: ``signoff
run signoff/fwt_extra.toml -D build=FOLDER --only drc -j 2``, with
FOLDER holding copies of run 26's synthesis of the fixed RTL and its
fixed final folder (the configuration's design description is 1.2's,
which the drc check does not read). It took 133.8 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8028 s
   SIGNOFF PARTIAL fwt_extra (not signed off): 1 passed; not run: ...

Every part of the deck reports no marker: density, wells, front, back
and the maximal deck with the fill rules (0 items in each report
database).

Frozen against 1.2
------------------

The frozen check reads the rebuilt 1.2 final DEF as its start. Every
item it keeps is unchanged, and its figures are the fix's goals:

================================ ============ ==========
figure                           goal         1.3
================================ ============ ==========
cells added                      0            0
cells removed                    0            0
cells resized                    0            0
cells moved                      0            0
nets rerouted                    at most 9    9
ports, pins, pin order, outline  unchanged    unchanged
placement, clock tree            unchanged    unchanged
base layers (cells and fill)     unchanged    unchanged
Via3 to TopMetal2                unchanged    unchanged
================================ ============ ==========

``make check-metal-fix`` adds the GDS: of its 44 layers, Metal1, Via1,
Metal2 and its fill, Via2, and Metal3 and its fill differ from 1.2, and
the other 37 are equal, the fill of Activ, Metal1, Metal4 and Metal5
included.

Before and after
----------------

1.2 is run 21 (commit 54d237f), 1.3 is run 26 (equal to run 25).

================================ ============ ============
figure                           1.2          1.3
================================ ============ ============
power, workload at typ           87.63 mW     87.63 mW
setup, slow, func                +1.301 ns    +1.301 ns
hold, every mode and corner      +0.082 ns    +0.082 ns
register skew, slow/typ/fast     0.259/0.145/ 0.259/0.145/
                                 0.082 ns     0.082 ns
port registers off the mean      0.120 ns     0.120 ns
clock-pin slew, slow             0.133 ns     0.133 ns
SRAM clocks early, slow          0.64-1.04 ns 0.64-1.04 ns
hold buffers, of cell area       1.40%        1.40%
IR func, VDD/VSS                 0.935/0.724% 0.935/0.724%
IR shift, VDD/VSS                0.345/0.307% 0.345/0.307%
wire length                      5,565,331 um 5,567,431 um
synthesized cells                62,029       61,925
placed cells (design and spares) 78,254       78,254
spares used                      0            3
bench runs                       10           12
mutants caught                   28/30, 15/20 28/30, 16/20
faults caught                    12 of 12     13 of 13
================================ ============ ============

The mutant draw is 1.2's: sign-off draws from each expression's own
text, and the fix's one line moves nothing else. Survivor 101 (``idle``
set when the select starts) is caught by ``rearm_end`` now, and the
others (12, 22, 99, 102, 106 and 111) survive for the reasons given in
``runs/r20_release.rst``; run 23 gives 22 once more against the re-arm
runs. Fault D1 (the fix's patch with the ring written at once) is
caught by ``rearm``.
