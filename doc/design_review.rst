Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases was read from the
plan and the requirements later. Each row gives the failing case as it
was found, its severity, the fix now in :doc:`plan` and
:doc:`interface`, and the test or run that covers it. Bench runs are
named by their plusargs. The last column gives each result in the
release run of version 1.2, run 21 (commit 54d237f), from sign-off's
bench, faults and goals checks and the own checks that followed it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 22 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - R1
     - Pilot slots of one word come from four symbols with different
       window starts. After a 1-sample move, about 45% of the energy sat
       in three ghosts 256 taps apart, and with a step every symbol the
       96-tap sum peaked 347 samples off.
     - high
     - The pilot tap rotates every estimate to a common time axis by the
       running start of its symbol, kept in a queue of issued starts.
     - Bench run ``moving`` (a step every symbol, checked against the
       model); the model's own check that no ghost appears at 256
       taps; fault ``r1_rotation_last_start``.
     - moving passes; the fault fails moving.
   * - R2
     - The commit can fall inside a window read. With a 2,048-cycle
       burst, 4,000 cycles of FFT latency and a 1/8 guard the pointer
       jumped 613 cycles into the read. A loop that ignores the pending
       step applies it twice.
     - high
     - A pending step at the window controller, taken only when a window
       begins. The running start includes every committed step, so the
       loop never applies one twice.
     - Bench run ``commit`` (FFT latency chosen to commit inside a
       read), with the bench's check that every window holds
       consecutive samples and starts where the rule puts it; fault
       ``r2_start_loaded_in_read``.
     - commit passes; the fault fails guards, bigsteps and commit.
   * - R3
     - The trigger interval shrinks by 109 cycles with the pilot phase
       and by 12.14 cycles a sample of backward step. At a 1/32 guard a
       step over 78 samples left no room for the refresh.
     - medium
     - Step bounded to 64 samples. Shortest trigger interval 24,755
       cycles against a refresh of about 24,170. A trigger during a
       refresh is held one deep, a lost one sets OVERRUN.
     - Bench run ``bigsteps`` (steps of 64 both ways at 1/32, no
       refresh lost, OVERRUN stays 0) and run ``regs`` (a lost
       trigger sets OVERRUN); faults ``r3_held_trigger_lost`` and
       ``r3_overrun_not_set``.
     - both runs pass; both faults fail regs (the first one by the
       RTL's queue assertion).
   * - R4
     - ``refresh_cycles`` and ``offset_cycles`` ran between internal
       events, so a bench at the ports could measure only their sum.
     - medium
     - Ports ``win_refresh`` and ``win_update``, with both figures
       defined at the ports.
     - Bench run ``workload`` prints both figures; sign-off goals on
       them.
     - 24,152 refresh and 7 offset cycles, goals met.
   * - R5
     - The profile repeats every 682.7 samples. From an arbitrary start
       two thirds of starts settled on an alias 683 samples away.
     - high
     - The first start is written by the receiver's acquisition, which
       the integration notes require to put the first path within
       341 - (G/8 + 8) samples of G/2 (325 to 269 samples by guard).
     - Bench run ``pullin`` (starts off by up to 330 samples); fault
       ``r5_error_unsigned``. The model shows that a start 683
       samples off is not corrected. This stays a stated limitation.
     - pullin passes; the fault fails workload, pullin and four more
       runs.
   * - R6
     - After a reset the first loads read unwritten pilot slots and
       never computed profiles, so a random memory fill steered the
       offset and carried X to the status outputs.
     - high
     - Flags for each pilot slot and each profile. Unset slots load as
       zero, invalid profiles merge as zero, the loop holds until every
       profile is valid, and window 0 waits for its last sample.
     - Bench run ``reset``; gate-level runs of sign-off from random
       fills; the four-state run (``make four-state``), in which no
       control output is unknown after reset; fault
       ``r6_invalid_profile_merged``.
     - all pass; the fault fails every case run.
   * - R7
     - A lockup latch loses a bit from group 0 to 3 and repeats one from
       group 3 to 0, and static timing passes both.
     - high
     - Chains cross only from group g to g+1, with the latch on the
       launching clock. The stitching script rejects any other
       crossing.
     - The scan shift simulation of the routed netlist (``make scan-
       shift``), which checks every ``scan_out`` bit and every flop's
       place in all 16 chains, its self-test, and a stitch run made
       to fail on a forbidden crossing
       (``SCAN_GROUP_ORDER=3,0,1,2``).
     - scan shift passes; its self-test fails both bad chain
       descriptions.
   * - R8
     - With ``scan_out`` free in ``func`` and functional ports free in
       the test modes, check_setup listed unconstrained ports in every
       mode.
     - medium
     - Every port has a budget in every mode: scan ports 4.5 ns in
       ``func``, all ports 10 ns in ``shift`` and ``capture``.
     - ``signoff run --early`` in all three modes, in CI, and sign-
       off's constrained check.
     - constrained passes in every mode.
   * - R9
     - 1,576 SRAM input nets need up to 0.93 ns of hold at slow, and one
       delay cell per net fell short at both corners, for about 2,900
       cells.
     - medium
     - Only the SRAMs' clock pins are clocked early, by about 0.8 ns at
       slow, so the inputs' negative setup absorbs the offset.
     - Hold-buffer area check on every routed layout (``make check-
       hold-buffers``) and the SRAM clock offsets of ``make check-
       clocks``.
     - hold buffers 1.40% of the cell area; SRAM clocks 0.64 to 1.04
       ns early at slow.


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 22 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - S1
     - The plan rotated carrier k by 2 pi k D / 2048. Carrier k lies
       k - 852 spacings from the band centre, so after a 1-sample move
       two old and two new slots were 150 degrees apart, and the IFFT
       kept 7% of a path at its tap and put 47% at each tap 256 away. A
       model written from the plan had the same error.
     - high
     - The angle is ((852 - k) x R) mod 2048. The model's pilots come
       from a channel with the true k - 852 dependence, not from the
       rotation formula.
     - The model's check against a moving start, and its deliberate
       variant with k in place of k - 852, which must fail; bench run
       ``moving``; fault ``s1_rotation_about_k``.
     - moving passes; the fault fails workload, moving and four more
       runs.
   * - S2
     - The window start had no defined wrap. At a 1/32 guard a start at
       2,111 stepped by +1 became 0, so the next window began 1 sample
       after the last one, and the pilot tap saw a step of -2,111,
       which its 2,048-sample rotation turns into a 64-sample error.
     - high
     - Window starts are absolute sample numbers, each Ns plus the
       pending step after the last. The rotation and the loop use the
       running start, the sum of steps modulo 2048, which never jumps.
     - Bench runs ``pullin`` (its first step of -64 wraps the running
       start below zero, to 1,984, and refreshes 5 and 6 load pilots
       rotated after the wrap) and ``moving`` (a step every symbol);
       faults ``s2_loop_start_wrap_ns`` and
       ``s2_rotation_start_wrap_ns``.
     - both runs pass; the faults fail guards, pullin and reset, and
       pullin.
   * - S3
     - After a core reset the FFT array still returned two old symbols,
       and one could arrive after the first new window, taking its
       queued start and leaving the queue one symbol out of step for
       good.
     - high
     - The FFT array returns a symbol's first carrier within 20,000
       cycles of its window's last sample leaving. A symbol whose first
       pilot finds the queue empty is discarded, and under the sample
       rate limit window 0 begins more than 22,500 cycles after the arm
       (24,860 at the specified rate).
     - Bench runs ``guards`` and ``pullin``, in which symbols of the
       last arm are still in the FFT array when the new one starts;
       fault ``s3_empty_queue_kept``. The ``reset`` run does not
       cover this case, since its twiddle reload after the core reset
       outlasts the symbols in flight.
     - both runs pass; the fault fails guards and pullin, and passes
       reset.
   * - S4
     - ``reg_rst_n`` alone cleared the held address, data and write flag
       while the core still saw the synchronized request, so the core
       could write a partly cleared address.
     - high
     - The held address, write data, write flag and read data have no
       reset and change only when a transfer starts. Each reset lasts at
       least four ``reg_clk`` periods, longer than the other side's
       synchronizer and access.
     - Bench run ``reset`` (each reset in each cycle of a transfer,
       with the allowed outcomes checked) and the held-word check of
       the RTL (``make check-held-words``); faults
       ``s4_held_word_core_reset`` and ``s4_held_word_reg_reset``.
       The bench cannot see the second fault, since at zero delay the
       cleared word is a read of CTRL, which a reset in flight may
       leave undone.
     - reset and the held-word check pass; the first fault fails
       reset, the second fails the held-word check and no bench run.
   * - S5
     - The 24,576-cycle refresh held only the memory accesses, so the
       pipeline latencies at the phase changes (about 13 cycles) did
       not fit the locked limit.
     - medium
     - The load writes only the 569 pilots, and stage 0 of the IFFT
       takes zero for the other 455 addresses (since version 1.2
       without reading them). A refresh is about 24,160 cycles.
     - Bench run ``workload`` and the sign-off goal on
       ``bench_refresh_cycles``.
     - 24,152 cycles against 24,576.

Power recovery review
---------------------

Release 1.2 adds register clock gates for power. The change was read
against the requirements before the RTL was written (P1 to P3), and
the gated RTL was read once more by a reader who had only the
specification and the change (Q rows). The last column gives each
result in the release run, run 21.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 22 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - P1
     - Gating only the registers with a written enable removes about 41%
       of the flop clock edges and lands near 108 mW, short of the
       100 mW target. About 4,800 flops load in every cycle although a
       valid bit says when their data is used, and adding enables to
       them would add about 2,300 hold multiplexers and take the
       outline past 66%.
     - high
     - The valid-qualified pipelines are gated by the valid bits that
       travel with them, with no multiplexer added.
     - The census (run 18) and the power of the trial layout (run 19),
       by unit and kind; the floorplan check's utilization.
     - 55.3% of the edges removed; 87.6 mW, utilization 63.7%.
   * - P2
     - With the windowed-sample path gated by the window's select, its
       stages keep sample 2,047 and ``win_data`` stays non-zero after
       ``win_valid`` falls.
     - medium
     - ``window_sample``, the data stage and ``win_data`` each load on
       their own valid or on the valid of the stage before, which gives
       one clearing load after each window.
     - Bench runs ``workload`` and ``moving`` on the RTL, and the
       workload on the final netlist in sign-off's gatesim check.
     - both runs pass; gatesim passes (20 of 20).
   * - P3
     - A register-file gate on the write decode alone holds ``arm``
       high, so the window controller re-arms in every cycle and no
       window begins, and a lost trigger never sets STATUS.OVERRUN.
     - medium
     - ``run``, ``arm``, ``tw_we``, ``overrun_flag`` and ``tw_error``
       stay on the group clock; the results' gate opens on ``arm`` or
       ``step_loaded``, the settings' on a register write.
     - Bench runs ``regs`` (with its lost-trigger check) and
       ``workload``.
     - both pass.
   * - Q1
     - Fault S1's patch still carried the angle register's old block as
       context. ``git apply`` refused it, and ``patch`` applied it only
       with fuzz 2 at an offset of 37 lines.
     - medium
     - The patch is made again against the gated pilot tap, and CI
       checks that every fault patch applies without fuzz.
     - CI step ``fault-patches``; sign-off's faults check.
     - all twelve patches apply; 12 of 12 faults caught.
   * - Q2
     - Groups that load rarely stay on the group clock with their hold
       multiplexers: the tracker's results (78 flops, once a refresh),
       the pilot detect stage (25), ``margin`` (16, about one cycle in
       36) and the search sums (about 146, below the merge gate). Run
       18's record had called them small groups that change in most
       cycles. About 0.5 mW in all.
     - low
     - Left as they are, since the workload is well under 100 mW
       without them; run 18's record lists them correctly.
     - Run 18 (census of ungated groups) and the release run's power.
     - power goal met.
   * - Q3
     - The engines' multiplier gate opens in the IFFT, which the engine
       gate almost covers (0.668 against 0.721), so it removes only the
       load and read-out cycles and adds a second gate level in front of
       1,808 flops.
     - note
     - Kept: it saves about 96 flop edges a cycle, and the clock check
       holds the deeper leaves to the same skew.
     - Run 18 (census) and ``make check-clocks``.
     - clock check passes.
   * - Q4
     - Some hold multiplexers stay behind the new gates, so "the hold
       multiplexers gone" in the gating commit is not complete: the
       engines' write data (32 a engine) and the register file's
       settings, whose gate opens on any write.
     - note
     - None needed: no multiplexer was added. Run 19's record counts
       the cells as synthesized.
     - Synthesis report of every run.
     - 62,047 cells at synthesis.
   * - Q5
     - Several enables come from registers in other units across the
       die (``step_valid``, ``step_loaded``, the buffers' broadcast
       controls, ``power_valid``) and end at a gate's latch, which is
       clocked early.
     - note
     - None needed: each is a register or a small decode of registers.
     - Sign-off's slack check, which holds clock-gating setup and hold
       in every mode and corner.
     - slack passes in every mode.
   * - Q6
     - The 160 ``win_data`` port registers sit below a gate while
       ``win_valid`` and ``win_first`` do not, and gated and ungated
       registers drifted apart after routing in run 19.
     - note
     - The clock ECO holds port registers to 0.12 ns below the mean.
     - ``make check-clocks`` (port registers within 0.15 ns).
     - 0.120 ns at slow.
   * - Q7
     - Skipping the stage-0 SRAM reads beyond the last pilot is an
       access change, not a clock gate, and the plan did not describe
       it.
     - note
     - The plan's clock gate section now describes it.
     - The bench's read-hold check at every SRAM, and the workload run.
     - all runs pass.
   * - Q8
     - Two gate enables rely on a reset valid bit masking a register
       without reset (``pilot_take`` and ``write_access``), which holds
       in a gate-level simulation from a random start only where the
       mapped logic acts as an AND.
     - note
     - None needed in the RTL.
     - Sign-off's gatesim check (three random starts and all ones on
       the synthesized and final netlists) and ``tests/random_start.sh``.
     - gatesim passes (20 of 20); 110 of 110 random-start runs pass.

