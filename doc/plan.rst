FFT window tracker: specification
==================================

The FFT window tracker (``fwt``) buffers one symbol of each of eight
receive branches of a DVB-T 2K diversity receiver, hands each symbol to
the FFT array from a common window start, and moves that start once per
symbol so that the window holds the most channel energy. The channel
energy comes from the scattered pilots, which the block takes off the
FFT array's output as that output passes through on its way to the
diversity combiner.

The block is one hardened level in IHP SG13G2, clocked at 111 MHz, with
about 100,000 placed cells and 18 SRAM macros. Ports, registers and
port timing are in :doc:`interface`. This document covers the function,
the arithmetic, the schedule, the floorplan and the clocking.

We use these symbols throughout.

======== ============================================================
symbol   meaning
======== ============================================================
N        useful symbol length, 2048 samples
G        guard length in samples: 64, 128, 256 or 512 (GUARD 0-3)
Ns       symbol length with guard, N + G: 2112, 2176, 2304 or 2560
Gt       guard length in profile taps, 3G/2: 96, 192, 384 or 768
k        carrier number, 0-1704
m        pilot index, k = 3m, 0-568
l        symbol index; its scattered-pilot phase is l mod 4
R        running start, modulo 2048 samples (see `Tracking loop`_)
======== ============================================================

Data flow
---------

Samples of all eight branches arrive together on ``smp_data`` at
64/7 Msps, which is one sample every 12.14 core cycles. Each branch
buffer writes them into a ring in its 1024x64 SRAM.

Once the ring holds the 2048 samples from the next window start, the
window controller reads the window out of all eight buffers at one
sample per cycle. The FFT array transforms the eight windows and
returns the carriers on ``fft_in``. The block passes the bus through
two register stages to ``fft_out``. At the first stage the pilot tap
picks out the scattered pilots, strips their known sign, rotates them
to a common time axis and writes them, eight bits I and Q, back into
the eight buffers.

When the last scattered pilot of a symbol is stored, the sequencer
starts a refresh. Each butterfly engine loads its branch's 569 pilot
estimates into its 1024x32 IR memory, runs a 1024-point radix-2 IFFT in
place, and replaces each tap by its power. The merge adds the eight
power profiles into the merge memory MG. The search slides a window of
Gt taps over MG and finds the position with the most energy. The
tracking loop turns that position into a bounded step of the window
start, which the window controller applies from the next window it
begins.

Units
-----

=================== ====================== ======= ===============================================
unit                module                 count   job
=================== ====================== ======= ===============================================
branch buffer       ``fwt_branch_buffer``  8       ring, window read, pilot store, port arbiter
window controller   ``fwt_window_ctrl``    1       window starts, pending step, start queue feed
bus stages          ``fwt_bus_pipe``       1       the two register stages of ``fft_in``
pilot tap           ``fwt_pilot_tap``      1       pilot detect, sign strip, rotator, start queue
butterfly engine    ``fwt_engine``         ENGINES load, IFFT, tap power
twiddle store       ``fwt_twiddle``        1       256x32 table and its broadcast
merge               ``fwt_merge``          1       eight-way adder tree, MG writes, first sum
search              ``fwt_search``         1       sliding sum and arg-max
tracking loop       ``fwt_tracker``        1       PI loop, step bound, hold, running start
sequencer           ``fwt_sequencer``      1       refresh schedule, clock enables
register file       ``fwt_regs``           1       registers on ``core_clk``
register port       ``fwt_reg_port``       1       request/acknowledge side on ``reg_clk``
=================== ====================== ======= ===============================================

Every kit cell and macro sits behind a wrapper: ``fwt_sram_1024x64``,
``fwt_sram_1024x32``, ``fwt_sram_256x32``, ``fwt_clock_gate``,
``fwt_clock_mux``, ``fwt_sync`` and ``fwt_reset_sync``.

``ENGINES`` is the sizing parameter of ``fwt`` and takes 8 or 4. With 4,
engine e serves branch e on even refreshes and branch e + 4 on odd
ones, and owns both IR memories. The eight IR memories stay in both
cases.

Memories
--------

================ ========================== ===== ==========================================
memory           macro                      count contents
================ ========================== ===== ==========================================
BB0-BB7          RM_IHPSG13_1P_1024x64      8     sample ring and pilot estimates of one branch
IR0-IR7          RM_IHPSG13_1P_1024x32      8     one branch's taps, then its power profile
MG               RM_IHPSG13_1P_1024x32      1     merged power profile
TW               RM_IHPSG13_1P_256x32       1     twiddle table
================ ========================== ===== ==========================================

All are the kit's ``_c2_bm_bist`` macros, single port with a bit mask
and one cycle of read latency. ``A_DLY`` is tied to 1 and the BIST
inputs are tied off in the wrappers. Read data is registered at the
macro's pins with no logic in between.

A wrapper's read data holds from one read until the next read. A cycle
with a write or with no access leaves it unchanged. The wrappers
therefore drive ``A_REN`` low during a write, because the macro writes
through to its output when ``A_REN`` is high with ``A_WEN``.

Branch buffer map
~~~~~~~~~~~~~~~~~

