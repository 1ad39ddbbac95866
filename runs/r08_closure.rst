Runs 8 and 9: closure of the signed-off layout
==============================================

Run 7 signed the layout off, with a few items a hand-off would still be
asked about. This record closes them. Run 8 is a full sign-off of a
scratch layout built from commit 62970e0 (``-D build=build/fwt8``).
Run 9 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit f449e6a with an empty build folder: synthesis to GDS, the views,
sign-off in every mode and corner, then the own checks. A first call
with ``--release --record`` together stopped at once, since sign-off
takes the record from a run of its own.

The synthesized netlist of both runs is byte-identical to run 7's, and
so are the final DEF and GDS, so every layout figure equals run 7's.

Run 9
-----

Run 9 took 58.5 minutes on 8 threads, flow, views, sign-off and own
checks together (``make`` exit 0). Sign-off wrote its 15 figures to
``runs/signoff.csv``, equal to the file already committed, and ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  rtl          7 of 7 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 1744 s
   PASS  lvs          12 of 12 items passed, 1884 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 158 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fwt: 30 passed; not applicable: lock, frozen, levels, record

The lock check was not applicable in run 9: the clone stood outside
the folder that holds the specification's lock, so nothing was
compared. The release run compares it. Every own check passed: the
floorplan (0 of its checks failed), scan (0 failed), route (0 router
markers), clocks, hold buffers, TopMetal2 spacing, held words, scan
shift, IR, the four-state run, equivalence (EQUIVALENT) and the views'
read-back and model timing (every port within 75 ps of flat timing).
The IR reports are ``r09_ir_func.rpt`` and ``r09_ir_shift.rpt``, the
worst paths ``r09_worst_paths.rpt``.

Outline
-------

The specification now bounds the die to 7,694,700-7,932,500 um2. Run
7's die of 3,288 x 2,358.72 um (7,755,471 um2) lies inside. The
floorplan step now takes the core size as given (``CORE_SIZE`` in the
Makefile, 3,257.28 x 2,328.48 um) and fails if cells and macros would
fill more than 66% of it. The same outline came out, and the goal
passes in runs 8 and 9.

Registers paired with the RTL
-----------------------------

Without the ``[[retimed]]`` entry, the rtl check found 14 next states
that differ (``u_pilot.stage_valid[0..12]`` and ``u_pilot.pilot_valid``).
The netlist was right: each stage is the one before it and ``!arm``,
through seven inverters from ``u_regs.arm``. The cause was naming. The
RTL reader flattens a reset unpacked array (``logic stage_valid
[STAGES+1]``) with element 0 in the top bit, while synthesis names
element i as bit i, so each stage was paired with its mirror. The
unreset arrays beside it are kept as arrays and paired correctly.

.. code-block:: text

   RTL reader, before:  stage_valid[0] <= stage_valid[1] && !arm    (bit 0 is element 12)
   RTL reader, after:   stage_valid[1] <= stage_valid[0] && !arm

Commit 62970e0 declares the vector packed and drops the entry. The
netlist did not change. The rtl check then passed with no entry on the
scratch layout (7 of 7 items, 514 s) and in runs 8 and 9.

Surviving mutants
-----------------