Review of the metal fix (release 1.3)
-------------------------------------

A reading of the 1.2 specification and RTL for functional defects, as a
system test would make it, found D1. The plan of the fix was then read
by a second reader with the requirements and the plan alone, for faults
in the fix, the ECO and its sign-off (E1 to E5). The last column gives
each result in the release run of version 1.3, run 26. From version 1.4
on, the fix stands in the RTL and its runs in the bench, and the
metal-fix scripts in ``eco/`` run only at the 1.3 commit.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 22 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - D1
     - A re-arm with no wait (clear ``RUN``, write GUARD and WSTART, set
       ``RUN``) that comes while a window is read sends the ring's write
       position to word 0, and where the old window's remaining reads
       pass word 0 they return the new arm's samples. A bench that
       re-armed without waiting failed 3 of 5 such re-arms; each sends
       one corrupted symbol to the FFT array.
     - high
     - Ring writes wait while a window that began before the arm is
       read (``ring_accept`` loads ``accept && (idle ||
       window_begun)``), as a metal-only change on the spares; the
       integration notes give the wait of one window read as the
       workaround for 1.0 to 1.2.
     - Bench runs ``rearm`` and ``rearm_end``, seen to fail on 1.2 (run
       23, ``make metal-fix-rearm-on-1p2``) and passing on the patched
       RTL and the fixed netlist; fault D1 in the fix's configuration.
     - both runs pass, also in gatesim (24 of 24); fault D1 caught by ``rearm``.
   * - E1
     - Holding the arm until the old window ends moves sample 0 by up to
       about 170 samples without the host knowing; a start 200 samples
       late at a 1/32 guard then ends about 370 samples off, beyond the
       pull-in, where the loop settles on the 683-sample alias.
     - high
     - The arm stays one cycle long and sample 0 stays the first sample
       after it; only the ring writes wait, and the specification
       bounds WSTART from below (170 at the specified rate).
     - ``rearm`` and ``rearm_end`` check window 0 of every segment
       against WSTART counted from the first sample after the arm, with
       WSTART from 200 up.
     - both runs pass; at most 159 samples held.
   * - E2
     - With a held arm, a WSTART write for the next acquisition made
       during the old window's read reloads the margin and the ring
       base, so window 0 moves.
     - medium
     - E1's fix: WSTART is taken once, at the one-cycle arm.
     - ``rearm`` writes and reads back GUARD and WSTART during the old
       read and checks that they apply only at the next arm.
     - ``rearm`` passes.
   * - E3
     - Routing the changed nets again on the database moves neighbouring
       nets and clock trunks, and a rerouted net loses its Metal4 and
       Metal5 shapes, so Via3 and up cannot be held.
     - high
     - The changed nets are routed in a scratch layout in which every
       other net is held as special wiring, on Metal1 to Metal3, and
       spliced into a copy of the 1.2 DEF; kept nets that gain a load
       keep their wiring and gain a branch.
     - Sign-off's frozen check with ``layers`` from Via3 up, and ``make
       check-metal-fix`` (cells, nets and GDS layers against 1.2).
     - frozen passes, Via3 to TopMetal2 unchanged; 37 of 44 GDS layers equal to 1.2.
   * - E4
     - The spare check requires every spare input tied and every output
       open, so it fails on a correct ECO.
     - medium
     - The ECO script writes the spares it used, and the spare check
       keeps them in their cluster's count and checks that they are
       really used instead of free.
     - ``make check-spares`` with the list, and the self-test without
       the list and with one cell left off it, which must fail.
     - spare check passes with three used; self-test 9 of 9.
   * - E5
     - Putting the fixed RTL into ``rtl/`` and rebuilding 1.2 by
       reversing the patch breaks the rule that the frozen design's RTL
       and scripts stay as they are, and CI would build a layout that
       is not the release.
     - medium
     - ``rtl/`` and ``tb/`` stay as in 1.2; the fix and the new runs are
       patches in ``eco/`` applied to a copy, and the fix has its own
       configuration, ``signoff/fwt_metal_fix.toml``.
     - ``make check-base`` (the rebuilt 1.2 layout equals run 21 by
       checksums) in CI and in the release run; the fix's bench, equiv
       and rtl checks run on the patched copy.
     - 3 of 3 files equal run 21; bench, equiv and rtl pass.