=========== ============================================================
words       contents
=========== ============================================================
0-853       sample ring, 2,562 samples, three a word
854-996     pilot estimates, 569 pilots, four a word
997-1023    unused
=========== ============================================================

Ring position p (0-2561) is word p / 3, slot p mod 3, at bits
[20s+19:20s] of the word for slot s, with I in the upper ten bits and
Q in the lower ten. Bits [63:60] are written as zero. The ring is written
a whole word at a time, from a pack register that collects three samples.

Pilot m is word 854 + m / 4, slot m mod 4, at bits [16s+15:16s], with
I in the upper eight bits and Q in the lower eight. The scattered
pilots of symbol l are the carriers k = 3(l mod 4) + 12p, so they are
exactly slot l mod 4 of words 854 and upwards. The pilot tap writes one
slot with the bit mask and never reads first.

The four slots of a word come from four different symbols, so they may
have been taken with four different window starts. The pilot tap
therefore rotates each estimate to one common time axis before storing
it (`Pilot tap`_), and the profile is relative to that axis.

IR and MG memories
~~~~~~~~~~~~~~~~~~

IR word a holds a complex tap with I in [31:16] and Q in [15:0], both
signed, during the IFFT, and the unsigned 32-bit tap power after its
last stage. MG word t holds the merged power of tap t.

TW word k (0-255) holds the cosine in [31:16] and the sine in [15:0] of
2 pi k / 1024, signed, with full scale 32767. The host writes the table
through the register port while ``RUN`` is 0. The other three quarters
of the circle come from sign and swap.

Sizes
~~~~~

The ring must hold a window while it is read. A window begins once the
sample at its last position is written. The read takes 2048 cycles plus
a few of latency, during which at most 171 new samples arrive, so the
ring needs 2048 + 171 = 2,219 positions. A ring of 854 words gives 2,562.
The pilot area needs ceil(569 / 4) = 143 words. Both fit the 1024 words
with 27 to spare.

Pilot tap
---------

The pilot tap watches the first bus stage. A carrier is a scattered
pilot when the bus is valid, k <= 1704 and k mod 12 = 3 x phase. Its
estimate for branch b is formed in three steps.

Sign strip. The DVB-T reference sequence w_k has w_0 to w_10 equal to 1
and w_k = w_(k-9) xor w_(k-11) for k >= 11 (generator x^11 + x^2 + 1,
all ones at carrier 0). Where w_k is 1 the 12-bit I and Q are negated,
giving 13-bit values I0 and Q0. The pilot boost of 4/3 is not removed.

Rotation. The window of symbol l started R_l samples (modulo 2048)
after the common axis. Carrier k sits k - 852 spacings from the centre
of the band, so that start turned it by +2 pi (k - 852) R_l / 2048. The
pilot tap turns it back by the angle index

    a = ((852 - k) x R_l) mod 2048,  angle 2 pi a / 2048.

The rotator is a CORDIC, pipelined, shared by the eight branches one
after another, so a pilot occupies it for eight cycles:

1. x = 4 I0 and y = 4 Q0, 16-bit signed.
2. Quarter turns by a[10:9]: 0 keeps (x, y), 1 gives (-y, x), 2 gives
   (-x, -y), 3 gives (y, -x).
3. z = a[8:0] x 32, in units of 2^-16 of a turn, 17-bit signed.
4. Twelve iterations, i = 0 to 11. Where z >= 0: x' = x - (y >>> i),
   y' = y + (x >>> i), z' = z - T_i. Otherwise: x' = x + (y >>> i),
   y' = y - (x >>> i), z' = z + T_i. T_i = round(2^16 atan(2^-i) / 2 pi),
   which is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.
5. The estimate is I = sat8((x + 64) >>> 7) and Q = sat8((y + 64) >>> 7),
   where sat8 clips to -128 to 127.

The CORDIC gain of 1.647 is left in. It scales every estimate alike.

Capture. A pilot's eight branches are taken from the second bus stage
into a capture register, which feeds the rotator one branch a cycle.
The next pilot can be taken nine cycles after the one before. Pilots of
one symbol are at least twelve cycles apart, but where the FFT array
returns a symbol right after the one before, its first pilot comes four
cycles after the last pilot of that one (carrier 1704 then 3, or 1701
then 0). Such a pilot waits in a hold register and is taken five cycles
late, the pilot after it two cycles late, and the one after that on
time, so one hold entry is enough. Symbols are at least 1,705 cycles
apart, so the hold register is empty again long before the next
boundary.

Start queue. The FFT array returns symbols in the order in which they
were windowed, so the pilot tap keeps a queue of the running starts
R_l of the windows issued. The window controller pushes R_l when
window l begins. A symbol on the bus begins at its first scattered
pilot and ends at its last one (k = 1704, 1695, 1698 or 1701 for phase
0, 1, 2 or 3). The symbol takes the queue's head as R_l, and the head
is popped when the symbol ends. A symbol whose first pilot arrives
while the queue is empty is discarded whole: none of its pilots are
stored and it starts no refresh. This drops the symbols that the FFT
array still returns after an arm or a core reset (see `Start-up`_).
After an arm, the rest of a symbol cut by clearing RUN counts as a new
symbol, which finds the queue empty and is dropped.