Runs 7 and 8 caught 28 of 30 and 16 of 20. Each survivor was applied by
hand to a copy of the RTL and the bench was run with a hash of every
output port at both edges of every cycle, and of the changed signal.
In every run, with random-reset settings 0, 1 and 2, the mutant acted
(the signal's hash differed) and the port hash equalled the real
RTL's. A core reset timed on the condition that each mutant needs also
changed no output. No bench check was added, because none of them can
be seen within the specification.

====== ================================= ==========================================================
#      mutant                            why no test catches it
====== ================================= ==========================================================
12     fwt_sram_1024x64.sv:16,           A write also loads the macro's output register, but both
       ``~write`` stuck at 1 (BB6)       readers take the word exactly two cycles after their own
                                         read, before a later write can change it.
21     fwt_branch_buffer.sv:163,         The reset synchronizer holds the reset for two more edges,
       ``load_issued`` never reset (BB0) at which the flop loads ``load_grant``, 0 in reset.
98     fwt_merge.sv:79, ``ram_write``    The flag matters only with the MG enable, which is reset,
       never reset                       and in reset it loads ``half_valid``, which is 0.
100    fwt_window_ctrl.sv:312, ``idle``  Shows only if the next window began within about 2,057
       set 9 cycles after a begin        cycles. With valids at least three cycles apart, as the
                                         interface requires, that takes at least 5,952.
101    fwt_engine.sv:248,                The merge counts only engine 0's read-out valid, and the
       ``readout_last`` stuck at 0 (E1)  next load start ends the mode.
110    fwt_engine.sv:191, ``ifft_last``  The sequencer reads only engine 0's IFFT done. Engine 6
       stuck at 0 (E6)                   leaves IFFT mode at the merge start as before.
====== ================================= ==========================================================

Mutant 100 is the only one that an input could show, and only an
input outside the specification. The check's own proof did not finish
on any of the six, so they stay survivors in its table.

Faults
------

Twelve deliberate bugs under ``tests/faults/`` plant the design
review's serious cases. Each patch starts with 'deliberate test bug'.
The first faults run, on the bench as it stood, caught 10 of 12. The
running start of the rotation wrapping by Ns (S2) passed, since no
checked refresh loaded pilots rotated after a wrap. Pullin now checks
two such refreshes (commit a03ecdf). The held request word cleared by
``reg_rst_n`` (S4) passes every bench run, because at zero delay the
cleared word becomes a read of CTRL, which a reset in flight may leave
undone. It stays a bench miss, and the held-word check of the RTL
(``make check-held-words``) now catches it.

================================ ======= ======================================================
fault                            case    caught by (faults check, 12 of 12 in 335 s)
================================ ======= ======================================================
r1_rotation_last_start           R1      bench moving, refresh 4 ENERGY 00001dd1 for 00001e13
r2_start_loaded_in_read          R2      bench guards, window 1 sample 1708 out of order
r3_held_trigger_lost             R3      bench regs, the pilot tap's queue assertion
r3_overrun_not_set               R3      bench regs, STATUS without OVERRUN after a lost trigger
r5_error_unsigned                R5      bench workload, refresh 7 step 64 where the rule gives 0
r6_invalid_profile_merged        R6      bench workload, refresh 0 q* 221 for 464
s1_rotation_about_k              S1      bench workload, refresh 5 ENERGY 00005cca for 00006153
s2_loop_start_wrap_ns            S2      bench guards, refresh 3 running start 116
s2_rotation_start_wrap_ns        S2      bench pullin, refresh 5 ENERGY 0000453d for 00007b00
s3_empty_queue_kept              S3      bench guards, STATUS[1] 0 after a window
s4_held_word_core_reset          S4      bench reset, WSTART 00000000 after the held write
s4_held_word_reg_reset           S4      held-word check; no bench run
================================ ======= ======================================================

The faults run also showed that the ``reset`` run does not cover S3, as
the review table had said: its twiddle reload after the core reset
outlasts the symbols in flight. Guards and pullin cover it.

Functional IR
-------------

The sustained workload is the bench run ``workload``: all eight
branches at 64/7 Msps with the 1/32 guard, which is the peak draw. The
functional IR run now reads the activity annotation that sign-off
writes from its simulation of the routed netlist on that run, for every
output pin, and scales the dynamic power by 1.25. Both modes are judged
against 2% of the supply.

The IR runs moved to OpenROAD. With the same annotation and
parasitics, the router's power analysis gave half the internal power of
every flop (108.8 mW in all, against 129.8 mW in OpenROAD and 128.8 mW
in sign-off's power check); ``tools/README.rst`` has the comparison.

.. code-block:: text

   mode   rail taps worst (mV) worst (%) power (mW) scaled (mW)
   shift  VDD     5      3.576     0.298       57.6        72.0
   shift  VSS     5      3.521     0.293       57.6        72.0
   func   VDD     5     11.137     0.928      129.8       162.2
   func   VSS     5      9.544     0.795      129.8       162.2
   ir: PASS, drop within 2.0% of the supply on every rail in shift and func, at 1.25 times the power

Sign-off's own IR check reads 0.41% (VDD) at 1.0 times the power
against its limit of 1.6%. Its worst pin is the same SRAM clock buffer
as ours (``sram_clock20062``). The reports are ``r09_ir_func.rpt`` and
``r09_ir_shift.rpt``.

Worst paths
-----------

From sign-off's timing reports (``make worst-paths``), three paths
each.

.. code-block:: text

   setup, func, slow
     +1.087  g_engine[2].product[0][1] -> g_engine[2].power[30]   data 7.263 ns in 43 stages
     +1.087  g_engine[7].product[0][1] -> g_engine[7].power[31]   data 7.250 ns in 41 stages
     +1.111  g_engine[7].product[0][1] -> g_engine[7].power[30]   data 7.233 ns in 41 stages
   setup, shift, slow
     +2.598  u_search.best_energy[11] -> u_tracker.decide_hold    scan_clk2 to scan_clk3, 10 ns apart
     +3.015  u_bus.first_fields[204] -> u_pilot.pilot_word_address[7]   scan_clk0 to scan_clk1
     +3.025  u_bus.first_fields[204] -> u_pilot.pilot_word_address[8]   scan_clk0 to scan_clk1
   hold, func, fast
     +0.099  g_engine[2].ram_write_data[27] -> IR0 macro          SRAM clock 0.23 ns early
     +0.102  smp_data[155] -> g_buffer[7].sample_input[15]        input buffer, 0.122 ns
     +0.102  g_engine[2].ram_write_data[7] -> IR0 macro           SRAM clock 0.23 ns early
   hold, shift and capture, fast
     +0.093  smp_data[155] -> g_buffer[7].sample_input[15]        scan_clk3
     +0.096  smp_data[117] -> g_buffer[5].sample_input[17]        scan_clk1
     +0.099  g_engine[2].ram_write_data[27] -> IR0 macro          scan_clk2

* The func setup paths are the engines' power term, the sum of the
  squares of I and Q, in one cycle after the product register. The
  logic dominates: no stage is over 0.6 ns, and the capture clock comes
  0.23 ns before the launch clock, since the power registers sit on a
  shorter branch. The next change, if margin were needed, would be a
  register in the sum.
* The shift setup paths are functional paths between neighbouring
  groups, whose clocks rise 10 ns apart in shift. The 10 ns stagger
  limits them. The next change would be to time shift with the scan
  enable held at 1 by case analysis, which leaves only the chains.
* The hold paths are write data into an SRAM, whose clock is early by
  design, and the sample inputs, whose minimum input delay is 0. Each
  has a single fast stage. The next change would be a delay cell on
  those nets in the hold repair, at about 0.1 ns each.

Clocks
------

The clock check's port window is now 0.15 ns, derived in the
specification's timing budgets, in place of 0.5 ns. The flow's clock
report on the final layout gives these insertion delays in ns, from
the clock port to the register clock pins.

========= ====== ======= ======= ======= ========= ================
clock     corner minimum mean    maximum port regs SRAMs early
========= ====== ======= ======= ======= ========= ================
core_clk  slow   2.082   2.233   2.377   0.123     0.687-1.024
core_clk  typ    1.362   1.443   1.520   0.070     0.389-0.622
core_clk  fast   0.825   0.863   0.910   0.031     0.182-0.339
reg_clk   slow   2.574   2.584   2.587   0.010     \-
reg_clk   typ    1.628   1.635   1.636   0.007     \-
reg_clk   fast   0.987   0.990   0.992   0.003     \-
========= ====== ======= ======= ======= ========= ================

Not run or not judged
---------------------

* The kit's extra DRC rules and the density rules (``decks.extra_rules``
  is false at this size).
* The SRAMs' interiors, which are the kit's black boxes in DRC and LVS.
* Test-mode equivalence: both proofs hold ``scan_en`` and ``scan_mode``
  at 0, and the test modes rest on the scan shift simulation and static
  timing. 594 rtl compare points rest on random cycles.
* Glitch power: the workload's activity comes from a simulation without
  cell delays.