Defects found after release 1.3
-------------------------------

A system-level reading of 1.3 found three defects, F1 to F3, which
release 1.4 mends in the RTL and the constraints, with a new layout.
The last column gives each result in the release run of version 1.4, run 30.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 22 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - F1
     - The loop's error 2q* + Gt - 3R assumed that the Gt-tap sum has a
       flat top that starts with the path at the window's end. A path's
       side lobes make the sum largest with the path in the window's
       middle, so a single path settled at the window start, between
       13.8 samples before and 10 after it, and the window took samples
       of the next symbol.
     - high
     - The error is 2q* - 3R and the search starts opposite
       (3R mod 2048) >> 1, so the Gt-tap window of most energy lies on
       the guard and a single path settles within G/8 + 8 samples of
       G/2. Plan, model and cases follow the new rule.
     - Bench run ``settle`` (closed loop, the bench computes the pilots
       from the window starts it sees, every guard), seen to fail on
       1.3; the model's check of a single path at every guard.
     - ``settle`` passes, the path 33.6, 58.2, 119.3 and 252.4 samples
       after the start; model check passes.
   * - F2
     - ``core_rst_n`` cleared the register port's view of the core
       reset at once, and that view fed the port's accept, so a reset
       just before an accepting edge could set the request while the
       held word kept the previous transfer, which the core then
       performed; ``reg_ack`` and ``reg_rdata`` were cleared between
       ``reg_clk`` edges.
     - high
     - The port takes the reset's level through a two-flop
       synchronizer on ``reg_clk`` in both directions and clears
       ``reg_ack`` and ``reg_rdata`` at an edge; sign-off's crossing
       entry for the port's view is a synchroniser.
     - ``make reset-skew``: two copies of the block whose resets fall
       either side of the edge, with the port's flops mixed between
       them, seen to fail on 1.3 (the arm performed again after the
       reset).
     - ``make reset-skew`` 8 of 8 cases; the reset sweep passes;
       crossings 9 of 9.
   * - F3
     - The shift and capture constraints timed ``scan_in`` and
       ``scan_out`` of chain c in group c / 4, but chains 4, 8 and 12
       start in the group before, so their ``scan_in`` was timed
       against the next group's clock and its hold check could not
       fail.
     - medium
     - Each ``scan_in`` is timed in the group of its chain's first flop
       and each ``scan_out`` in that of its last, from the chain
       description.
     - ``make check-scan-ports`` on the constraints as the timer writes
       them, seen to fail on 1.3's, with its self-test.
     - 32 of 32 scan ports in both modes, in the constraints and the
       views.

