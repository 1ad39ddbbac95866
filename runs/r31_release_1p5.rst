Runs 31 to 34: release 1.5
==========================

Release 1.5 mends one defect found after 1.4 (review case F4) in the
pilot tap and lays the block out again from synthesis. It also corrects
the loop's pull-in range in the documents (review case F5), which needs
no run.

The defect
----------

Where the FFT array returns a symbol right after the one before at one
carrier a cycle, the next symbol's first scattered pilot comes four
cycles after the last one (carrier 1704 then 3 from phase 0 to 1, 1701
then 0 from phase 3 to 0). The pilot tap had one capture register,
which feeds the shared rotator one branch a cycle for eight cycles. The
new pilot reloaded it and restarted the feed at branch 0, so branches
of the last pilot were never written, and its last flag, which travels
with branch 7, never reached the symbol-done logic: no slot flag was
set and no refresh started for that symbol. The boundaries from phase 1
to 2 and 2 to 3 leave 16 carriers between the pilots and were not hit.

The test came first. Bench run ``follow`` arms at the 1/32 guard with
the reset values of GAIN, LIMIT and THRESHOLD, and its FFT array
returns symbols 0 and 4 (phase 3) and 1 and 5 (phase 0) late and slowly
and the symbol after each at once, at one carrier a cycle, so both
boundaries are met twice, with every carrier inside the FFT bus rules
and the 20,000 cycles. It checks that each boundary happened (the next
pilot exactly four cycles later), every refresh start, the slot flags
after every symbol, and q* and ENERGY against the bench's own
reference. In the build of ``tests/run_bench.sh`` a bound checker also
compares every pilot write at the eight buffers with the bench's
reference. On 1.4 (2c4e02d):

.. code-block:: text

   %Error: fwt_pilot_tap.sv:438: Assertion failed in fwt_tb.dut.u_pilot.pilot_spacing: 'assert' failed.

and with that assertion deleted in a scratch copy:

.. code-block:: text

   BENCH FAIL: symbol 0: win_refresh did not rise at cycle 65614

With more errors allowed, symbols 0, 1, 4 and 5 started no refresh,
slot flags 3 and 0 were never set, and the stored-estimate check found
branches 4 to 7 of pilot 567 unwritten:

.. code-block:: text

   buffer 3: pilot write to word 995 slot 3 of 39ff, expected word 995 slot 3 of f9b6 (pilot 567 ...)

The mend
--------

A pilot that arrives while the feed runs waits in a hold register (192
data bits and the 36-bit tag) and is taken when the feed ends, nine
cycles after the one before, so it is five cycles late and the pilot
after it two. The one after that is on time, and symbols are at least
1,705 cycles apart, so one entry is enough. The assertion ``hold_room``
states that no pilot is taken while the hold register is full and the
feed busy; with the feed held busy in a scratch copy it fails at the
second pilot of the workload run. The pilot writes at a buffer then come
at least nine cycles apart, and the arbiter serves one within two
cycles, so none is lost. The plan's Pilot tap and Branch buffer arbiter
sections and the interface's table of requests that meet now say this.

On the mend ``follow`` passes in 9.9 s with the bound checks (7,968
pilot writes checked at 8 buffers, q* and ENERGY compared on all seven
refreshes), and every other bench run gives the results and figures of
1.4 (refresh 24,152 and offset 7 cycles). Without the bound checks, as
sign-off builds the bench, it compares q* and ENERGY on refreshes 0 to
3 and 6 and says which checks it could not make.

Sign-off's bench takes twelve runs at most and held twelve, so the
``regs`` entry (``+test=regs +then=follow``) goes on to the ``follow``
sequence after a reset of both domains and a clear of the bench's own
state. It fails on 1.4 with the assertion deleted (``BENCH FAIL: symbol
0: win_refresh did not rise at cycle 174237``) and passes on the mend
in 13.6 s, with the same seven results as ``follow`` alone. ``follow``
also stands alone in ``tests/run_bench.sh``, ``tests/random_start.sh``
and CI, where the bound checks are built in.

Run 31: the first layout
------------------------

``make gds`` from synthesis on fc1befd, with the outline, macros, pins,
grid and spare clusters of 1.4: 62,395 cells and 13,645 flops (61,889
and 13,416 in 1.4). The own scan check failed:

.. code-block:: text

   FAIL  group 1 holds 3871 flops, +13.5% of a quarter (within 10%)

The hold register's 228 flops sat on group 1's clock with the rest of
the pilot tap. Commit 03c717f clocks the hold register from group 2,
which is ``core_clk`` in ``func`` like every group. The layout was
dropped after its own checks.

Run 32: the layout
------------------

``make gds`` from synthesis on 03c717f: 62,609 cells, 13,645 flops,
groups of 3,506, 3,643, 3,422 and 3,074 flops (+2.8, +6.8, +0.3 and
-9.9%), 16 chains of 852 and 853 flops with the lockup latches in
chains 4, 8 and 12 as before. Global routing ended without overflow.

============================== ========= =========
figure (ns)                    setup     hold
============================== ========= =========
placement                      +0.748    -0.561
after the clock tree           +0.972    +0.092
routed                         +1.134    +0.080
after the clock ECO            +1.088    +0.080
sign-off, run 33               +1.287    +0.066
============================== ========= =========

The clock ECO weakened 10 leaves and placed no delay buffer. The own
checks passed:

.. code-block:: text

   core_clk  slow    13587   2.545   2.679   2.813   0.269   0.099   0.112   0.755-0.996
   core_clk  typ     13587   1.625   1.725   1.810   0.185   0.058   0.075   0.488-0.612
   core_clk  fast    13587   0.962   1.026   1.067   0.106   0.032   0.052   0.288-0.347
   PASS
   hold buffers 2099, 23971.9 um2 of 1504651.1 um2 cell area, 1.59% (limit 2.00%)
   spares: farthest logic cell g_buffer\[3\].u_buffer.u_memory.u_macro_12328 at 207.5 um (limit 220 um)
   scan ports: PASS, 32 scan ports in 2 modes against the groups of their chains' first and last flops

The router's report gave no marker. The mean clock arrival rose from
2.445 to 2.679 ns at slow, and the hold buffers from 1.47% to 1.59% of
the cell area.

Run 33: the record run
----------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 26726cf (the mend,
the group change and the views, before the bench run ``follow`` was in
the sign-off bench), in a clone given run 32's build. It renewed the
``fwt`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 862 s
   PASS  power        4 of 4 items passed, 3004 s
   PASS  mutants      2 of 2 items passed, 5995 s
   PASS  routing      6 of 6 items passed, 6306 s
   PASS  faults       13 of 13 items passed, 377 s
   figures: ... synth_cells=62591 ... cell_area_um2=1.5047e+06 wire_length_um=5.5909e+06 power_mw=87.539 period_ns=9.009 setup_slack_ns=1.2873 hold_slack_ns=0.066055 ...
   SIGNOFF PASS fwt: 31 passed; not applicable: frozen, levels, record

Power is 87.54 mW against 88.94 mW in 1.4. Without ``follow`` the
twelve runs reached 98.67% of the lines and 97.90% of the branches,
since no run met the hold register (99.82% and 98.81% in 1.4), and the
mutants came out as in 1.4 (27 of 30 and 17 of 20, survivors 9, 13, 22,
99, 102 and 106). The worst setup path runs from the sequencer's
``ir_valid`` to the merge's ``half_sum`` (+1.287 ns), the worst hold
path from ``smp_data`` into a branch buffer's port register at fast
(+0.078 ns in ``func``). Sign-off's test-mode port skew of 0.313 ns is
the register port's ``reg_rdata`` on the ``reg_clk`` tree against group
3's mean in ``shift`` and ``capture`` (limit 1.2 ns); its ``reg_clk``
tree is 0.39 ns later than the core tree at slow in ``func``, where the
two clocks are asynchronous.

The own checks after it all passed:

.. code-block:: text

   shift  VDD     5      3.658     0.305       57.9        72.3
   func   VDD     5      8.591     0.716       88.2       110.1
   ir: PASS, drop within 2.0% of the supply on every rail in shift and func, at 1.25 times the power
   settle     pass      99.33
   RESET SKEW PASS
   SCAN SHIFT PASS
   model timing: every port within 75 ps of flat timing, core_rst_n at most 5 ps optimistic
   scan ports: PASS, 32 scan ports in 2 modes against the groups of their chains' first and last flops

The own IR runs give 0.72% and 0.67% in ``func`` and 0.31% and 0.29%
in ``shift`` (0.68%, 0.60%, 0.31% and 0.30% in 1.4). ``settle`` placed
the path 33.6, 58.2, 119.3 and 252.4 samples after the window start at
decision 15, as in 1.4; the four-state run, the held-word check, the
TopMetal2 check and equivalence of the routed netlist with the RTL
passed too. ``tests/random_start.sh`` then passed 140 of 140 runs (ten
seeds of the twelve runs, ``follow`` and the four-engine run) on the
RTL of aee4354.

Run 34: the release run
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
7dcd269 (the mend, the ``follow`` run in sign-off's ``regs`` entry and
run 33's record) with an empty build folder, beside CI. It built the
layout from synthesis and held every figure to run 33's:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 309 s
           note: the runs took 124 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 634 s
   PASS  lvs          12 of 12 items passed, 3840 s
   PASS  drc          3 of 3 items passed, 5468 s
   PASS  mutants      2 of 2 items passed, 6102 s
   PASS  faults       13 of 13 items passed, 468 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=62591 ... power_mw=87.539 period_ns=9.009 setup_slack_ns=1.2873 hold_slack_ns=0.066055 ...
   SIGNOFF PASS fwt: 32 passed; not applicable: frozen, levels

With ``follow`` in the bench, coverage is 99.82% of the lines and
98.83% of the branches; the mutants are caught as in run 33 (27 of 30
and 17 of 20, the same six survivors). The synthesized and final
netlists, the final DEF and the LEF, Liberty, SPEF and constraint views
are byte-identical to run 33's, and the GDS differs only in the date
fields of its library and structure records. Every own check passed after it (``make signoff`` exit 0
after 167 minutes in all), with the IR figures of run 33 and ``settle``
in 74 s.

CI (``.ci/run`` in a clean clone of aee4354 with an empty ``HOME``)
passed 41 of 42 steps in 108 minutes. The own checks' self-test expected
the clock check's message for a lost ``reg_clk`` on a clock report cut
to 90% of its rows; on this layout the cut ends inside a ``core_clk``
pin's three corners, and the check failed with the message for unequal
``core_clk`` counts instead:

.. code-block:: text

   BAD  clocks/truncated                 exit 1 without a line matching '^clocks: .* has reg_clk pins'

Commit 4a71cfc makes the self-test take either message; it then passed
35 of 35 cases outside CI. CI was not run again.

Not run: the kit's extra DRC rules on the 1.5 GDS, which take over two
hours alone and did not fit beside the record, release and CI runs.