When the pilot tap has written the last pilot of a symbol into all
eight buffers it sets the valid flag of slot l mod 4 and signals the
sequencer.

Refresh schedule
----------------

A refresh runs four phases back to back. The figures below are the
designed cycle counts, measured in the workload run and recorded in
the run records.

======== =============================================== ============= ===========
phase    work                                            cycles        memories
======== =============================================== ============= ===========
load     143 buffer reads, 569 IR writes, bit-reversed   about 580     BB, IR
IFFT     10 stages x 512 butterflies x 4 accesses        20,480 + 16   IR, TW
merge    1,024 reads of the eight IR, 1,024 MG writes    1,024 + 8     IR, MG
search   2 MG reads for each of 1,024 positions          2,048 + 2     MG
total    first load access to last profile read          about 24,160
======== =============================================== ============= ===========

Load. On the sequencer's start each buffer reads its words 854 to 996
through its own arbiter, at the lowest priority, and streams the
estimates to its engine one a cycle, in the order m = 0 to 568, as the
raw 16-bit slots. The stream is 18 nets a branch, because it must cross
two macro rows (see `Floorplan`_). The engine writes pilot m to IR
address bitrev10(m), as I = sext(I8) << 7 and Q = sext(Q8) << 7. A slot
whose valid flag was clear at the start of the load is written as zero.
The 455 addresses for m = 569 to 1023 are not written. Stage 0 of the
IFFT reads zero in their place, which saves 455 load cycles for the
pipeline latencies of the later phase changes. The engines' loads run
independently, and the IFFT starts when the last one has finished.

IFFT. Radix-2 decimation in time, in place, inputs in bit-reversed
order and outputs in natural order, all engines in lockstep on one
twiddle broadcast. Stage s (0-9), butterfly j (0-511):