Defects found after release 1.4
-------------------------------

A reading of 1.4 against the FFT bus rules found F4, which release 1.5
mends in the RTL with a new layout, and F5 in the documents. The last
column gives each result in the release run of version 1.5, run 34.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 24 22 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - F4
     - Where the FFT array returns a symbol right after the one before
       at one carrier a cycle, the next symbol's first pilot comes four
       cycles after the last pilot (phase 0 to 1 and phase 3 to 0). It
       reloaded the capture register while the rotator's feed ran, so
       the last pilot's remaining branches were not written, no slot
       flag was set and no refresh started for that symbol.
     - high
     - A pilot that arrives while the feed runs waits in a hold
       register and is fed nine cycles after the one before; one entry
       is enough (Pilot tap). The arbiter's bound is one pilot write
       every nine cycles.
     - Bench run ``follow`` (symbols returned at once across both
       boundaries, every pilot write, slot flag and refresh checked),
       seen to fail on 1.4, alone and as the second part of sign-off's
       ``regs`` run; assertion ``hold_room``, seen to fail with the feed
       held busy.
     - ``regs`` with ``follow`` passes in the release run's bench;
       ``follow`` alone passes in CI with 7,968 pilot writes checked.
   * - F5
     - The plan and the integration notes gave the pull-in range as 341
       samples of G/2, but the point where the error is zero lies
       anywhere in the settling band, so a path started near the end of
       that range at the 1/8 and 1/4 guards could settle on the alias
       683 samples away.
     - medium
     - The range is 341 - (G/8 + 8) samples of G/2: 325, 317, 301 and
       269 samples for the four guards (plan, Tracking loop, and the
       integration notes).
     - Documents only. The ``settle`` run draws starts up to 300
       samples from G/2 at every guard, beyond the range at the 1/4
       guard (listed as open).
     - no test
