Runs 20 and 21: the 1.2 record and release
===========================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 661f658,
the rebuilt gated layout of run 19 with the clock fixes, and it renewed
``runs/signoff.csv``. Sign-off passed every check in ``func``, ``shift``
and ``capture`` at the three corners with the density rules, the power
goal included, and every own check passed after it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2494 s
   PASS  drc          3 of 3 items passed, 3098 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 165 s
   figures: ... power_mw=87.626 period_ns=9.009 setup_slack_ns=1.3005 hold_slack_ns=0.081648 ...
   SIGNOFF PASS fwt: 31 passed; not applicable: frozen, levels, record

Run 21 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit 54d237f with an empty build folder, 66.7 minutes
on 8 threads. Sign-off passed with the release bars and the density
rules, the record check held every figure to run 20's, and every own
check passed:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 158 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_refresh_cycles=24152 bench_offset_cycles=7 synth_cells=62029 ... power_mw=87.626 period_ns=9.009 setup_slack_ns=1.3005 hold_slack_ns=0.081648 ...
   SIGNOFF PASS fwt: 32 passed; not applicable: frozen, levels

The synthesized and final netlists, the DEF, the LEF and the Liberty
models are byte-identical to run 20's. The GDS differs only in the
time stamps of its records (same size, 1,413,846 fill shapes in both).
The IR reports of run 21 are ``runs/r21_ir_func.rpt`` and
``runs/r21_ir_shift.rpt``; the figures below hold for both runs.

Before and after
----------------

1.1 is run 16 (commit 167c6c7), 1.2 is run 21 (equal to run 20). Power is sign-off's on
the workload at typ, broken down by ``make power-breakdown``.

================================ ============ ============
figure                           1.1          1.2
================================ ============ ============
power, workload at typ           128.17 mW    87.63 mW
flops and latches                56.52 mW     28.30 mW
clock tree, gates and muxes      23.10 mW     12.28 mW
logic                            8.00 mW      7.38 mW
repair and hold buffers          6.76 mW      6.51 mW
SRAMs                            33.66 mW     33.01 mW
clock gates                      9            188
flops below a gate               6,390        12,052 of 13,416
setup, slow, func                +1.075 ns    +1.301 ns
hold, every mode and corner      +0.105 ns    +0.082 ns
register skew, slow/typ/fast     0.273/0.145/ 0.259/0.145/
                                 0.059 ns     0.082 ns
port registers off the mean      0.139 ns     0.120 ns
clock-pin slew, slow             0.131 ns     0.133 ns
SRAM clocks early, slow          0.70-0.94 ns 0.64-1.04 ns
hold buffers, of cell area       0.78%        1.40%
utilization (cells and macros)   65.7%        63.7%
synthesized cells                75,522       62,029
placed cells (design and spares) 90,753       78,254
IR func, VDD/VSS                 0.998/0.800% 0.935/0.724%
IR shift, VDD/VSS                0.318/0.305% 0.345/0.307%
mutants caught                   28/30, 16/20 28/30, 15/20
================================ ============ ============

By unit, flop power falls in the branch buffers from 17.84 to 3.41 mW,
in the engines from 22.94 to 17.81, in the pilot tap from 5.45 to 0.74,
in the window controller from 2.88 to 1.00, in the register file from
1.16 to 0.19 and in the tracker from 1.08 to 0.36. The bus stages stay
at 3.91 mW. The engines' SRAMs fall from 27.09 to 26.55 mW, since stage
0 no longer reads the operands beyond the last pilot. The IR runs are at
1.25 times their mode's power: 88.2 mW in func and 57.2 mW in shift.

The hold buffers nearly doubled. Gated registers take their clock later
than the ungated registers that feed them (the gate's cell and its own
subtree), so more short paths into gated groups needed padding at the
fast corner.

Gate enables
------------