* span h = 2^s, a = ((j >> s) << (s + 1)) | (j mod h), b = a + h
* twiddle index t = (j mod h) << (9 - s), W = cos + j sin of 2 pi t / 1024
* for t < 256, (C, S) = TW[t]; for t >= 256, (C, S) = (-S', C') with
  (C', S') = TW[t - 256] (-S' exact, so a sine of -32768 gives +32768)
* B x W with 16-bit products, each of I and Q rounded as
  (sum + 2^14) >>> 15
* A' = (A + BW + 1) >>> 1 and B' = (A - BW + 1) >>> 1, each part
  clipped to 16-bit signed
* in stage 0, an operand at an address a with bitrev10(a) >= 569 is zero
* in stage 9, A' and B' are written as their power I^2 + Q^2, 32-bit
  unsigned

Each butterfly takes four single-port accesses, read A, read B, write
A', write B'. The engines issue them as a steady pattern of two reads
and two writes every four cycles, where the writes belong to a
butterfly a few places earlier. Stage s + 1 first reads a word that
stage s wrote at least 2048 - 4h - L cycles before (h <= 256 and L the
pipeline latency in cycles), which is over 1,000 cycles, so the stages
follow each other with no gap. Only the end of stage 9 drains.

The engines begin their loads in the same cycle, and from the IFFT start
to the end of the read-out to the merge they run in lockstep. In every
cycle each engine is then in the same mode (IFFT, read-out or idle) as
engine 0, and it raises the last and done flags of its IFFT and the
last flag of its read-out in the same cycles.

The inputs are 15 bits at most (an 8-bit estimate shifted left by
seven), and every stage halves, so no intermediate value can exceed the
16-bit range. The clip is there only to define the result of
out-of-range twiddles.

Merge. For t = 0 to 1023, MG[t] = (sum over b of P_b[t]) >> 3, where
P_b is branch b's power profile, or zero while that profile is not
valid. As the words pass, the merge also sums MG[t] for the Gt taps
from q0 on (see `Search`_), which primes the first window sum.

Search. The search reads MG twice for each position and needs no gap
after the merge. It is described below.

The refresh ends with the last search read. ``win_refresh`` is high
from the cycle of the first load access to the cycle of the last MG
read. The search result then takes four cycles, the loop two and the
step's distribution to the window controller three, so the step is
committed at most nine cycles after ``win_refresh`` falls, and
``win_update`` pulses in that cycle.

A new trigger that arrives during a refresh is held, one deep, and
starts the next refresh when this one has committed its step. A second
trigger while one is held is lost and sets STATUS.OVERRUN.

Shortest trigger interval and step bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a 1/32 guard a symbol lasts 2,112 samples, or 25,641 cycles. The
trigger follows the last scattered pilot, which is carrier 1704 in
phase 0 and 1695 in phase 1, 9 carriers or 109 cycles apart when the
FFT array returns carriers at the sample rate. A window that moves
earlier by s samples brings the next trigger 12.14 s cycles earlier.
The step is therefore bounded to 64 samples, the shortest guard, and
the shortest interval between triggers is

    25,641 - 109 - 64 x 12.14 = 24,755 cycles.

A refresh with its commit takes about 24,170, so a refresh always ends
before the next trigger, with about 580 cycles to spare. The held
trigger is for irregular FFT array timing and is not used in normal
operation.

Search
------

Let c = (3R mod 2048) >> 1, the tap at which the loop's error is
zero, and q0 = (c + 512) mod 1024, the tap opposite it. The search
scans the positions q = q0 + n (mod 1024) for n = 0 to 1023, in that
order, so that a plateau near the current start is never split by the
scan's start.

    W_0 = sum of MG[q0 + i] for i = 0 to Gt - 1 (primed by the merge)
    W_n = W_(n-1) + MG[q0 + n + Gt - 1] - MG[q0 + n - 1]

all indices modulo 1024, W 42 bits unsigned. The result is the first
maximum in scan order (a later W_n replaces it only when strictly
greater): the position q* and the energy E* = W at q*.

Tracking loop
-------------

The running start R (11 bits) is the sum, modulo 2048, of every step
committed since the arm, so it is the window start, modulo 2048, that
the next window will have relative to window 0. The loop state is R,
the integrator I (16-bit signed) and the pending step at the window
controller.

After each search:

1. Hold when E* >> 10 < THRESHOLD, or when any IR profile is not
   valid. Then the step is 0 and I is unchanged.
2. Otherwise the error, in half taps, is
   e = (2q* - 3R) mod 2048, read as 11-bit signed (-1024 to 1023).
   e = 0 puts the Gt-tap window of most energy on the guard, from the
   window start to G samples after it.
3. I' = I + e, clipped to 16-bit signed.
4. u = (KP x e + KI x I' + 128) >>> 8, with KP and KI unsigned 8-bit.
5. step = u clipped to -L to L, where L = min(STEP_LIMIT, 64).
6. The integrator takes I' only when the step was not clipped
   (step = u). Otherwise I is unchanged, so a long pull-in at the step
   bound does not wind it up.
7. R' = (R + step) mod 2048, and the step is added to the pending step.

One half tap is one third of a sample, so KP = 43 gives a step of about
half the error. The 569 pilots fill only part of the 1024 taps, so a
single path has a main lobe and side lobes, and the Gt-tap sum is
largest with the path near the middle of the window. A single path
therefore settles with its useful part about G/2 samples after the
window start, within G/8 + 8 samples of G/2 (16, 24, 40 and 72 samples
for the four guards). The long guards allow the widest band because
their sums are nearly flat around the maximum.

The error is defined modulo 2048 half taps, that is modulo 682.7
samples, so it covers 341 samples either side of the point where it is
zero. That point lies anywhere in the settling band, so the loop pulls
in from starts that put the path within 341 - (G/8 + 8) samples of G/2
after the window start (325, 317, 301 and 269 samples for the four
guards). A start 683 samples away gives a profile that is aligned but
for one half tap, with about half the energy, and the loop cannot tell
it apart. The first start is therefore written by the receiver's
acquisition, which :doc:`integration` requires to put the first path's
useful part within that range of G/2 after window 0's start.

An IR profile is valid once it has been computed from a load at whose
start all four slot flags were set. With eight engines that is the
refresh after the fourth symbol (refresh 3, counting from 0 at the
arm). With four engines, odd refreshes serve branches 4 to 7, so those
are valid after refresh 3 and branches 0 to 3 one refresh later.

For a channel with several paths the loop places the G samples that
hold the most energy on the guard, with their energy centred near G/2
within the same band, so every path starts inside the guard when the
spread is at most G - 2(G/8 + 8) samples: 32, 80, 176 and 368. The
profile repeats every 682.7 samples, so at the 1/4 guard a path more
than 170.7 samples (682.7 - G) after the one before it can be taken for
an early path, and the loop may then leave it beyond the guard.

Window controller
-----------------

Window starts are absolute sample numbers, counted from the first
sample accepted after the arm (sample 0). Window 0 starts at WSTART.
Window l + 1 starts at

    A_(l+1) = A_l + Ns + P,

where P is the pending step at the moment window l + 1 begins. Window
l + 1 begins in the first cycle in which sample A_(l+1) + 2047 has been
accepted and written, and P is then cleared. A step committed in any
later cycle, including one during the window's read, waits for the
next window. So no window mixes two starts, and no step is lost or
applied twice.

Each window is read as 2048 samples of every branch in 2048 consecutive
cycles, from ring position A mod 2562 onwards, with ``win_first`` on
the first. The window reads have the highest priority at every buffer,
so all eight buffers read in lockstep. The window's running start
R_l = (sum of the pending steps cleared so far) mod 2048 is pushed to
the pilot tap's queue when the window begins.

Re-arm inside a window
~~~~~~~~~~~~~~~~~~~~~~

A host that re-arms without a wait (clear ``RUN``, write GUARD and
WSTART, set ``RUN``) can set ``RUN`` while a window that began before
the arm is still being read. That window is finished, whole and in
order, as the interface requires. From version 1.3 on, the arm still
acts for one cycle in every unit: sample 0 is the first sample accepted
after it, and WSTART and GUARD are taken once, at the arm. Only the
ring writes wait. While a window that began before the arm is still
being read, accepted samples are counted and move the write position on
from word 0, but they are not written. Writes resume with the first
sample accepted after that window's last select, which comes a few
cycles after its last ring read.

Versions 1.0 to 1.2 wrote the new samples at once, from ring word 0,
so where the old window's remaining reads passed word 0 they returned
the new samples, and that symbol went to the FFT array corrupted. The
integration notes give the wait that avoids the case on those parts.

============================================ ============================================
arm comes                                    outcome (1.3)
============================================ ============================================
between windows                              every sample from 0 on is written, as in 1.2
during a window's read, or between its       the window is read whole; the samples
begin and its first read                     accepted until its last select are counted
                                             but not written
during a read, with a WSTART write after it  the written value waits for the next arm;
                                             window 0 starts at the value taken at the arm
a second arm before the old window ends      the same rule, counted from the second arm
a second arm after window 0 has begun        window 0 is now the old window; the same rule
============================================ ============================================

A counted but unwritten sample can never be part of a window, so
window 0 must start beyond them. The longest span in which samples are
counted but not written runs from the cycle after the arm to the last
select of a window that began one cycle before it, 2,057 cycles. At the
specified rate of one valid in 12.14 cycles at most 170 samples arrive
in that span, so after a re-arm without the wait WSTART must be at least
170. A source that keeps its valids three cycles apart for a whole
window read, the closest the interface allows, can deliver 686, and
needs WSTART of at least 686. A host cannot see whether its arm falls
inside a read, so it keeps WSTART at or above the bound on every
re-arm made without the wait, and adds one symbol length (2048 + G) to
a smaller start.

The other users of the arm take it at once, as in 1.2, and cannot
disagree with the ring. ``RUN`` was 0 just before any arm, so the
sequencer is idle or has abandoned its refresh, and no trigger or step
is in flight. The register file's results and counts, the tracking loop
and the pilot tap's start queue are cleared by the arm. The old window
leaves after the arm, and when its carriers return from the FFT array
they find the start queue empty, so its pilots are dropped (see `Pilot
tap`_) and the loop never sees that symbol.

Branch buffer arbiter
~~~~~~~~~~~~~~~~~~~~~

Each buffer grants one access a cycle, in this priority:

1. window read (one every three cycles during a window)
2. pilot write (at most one every nine cycles)
3. ring write (one every 36 cycles on average)
4. load read

A request that loses waits in its own register. Window reads never
come in two cycles in a row, so a pilot write is served within two
cycles and a ring write, behind at most one window read and one pilot
write, within three. Both come at least nine cycles apart (a ring word
holds three samples, at least three cycles apart), so neither is ever
lost. The load reads get the remaining cycles, which is over half of
them even while a window is read.

Start-up
--------

Nothing after a reset or an arm depends on memory that has not been
written since:

* A window is read only from positions written after the arm, because
  window 0 begins only after sample WSTART + 2047 is written.
* The load writes zero for a slot whose valid flag is clear.
* The merge adds zero for a profile that is not valid.
* The loop holds until every profile is valid.

The arm (``RUN`` from 0 to 1) clears the ring position, the sample
count, the slot and profile flags, R, I, the pending step and the
start queue. The FFT array may still return symbols that were windowed
before the arm. It returns the first carrier of a symbol within 20,000
cycles of the cycle in which the last sample of its window leaves on
``win_data``, which :doc:`integration` states as a requirement. The last
window of the old arm leaves at most 2,070 cycles after the arm, since
it may still be read then (see `Re-arm inside a window`_), so every old
symbol has begun within 22,070 cycles of the arm. Window 0 begins after
at least 2048 samples, which the sample rate limit of :doc:`interface`
(at most 2,047 valids in any 22,500 cycles) puts more than 22,500
cycles after the arm, and the specified rate 24,860. So any old symbol
has begun, and is discarded, before the queue holds its first entry.

The same limit keeps the start queue's four entries enough. A symbol
ends before the next symbol's first carrier, which comes within 22,070
cycles of that next window's begin. Window l + 4 begins after 3 x Ns
more samples than window l + 1, which the limit spreads over more than
67,500 cycles, so symbol l has ended and left the queue by then.

Numbers that follow from the above, for a 1/32 guard: the first
window begins about 24,900 cycles after the arm, the loop can first
step after the refresh of the fourth symbol, and the first step
reaches a window about two symbols later.

Clocks, resets and modes
------------------------

=============== ================= ========== ==============================================
clock           port              period     domain
=============== ================= ========== ==============================================
``core_clk``    ``core_clk``      9.009 ns   everything but the register port's own side
``reg_clk``     ``reg_clk``       37.037 ns  ``fwt_reg_port``, asynchronous to ``core_clk``
``scan_clk0-3`` ``scan_clk[3:0]`` 40 ns      shift-clock groups 0-3 in test modes
=============== ================= ========== ==============================================

Each shift-clock group has a ``fwt_clock_mux`` at its root, which
selects ``core_clk`` when ``scan_mode`` is 0 and ``scan_clk[g]`` when it
is 1. A fifth mux selects ``reg_clk`` or ``scan_clk[3]`` for the register
port. In ``func`` the core clock therefore reaches its registers through
four muxes, and the tree is balanced as one clock.

============ ============================================================
group        units (group g is floorplan column g)
============ ============================================================
0            BB0, BB4, engines 0 and 4, bus stages, window controller
1            BB1, BB5, engines 1 and 5, pilot tap but its hold register
2            BB2, BB6, engines 2 and 6, merge, search, twiddle, the pilot
             tap's hold register
3            BB3, BB7, engines 3 and 7, tracking loop, sequencer,
             register file, register port
============ ============================================================

The assignment of the common units is checked against the measured
flop counts at synthesis, since each group must hold a quarter of the
flops within 10%.

Clock gates (``fwt_clock_gate`` on sg13g2_slgcp_1, test enable
``scan_en``) stop each engine outside the load, IFFT and merge phases,
and the merge and search outside the merge and search phases. The
sequencer enables a gate one cycle before the gated unit first acts.
The gates are open while the core reset is asserted, so every gated
register sees a clock edge during reset. That clears a register whose
reset was already low at power-up, as in gate-level simulation from a
random start.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Since version 1.2 every register group that holds most of the time has
a ``fwt_clock_gate`` of its own, whose enable is the group's load
condition: the written enable where the group has one, otherwise the
valid bit that travels with its data. A gate serves at least 8 flops
and sits below its group's clock mux, and inside an engine or the merge
it sits below that unit's gate. Test enable is ``scan_en``, so every
flop shifts, and in ``capture`` the gates follow their functional
enables. Each unit has a ``gates_open`` flop, set by the core reset and
cleared at the first edge after it, that opens all of its gates, so a
register without reset still sees clock edges during reset. A group
gated by a valid bit holds its last value where version 1.1 loaded
data that nothing used.

The windowed-sample path loads on its own valid or on the valid of the
stage before it (``window_sample``, the data stage and ``win_data``), so
each stage loads zero once after a window and ``win_data`` is zero
whenever ``win_valid`` is low.

These stay on their group clock: ``run``, ``arm``, ``tw_we`` and the
status flags (``arm`` and ``tw_we`` clear themselves, the flags are set
by the hardware), the bus stages (``fft_out`` is ``fft_in`` two cycles
later in every cycle), the register port's held words and
``read_data``, the synchronizers, the sequencer and loop state, the
port sample ``sample_input`` (its valid arrives 4.0 ns into the cycle)
and the SRAM clocks.

The table lists each gate, its flops in the synthesized netlist and its
load rate, the share of ``core_clk`` edges it passes on the workload run
(census of run 18, and of run 31 for ``u_gate_hold``, which the
workload opens only in reset). Rates below an engine gate include that gate's
0.721, and below the merge gate its 0.101.

============= ======================== ===== =========================================== ===== ======
unit          gate                     count enable                                      flops rate
============= ======================== ===== =========================================== ===== ======
branch buffer ``u_gate_aligned``           8 ``sample_valid`` (``smp_valid`` registered)    20 0.0824
branch buffer ``u_gate_pack_low``          8 ``ring_accept`` and ``ring_slot`` 0            20 0.0269
branch buffer ``u_gate_pack_high``         8 ``ring_accept`` and ``ring_slot`` 1            20 0.0269
branch buffer ``u_gate_ring``              8 ``ring_accept`` and ``ring_slot`` 2            70 0.0269
branch buffer ``u_gate_pilot``             8 pilot write for this branch                    28 0.0047
branch buffer ``u_gate_read``              8 a load or window read at the last edge         64 0.0289
branch buffer ``u_gate_stash``            16 ``load_returned`` into this entry              64 0.0024
branch buffer ``u_gate_send``              8 ``sending``                                    16 0.0186
branch buffer ``u_gate_window_word``       8 ``window_capture``                             60 0.0242
branch buffer ``u_gate_window_sample``     8 ``window_select`` or its own valid             20 0.0725
pilot tap     ``u_gate_entry``             4 start pushed into this queue entry             11 0.0001
pilot tap     ``u_gate_hold``              1 a pilot taken while the feed runs             228 0.0000
pilot tap     ``u_gate_capture_data``      1 a pilot loaded, or ``feed_active``            192 0.0418
pilot tap     ``u_gate_capture_tag``       1 a pilot loaded                                 36 0.0047
pilot tap     ``u_gate_angle``             1 ``capture_valid``                              25 0.0047
pilot tap     ``u_gate_stage_0``           1 ``feed_active``                                65 0.0372
pilot tap     ``u_gate_stage``            12 ``stage_valid`` of the stage before         36-65 0.0372
pilot tap     ``u_gate_output``            1 ``stage_valid`` of the last stage              32 0.0372
engine        ``u_gate_slot0``             8 IFFT and slot 0                                64 0.1671
engine        ``u_gate_slot2``             8 IFFT and slot 2                               162 0.1672
engine        ``u_gate_slot3``             8 IFFT and slot 3                                52 0.1672
engine        ``u_gate_power``             8 IFFT and slot 0 or 1                           32 0.3342
engine        ``u_gate_multiply``          8 IFFT                                          226 0.6684
engine        ``u_gate_write_data``        8 load, or IFFT and slot 1 or 2                  32 0.3530
engine        ``u_gate_ir``                8 an SRAM read at the last edge                  32 0.3526
merge         ``u_gate_power``             1 ``power_valid``                               256 0.0335
merge         ``u_gate_half``              1 ``power_valid_q``                              68 0.0335
twiddle       ``u_gate_port``              1 a read issue or ``tw_we``                      42 0.1677
twiddle       ``u_gate_read``              1 an SRAM read at the last edge                  32 0.1670
twiddle       ``u_gate_broadcast``         1 slot 1 after fresh read data                   33 0.1670
tracker       ``u_gate_decide``            1 ``search_done``                                70 0.0001
tracker       ``u_gate_gain``              1 ``decide_valid``                              104 0.0001
window        ``u_gate_position``          1 ``begin_window`` or ``prepare[3:0]``          122 0.0002
window        ``u_gate_step``              1 ``step_valid`` or ``step_stage_valid``         16 0.0001
window        ``u_gate_data_stage``        1 ``valid_delay[1]`` or ``valid_delay[2]``      160 0.0725
window        ``u_gate_win_data``          1 ``valid_delay[2]`` or ``win_valid``           160 0.0725
register file ``u_gate_settings``          1 a register write                               77 0.0008
register file ``u_gate_tw_word``           1 a TW_DATA write while stopped                  40 0.0008
register file ``u_gate_results``           1 ``arm`` or ``step_loaded``                     94 0.0001
============= ======================== ===== =========================================== ===== ======

The 180 register gates and the nine unit gates hold 12,280 of the
13,645 flops. Stage-0 operands of the IFFT beyond the last pilot are
replaced by zero, and since version 1.2 they are no longer read from
the engine's SRAM.

Modes: in ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift``
group g's clock rises at 10g ns of a 40 ns period, and in ``capture``
all four rise together. Scan flops, the 16 chains and the lockup latches
are added after the floorplan.

Resets
~~~~~~

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously
and released through a ``fwt_reset_sync`` in their own domain.
``scan_mode`` bypasses the synchronizers. What each reset does, and its
minimum length, is in :doc:`interface`.

Crossings
~~~~~~~~~

Only the register port crosses between clocks. The request and the
acknowledge cross as levels through two-flop ``fwt_sync`` stages, and
the address, write data, write flag and read data are held in
registers that have no reset and change only when a new transfer
starts, so they are stable whenever the other side samples them. The
level of ``core_rst_n`` also crosses into the register domain through a
two-flop ``fwt_sync``, so that the port accepts no transfer while the
core is in reset. Its assertion reaches the register port's flops only
through that synchronizer, so every flop there sees it at the same
``reg_clk`` edge.

Floorplan
---------

The outline is a 1.4:1 rectangle, long side east-west, at 64%
utilization of the core by cells and macros. The macros alone are
3.42 mm2. The plan assumed about 6.7 mm2 placed. At RTL freeze the
synthesized cells, counted at the size of their scan twins, were
1.43 mm2, so cells and macros came to 4.85 mm2, and at 64% and 1.4:1
the core came to 3,257.28 x 2,328.48 um on the site and row grid. The
die adds 32 sites and 4 rows on every side, so that the core's origin
stays on the Metal2 and Metal3 track grids, and measures 3,288 x
2,358.72 um (7.755 mm2).

The outline has been fixed since the freeze. The floorplan step takes
the core size as given and only checks that cells and macros fill no
more than 66% of it. After placement, the clock tree and repair, cells
and macros fill about 4.97 mm2, 65.5% of the core. The specification's
goal on the die area (7.69 to 7.93 mm2) is the die at 64% of that
placed area with the same aspect, and no denser than 66%.

The SRAMs keep all their pins on one long edge and block Metal1 to
Metal4. Metal5 runs east-west and TopMetal1 and TopMetal2 carry power,
so signals cross an SRAM row only east-west on Metal5, and north-south
only through the gaps between macros. The rows, from north to south:

========================= ================================ =========== ======================
row                       contents                         orientation pins face
========================= ================================ =========== ======================
R1, north edge            BB0, BB1, BB2, BB3, west to east R0          south, into band A
band A                    buffer control, pilot tap, bus   
                          stages, window controller
R2                        BB4, BB5, BB6, BB7               MX          north, into band A
R3, back to back with R2  IR0, IR1, TW, IR2, IR3           R0          south, into band B
band B                    engines, twiddle broadcast,
                          merge, search, tracking loop
R4                        IR4, IR5, MG, IR6, IR7           MX          north, into band B
band C, south edge        sequencer, registers, register
                          port, reset and clock roots
========================= ================================ =========== ======================

Column c holds BB c, BB c + 4, IR c, IR c + 4 and engines c and c + 4.
The north-south traffic (pilot loads, the step, sequencer controls,
clock and reset) runs in aligned gaps between the macros of R1 to R4.
The FFT bus runs through band A, entering on the west edge and leaving
on the east. Samples enter on the north edge, windowed samples leave on
the west edge, and the register port and test pins sit on the south
edge.

Power: VDD and VSS on Metal1 follow-pins, Metal5 straps across the
SRAMs' Metal4 supply pins, TopMetal1 straps north-south and TopMetal2
straps east-west. The supply enters through five taps a rail on
TopMetal2, at 15, 50 and 85% of the north edge and 30 and 70% of the
south edge. Signals use Metal1 to Metal5.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop must stay within 2% of the supply on each rail at 1.25
times the power of the sustained workload in ``func``, and at 1.25
times the shift power of the scan shift simulation in ``shift``.

The sustained workload is the bench run ``workload``. It drives all
eight branches at the full 64/7 Msps (one sample strobe every 777/64
core cycles on average) with the 1/32 guard. That is the peak draw,
because the shortest symbol starts a refresh most often and keeps the
engines, the merge and the search busiest. The sign-off command
simulates the routed netlist on this run for its power check, and our
functional IR run reads the activity of that simulation, pin by pin.
Both IR runs scale each cell's internal and switching power by 1.25,
feed each rail at its five taps and judge the worst pin against 2%.
In a chip the drop of the chip's grid adds to the block's, so the
integration notes give the share that the block uses.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made in the metal layers alone. They
stand in clusters of 20 cells, placed after global placement by
``flow/spares.tcl``:

========================== ===== =========================================
cell                       count share of the synthesized logic cells
========================== ===== =========================================
a22oi_1, a21oi_1           2, 1  AOI, 27%
inv_1                      2     inverters, 18%
nand2_1                    2     NAND2 with NAND2B, 12%
o21ai_1                    2     OAI, 11%
nor2_1                     2     NOR2 with NOR2B, 11%
xnor2_1, xor2_1            1, 1  XOR and XNOR, 10%
buf_2                      2     buffers, 7%
and2_1, or2_1              1, 1  1.5% and 1.4%
mux2_1                     1     none, kept for a select in a fix
sdfrbpq_1                  2     the design's scan flop with reset
========================== ===== =========================================

Each kind that a small fix needs gets one cell, and the eight that
remain go to the kinds in proportion to their share of the synthesized
netlist's 58,448 logic cells of these kinds (largest remainder), each
kind taking its most used drive strength. The shares are those of the
netlist at RTL freeze. Every input is tied low by one of the cluster's
seven sg13g2_tielo cells, at most eight inputs a tie, and every output
is open. A spare flop is therefore held in reset with its clock low,
and is on no chain and no clock tree. Cells are named
``spare_<cluster>_<cell>_<n>`` and the ties ``spare_<cluster>_tie_<n>``.

The script finds the logic area by its rows. Rows that cross the whole
core form bands A, B and C, and the other row rectangles are the gaps
between the SRAMs of R3 and R4, where the placer also puts engine
logic. The channels between the branch buffers, marked by their soft
blockages, take no spares. Each rectangle is split into the fewest grid
cells whose half diagonal is at most 210 um, with a cluster at the
centre of each. That gives 62 clusters, 18 in band A, 18 in band B, 9
in band C and 17 in the gaps, or 1,240 spare cells and 434 ties. The
reach, not the share, sets the count, so the spares come to 1.62% of
the 76,550 logic cells of the gated layout rather than 1%. Logic spares and ties are
``dont_touch``, so repair and resizing keep them. The spare flops are
left free, because a ``dont_touch`` flop stops the clock tree builder.

The final layout must hold every cluster complete with its ties, and
every logic cell outside the channels within 220 um of a cluster's
centre (``make check-spares``). ``spares/spare_map.csv`` lists each
cluster's position and cells.

Timing budgets
--------------

* Period 9.009 ns, setup uncertainty 0.27 ns, hold uncertainty 0.05 ns,
  5% OCV, at slow_1p08V_125C for setup and at every corner for hold.
* SRAM read: clock to A_DOUT is 7.27-7.5 ns at the slow corner, which
  leaves about 0.6 ns before skew. Read data is registered at the
  macro's pins.
* SRAM inputs need up to 0.93 ns of hold at slow and 0.41 ns at fast.
  The SRAMs' own clock pins are clocked early, by about 0.8 ns at slow,
  and the flops that launch into them stay on the regular tree, so the
  inputs' negative setup absorbs the offset and the read path gains it.
* Logic between registers is at most about 6.5 ns at slow after
  synthesis, which leaves room for the scan mux, OCV, uncertainty and
  clock gating. Multipliers are pipelined.
* Ports are timed against the mean clock arrival at their registers.
  The skew target between the registers of one clock is 0.3 ns at every
  corner. A port register may lie at most 0.15 ns from the mean
  arrival. The chip plans its tree with the block's mean insertion
  delay, so a path between the ports of two blocks sees the offsets of
  both ends, and two offsets of 0.15 ns in opposite directions add up
  to the 0.3 ns that the block's own paths are allowed.

RTL freeze
----------

The RTL was frozen at commit 23e8e7b: the first full pass through
routing, GDS and sign-off in every mode called for no change of
function. Commit 62970e0 then made the pilot tap's valid pipeline a
packed vector, with the same function, so that sign-off's rtl check
pairs its registers, and versions 1.0 and 1.1 carry that RTL. It was
opened once more for release 1.2, with the power report of the 1.1
release run as its reason (128.2 mW on the workload, most of it in the
clock pins of registers that hold), for the register clock gates alone.
It is frozen again at commit 592bef0, the last change to ``rtl/``. The
review of the change and the layout after it called for no further RTL
change. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.
