Run 23: re-arm runs on 1.2 and on the fix
=========================================

A reading of the 1.2 specification and RTL for functional defects found
that a re-arm made as the integration notes gave it (clear ``RUN``,
write GUARD and WSTART, set ``RUN``, with no wait) can set ``RUN`` while a
window is being read, and that the arm then sends the ring's write
position to word 0 while the old window's reads run on (design review
D1). The 1.2 bench always waited for the last window to end before it
armed again, so it never met the case. The failing test came first, as
a patch to a copy of the bench, ``eco/bench_rearm.patch``; the 1.2 bench,
its runs and cases are unchanged.

The runs
--------

Sign-off allows twelve bench runs and 1.2 has ten, so the new cases are
two runs, each a list of segments that the model's case generator writes
(``model/gen_cases.py``, patched) and the bench arms one after another.
Each re-arm is RUN 0, GUARD, WSTART and RUN 1 back to back through the
register port, unless noted. Every sample of every window is checked
against the model, the window being read at the arm included, and
window 0's start against WSTART counted from the first sample after the
arm. After each arm the run reads WINDOWS = 0, STATUS = 1 and PEAK = 0
while the old window is still read. Each run prints where every arm came
(old window, sample, ring word) and fails if a planned point was missed.
All WSTART values are 200 or more, above the 170 bound of the
specification (plan, Re-arm inside a window).

``rearm`` (eight segments, specified sample rate):

* an early re-arm at sample 107 of a window whose reads cross ring word
  0 at sample 500, during a refresh, with the next segment's GUARD and
  WSTART written and read back during that read, so they apply only at
  the following arm;
* a late re-arm by RUN 0 and RUN 1 alone, at sample 1,610 (crossing at
  1,762), and another in a window 1 at sample 1,861 (crossing at 2,012),
  whose window 1 checks the GUARD taken at the arm;
* a re-arm as early in window 0 as the register sequence allows, at
  sample 97;
* two re-arms in one read, at samples 107 and 238, and a third between
  windows;
* guards 1/32, 1/16, 1/8 and 1/4.

``rearm_end`` (eighteen segments):

* two re-arms after the integration notes' wait of 2,100 core cycles,
  one started early and one late in a read;
* an end sweep of fourteen re-arms from 12 cycles before the old
  window's last sample to 1 cycle after it, at every guard, with at least
  one arm before the last read, one between the last read and ``idle``,
  and one after ``idle``;
* a late re-arm 103 cycles before the end of a window whose last read is
  of ring word 0;
* a last segment of four windows at the specified rate, in which the
  loop steps at refresh 3.

To keep the run short, every segment of ``rearm_end`` but the last takes
a valid every third cycle, the fastest the interface allows.

Results
-------

================================ ================= ======================================
sources                          runs              result
================================ ================= ======================================
1.2 RTL, 1.2 bench               ten and engines4  all pass
1.2 RTL, patched bench           ten and engines4  all pass, same figures (24,152 and 7)
1.2 RTL, patched bench           ``rearm``         FAIL
1.2 RTL, patched bench           ``rearm_end``     FAIL at its last no-wait arm; the wait
                                                   part and the end sweep pass
1.2 RTL and fix, patched bench   all twelve and    all pass; ``rearm`` and ``rearm_end``
                                 engines4          also from ten random starts each
================================ ================= ======================================

The first failures on 1.2:

.. code-block:: text

   BENCH FAIL: window 2 sample 500: expected sample 5124 of every branch, branch 0 holds 00000 (01c0701806014050100400c03008020040100000) [run rearm, 813220.075 ns, core cycle 90257]
   BENCH FAIL: window 0 sample 2046: expected sample 2562 of every branch, branch 0 holds 00000 (01c0701806014050100400c03008020040100000) [run rearm_end, 1602874.495 ns, core cycle 177899]

With the error limit raised to 50, every in-read point of ``rearm`` whose
remaining reads still crossed ring word 0 failed the same way on 1.2.
The end sweep passes on 1.2 as it must: its arms come after the last
read. ``make metal-fix-rearm-on-1p2`` repeats the 1.2 runs and fails
unless both runs fail with a window that holds the new arm's samples; it
was seen to fail with the fix applied as well (``eco/selftest.sh``).

At most 159 samples were counted but not written after a re-arm (the
bench's ``FIGURE rearm_samples_in_read``, read at the ports, an upper
bound by at most one), inside the specification's 170. Each new check of
the bench was seen to fail once on a deliberately wrong input: a point
that was missed, a wrong case file, the end sweep's coverage and a GUARD
written after the arm.

Mutants
-------

Two 1.2 survivors bear on the fix. Both were applied by hand to the
fixed RTL and run with all twelve runs.

===== ============================================= ============================================
#     change (sign-off's words)                     result on the fixed RTL
===== ============================================= ============================================
101   ``the value after 'idle <= 1'b0;' stuck at 1  caught by ``rearm`` and ``rearm_end``, with
      in 'if (prepare[9]) begin'``: ``idle`` rises  the same first lines as on 1.2; the ten 1.2
      ten cycles after each begin                   runs pass, as they did in 1.2
22    ``g_buffer[0].u_buffer.load_issued is never   survives all twelve runs and nine more from
      reset``                                       random starts
===== ============================================= ============================================

Mutant 22 needs a core reset in the cycle after a load grant, which no
run applies, and a stale value would at most send the engine one stash
word that it ignores outside a load. No test was added for it.

Two variants of the fix show how sharp the hold test is: writes resumed
20 words early are caught by both runs, and writes resumed at the last
read instead of at ``idle`` pass, which is harmless.

Weaknesses
----------

* The end sweep holds no samples, since the bench stops the sample
  strobe while it writes the arm, so a fix that reopened the writes a
  few cycles early would pass it. Only the late arms test the hold near
  the end of a read.
* The GUARD taken at several in-read arms is never observed, because
  those segments are cut after window 0.
* Only the last segment of ``rearm_end`` shows the loop stepping after a
  no-wait re-arm.
* The bench assumes the register port's synchronizer depths and a
  measured sequence length of 107 core cycles (41 for RUN alone); a
  change there makes the point checks fail, not pass.
* The case generator reports both cases over its cycle budget, since it
  counts each segment to its last refresh, which the re-arms cut.