Sign-off's slack check holds the clock-gating setup and hold of every
gate in every mode and corner. For the figures, we timed the 188 gate
enable pins of run 20's netlist in ``func`` with OpenSTA, the views'
SPEF and the func constraints (not a script of the project's):

========== ======================================= =======================================
corner     worst setup to a gate enable            worst hold to a gate enable
========== ======================================= =======================================
slow       +4.04 ns, ``u_window.u_gate_win_data``  +0.85 ns, BB2's ``u_gate_window_sample``
fast       +6.83 ns, ``u_window.u_gate_win_data``  +0.31 ns, BB2's ``u_gate_window_sample``
========== ======================================= =======================================

The gates' clock pins arrive about 1.1 ns ahead of their flops at slow,
which the enables' setup absorbs easily. The shift and capture modes
were not timed this way; sign-off's slack check covers them.

Mutants
-------

Sign-off drew its mutants again from the gated RTL. 28 of 30 over all
modules are caught (bar 85%) and 15 of 20 in control logic (bar 70%).
The survivors and why the bench does not see them at the ports:

===== ======================================= ==========================================
#     mutant                                  reason
===== ======================================= ==========================================
12    BB6's SRAM wrapper: ``~write`` stuck    the read data changes at a write, which no
      at 1 in the read data                   consumer samples; the bound read-hold check
                                              is of the kind that sees it (not run for
                                              this draw)
22    BB0's ``load_issued`` never reset       ``ld_start`` clears it, and the stash and
                                              send state it feeds, before the first load
99    the merge's ``ram_write`` never reset   used only with ``ram_enable``, which is reset
101   the window controller's ``idle`` set    ``margin`` falls by a symbol at each begin,
      by a begin                              so no second begin comes before the window
                                              ends on the workload's sample rate
102   engine 1's ``readout_last`` stuck at 0  engine 1 stays in read-out after its last
                                              word, which the merge no longer samples; the
                                              bound lockstep check is of the kind that
                                              sees it (not run for this draw)
106   the twiddle store's ``tw_read`` never   loaded in every cycle; its reset value
      reset                                   reaches only the first edge after reset,
                                              where ``gates_open`` holds the gate open
111   engine 6's ``ifft_last`` stuck at 0     the IFFT of engine 6 ends by engine 0's
      at an IFFT start                        schedule; the lockstep check is of the kind
                                              that sees it (not run for this draw)
===== ======================================= ==========================================

22 and 106 are new kinds, from the gating: the first a register whose
reset now also feeds a gate enable, the second a register the change
added. The bench is locked for this release, so neither gets a better
test here.

IR, 1.0 to 1.1
--------------

The own functional IR rose from 0.928% (1.0, run 10) to 0.998% (1.1, run
16) at slightly less power. Between the two, 1.1 added the spare
clusters and put decap cells on the free sites where 1.0 had fill
cells. We ran ``flow/ir.tcl`` again on the 1.1 DEF, with run 16's
workload activity, in three variants:

=================================== ========== ========== ========== ==============
1.1 layout                          VDD (mV)   VDD        VSS        power analyzed
=================================== ========== ========== ========== ==============
as released (decap cells)           11.976     0.998%     0.800%     161.3 mW
decap cells removed                 11.427     0.952%     0.758%     161.2 mW
decap cells replaced by fill cells  11.436     0.953%     0.758%     161.2 mW
1.0 (run 10, for reference)         11.137     0.928%     0.795%     162.2 mW
=================================== ========== ========== ========== ==============

The first run repeats run 16's figures exactly. The worst pin of each
lies at the same place, by ``hold21312`` at (1416, 284) in the band
south of row R4. So two thirds of the rise (0.54 of 0.84 mV on VDD)
comes with the decap cells, and the fill cells that 1.0 had in their
place, with the same supply pins on the rails, give the lower figure.
The decap cells' own power is 0.14 mW of leakage, far too little to
draw 0.54 mV at one place, so the difference lies in how the grid
solver takes the decap cells, which we have not traced further. The
other 0.30 mV on VDD comes with the other 1.1 changes, the spare
clusters and the placement around them; we did not separate these.
1.2 keeps the decap cells, and its 0.935% includes the same share.

Run 22: the kit's extra rules
-----------------------------

The fill is new with the new layout, so the kit's extra rules ran once
more, alone on the machine, on run 21's GDS: ``signoff run
signoff/fwt_extra.toml -D build=FOLDER --only drc -j 2``, with FOLDER
holding copies of run 21's synthesized netlist and final folder. It
took 136.8 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8207 s
   SIGNOFF PARTIAL fwt_extra (not signed off): 1 passed; not run: ...

Every part of the deck reports no marker: density, wells, front, back
and the maximal deck with the fill rules (0 items in each report
database).
