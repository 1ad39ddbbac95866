Interface
=========

This is what is seen at the ports and registers of ``fwt``. It is
written to be verified from, together with the arithmetic and schedule
in :doc:`plan`. All signals are active high unless their name ends in
``_n``. Every port is a scalar or a packed vector.

Ports
-----

================= ===== ===== ========== ======== ===============================================
port              dir   width clock      edge     meaning
================= ===== ===== ========== ======== ===============================================
``core_clk``      in    1                south    core clock, 111 MHz
``core_rst_n``    in    1     async      south    core reset
``reg_clk``       in    1                south    register port clock, 27 MHz
``reg_rst_n``     in    1     async      south    register port reset
``smp_valid``     in    1     core_clk   north    a sample of every branch is on ``smp_data``
``smp_data``      in    160   core_clk   north    branch b at [20b+19:20b], I in the upper ten bits
``win_valid``     out   1     core_clk   west     a windowed sample of every branch is on ``win_data``
``win_first``     out   1     core_clk   west     first sample of a window
``win_data``      out   160   core_clk   west     branch b at [20b+19:20b], as ``smp_data``
``win_refresh``   out   1     core_clk   west     a refresh is running
``win_update``    out   1     core_clk   west     a step was committed to the window controller
``fft_in``        in    206   core_clk   west     FFT array output
``fft_out``       out   206   core_clk   east     ``fft_in`` two cycles later, unchanged
``reg_req``       in    1     reg_clk    south    transfer request
``reg_we``        in    1     reg_clk    south    1 for a write
``reg_addr``      in    6     reg_clk    south    register word address
``reg_wdata``     in    32    reg_clk    south    write data
``reg_rdata``     out   32    reg_clk    south    read data, valid while ``reg_ack`` is high after a read
``reg_ack``       out   1     reg_clk    south    transfer acknowledge
``scan_mode``     in    1     static     south    test mode: scan clocks and reset bypass
``scan_en``       in    1     scan_clk   south    scan shift enable
``scan_clk``      in    4     \-         south    shift clocks of groups 0-3
``scan_in``       in    16    scan_clk   south    chain inputs
``scan_out``      out   16    scan_clk   south    chain outputs
================= ===== ===== ========== ======== ===============================================

Samples and windows
-------------------

A sample of all eight branches is accepted in each cycle in which
``smp_valid`` is high, ``RUN`` is 1 and the core is out of reset. The
specified rate is 64/7 Msps, about one valid in 12.14 cycles. Valids
must be at least three cycles apart, and at most 2,047 may come in any
22,500 cycles (the specified rate gives 1,853), so spacings of three
cycles are allowed in bursts. The limit keeps the start of window 0
after the last symbol that the FFT array returns for the arm before,
and at most four windows waiting for their symbols (see :doc:`plan`,
Start-up). Samples are numbered from 0, the first accepted after the
arm.

A window is 2048 samples of every branch, in 2048 consecutive cycles
with ``win_valid`` high, ``win_first`` high on the first, and the
samples in the order in which they arrived. ``win_valid`` is low
between windows and ``win_data`` is then 0. Window l starts at sample
A_l as given in :doc:`plan` (Window controller), and window 0 at
``WSTART``. ``win_first`` comes exactly 21 cycles after the cycle in
which the sample that completes the window's last ring word is on
``smp_data`` (the ring is written three samples at a time, so a window
can wait for up to two later samples). A window whose start a negative
step moves onto samples already written begins at that step's commit
instead, and its ``win_first`` comes 15 cycles after the ``win_update``.
Either way a window leaves well before the ring reuses any of its
positions.

``win_refresh`` is high from the first load access of a refresh to its
last profile read. When no refresh runs, it rises exactly 32 cycles
after the cycle in which a symbol's last scattered pilot is on
``fft_in``. A trigger held during a refresh starts its refresh, and
``win_refresh`` rises, exactly 2 cycles after that refresh's
``win_update``. ``win_update`` is high for one cycle for each refresh
that completes, when its step (zero while the loop holds) is added to
the pending step. These two ports give the throughput figures:

* refresh cycles: the number of rising ``core_clk`` edges at which
  ``win_refresh`` is high, for one refresh
* offset cycles: the number of rising edges from the first one at
  which ``win_refresh`` is low again to the one at which ``win_update``
  is high, counting that last edge and not the first, so a pulse in
  the cycle right after the fall counts 1

The limits are 24,576 refresh cycles and 9 offset cycles.

FFT bus
-------

============ ========= ===================================================
bits         field     meaning
============ ========= ===================================================
205          valid     a carrier is on the bus
204:203      phase     scattered-pilot phase of the symbol, l mod 4
202:192      carrier   carrier number k, 0-1704
191:0        data      branch b at [24b+23:24b], 12-bit I in the upper half
============ ========= ===================================================

The FFT array returns each symbol's carriers in increasing order, at
most one a cycle, and symbols in the order in which their windows
left. It returns the first carrier of a symbol within 20,000 cycles of
the cycle in which the last sample of its window leaves on ``win_data``.
Every field passes to ``fft_out`` two
cycles later unchanged, with ``fft_out[205]`` held low while the core
is in reset.

Register map
------------

Registers are 32 bits wide at word addresses. Unlisted bits and
addresses read as zero and ignore writes.

======= ============ ====== ========================================================== ===========
address name         access fields                                                     reset
======= ============ ====== ========================================================== ===========
0x00    CTRL         RW     [0] RUN                                                    0
0x01    GUARD        RW     [1:0] guard: 0 1/32, 1 1/16, 2 1/8, 3 1/4                  0
0x02    WSTART       RW     [11:0] start of window 0, in samples                       0
0x03    GAIN         RW     [7:0] KP, [15:8] KI                                        0x0000022B
0x04    LIMIT        RW     [6:0] STEP_LIMIT, values over 64 act as 64                 64
0x05    THRESHOLD    RW     [31:0] hold when E* >> 10 is below                         0
0x06    TW_ADDR      RW     [7:0] next twiddle word                                    0
0x07    TW_DATA      W      [31:16] cosine, [15:0] sine; writes TW[TW_ADDR] and        \-
                            increments TW_ADDR; ignored while RUN is 1; reads 0
0x08    STATUS       R/W    [0] RUN as in effect, [1] a window has begun since the     0
                            arm, [5:2] slot flags, [6] all profiles valid, [7]
                            refresh running, as ``win_refresh`` one cycle earlier,
                            [8] last decision held, [9] OVERRUN, [10] TW_ERROR.
                            A write of any value clears 9 and 10. The arm leaves
                            them.
0x09    PEAK         R      [9:0] q*, [31:16] refreshes completed since the arm        0
0x0A    ENERGY       R      [31:0] E* >> 10                                            0
0x0B    STEP         R      [7:0] last step, signed; [26:16] running start R           0
0x0C    INTEGRATOR   R      [15:0] I, signed                                           0
0x0D    WINDOWS      R      [15:0] windows begun since the arm                         0
======= ============ ====== ========================================================== ===========

``GUARD`` and ``WSTART`` take effect at the arm, the write that sets
``RUN`` from 0 to 1. Writes to them while ``RUN`` is 1 are kept for the
next arm. ``GAIN``, ``LIMIT`` and ``THRESHOLD`` take effect at the next
loop decision. PEAK, ENERGY, STEP and INTEGRATOR change together, in the
cycle in which ``win_update`` is high.

Clearing ``RUN`` stops sample acceptance, pilot capture and new windows
at once. A window being read is finished. A refresh in progress is
abandoned, ``win_refresh`` falls and no ``win_update`` follows.
Whether a refresh whose ``win_refresh`` has already fallen still gives
its ``win_update`` is free.

A window being read is also finished when ``RUN`` is set again before
it ends. Samples that arrive until its end are counted from 0 but not
stored, so after such a re-arm WSTART must be at least 170 at the
specified sample rate (686 where valids come three cycles apart for a
whole window read), as :doc:`plan` (Re-arm inside a window) derives.
Versions 1.0 to 1.2 corrupt that window instead, and need the wait that
:doc:`integration` gives.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``. The host drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds all four until it sees ``reg_ack``. The block performs the access
in the core domain and raises ``reg_ack``, with ``reg_rdata`` valid for a
read. The host then lowers ``reg_req``, and the block lowers ``reg_ack``
before it accepts the next request. ``reg_rdata`` is 0 while
``reg_ack`` is low. At the rated clocks ``reg_ack`` rises 3 to 5
``reg_clk`` cycles after the first edge at which ``reg_req`` is high (3
once the previous transfer ended at least 3 cycles before), and at most
7 for a request raised as a reset ends.

Resets
------

Both resets are asserted asynchronously and released through a
synchronizer in their own domain. Each must be held low for at least
four ``reg_clk`` periods and at least 17 ``core_clk`` periods (148.2 ns at
the rated clocks). That outlasts the other side's two-flop synchronizer
and the access it may be completing.

``core_rst_n`` alone resets every core register to the values above, so
``RUN`` is 0, no window, refresh or pilot capture runs, and the memory
contents count as unwritten. ``win_valid``, ``win_first``,
``win_refresh``, ``win_update`` and ``fft_out[205]`` are 0 while it is
asserted. The register port sees the core's reset through a two-flop
synchronizer on ``reg_clk``, in both directions, and changes ``reg_ack``
and ``reg_rdata`` only at rising ``reg_clk`` edges (``reg_rst_n`` aside).
It may still accept a request and raise ``reg_ack`` at the first and
second rising edges after ``core_rst_n`` falls. From the third edge
after the fall to the second edge after ``core_rst_n`` rises, it accepts
no request and raises no ``reg_ack``. A transfer acknowledged before the
third edge was performed before the reset asserted, is not performed
again, and its ``reg_ack`` stays high until the host lowers ``reg_req``.
A request not yet acknowledged at the third edge is performed once the
core is out of reset, and then acknowledged. If the core had already
performed it, it is performed a second time, on the reset registers.

``reg_rst_n`` alone lowers ``reg_ack`` and the request held on the
register side. The core keeps running with its registers unchanged. A
transfer in flight may or may not have taken effect, and it is not
acknowledged. Once the reset ends, the next request is accepted when
the core has seen the old one end.

Both resets together reset both sides; the port accepts its first
request once both have ended.

No port accepts a transfer while the logic behind it is in reset:
samples, carriers and register requests are ignored or held until the
reset has ended.

Where requests meet
-------------------

=========================================== =================================================================
case                                        outcome
=========================================== =================================================================
pilot write and load read on one            The arbiter serves the pilot write first. The load reads whichever
buffer word                                 value the word holds when its read is granted. Both values are on
                                            the common time axis, so the order is free. Where the FFT array
                                            returns the next symbol at once, the load can meet that symbol's
                                            pilot writes.
ring write and window read                  Never on one word. The window's words are all written before it
                                            begins, and the ring is 170 words longer than the longest window.
ring write, pilot write and load read in    Served in the order window read, pilot write, ring write, load
one cycle on one buffer                     read. Each waits in its own register and none is lost.
twiddle write during a refresh              A refresh runs only while RUN is 1, when twiddle writes are
                                            ignored and set STATUS.TW_ERROR.
register read while a result changes        The read returns the register as it is in the cycle in which the
                                            core performs the access. A set of PEAK, ENERGY, STEP and
                                            INTEGRATOR is coherent if PEAK[31:16] is equal before and after.
step commit in the cycle a window begins    The window begins with the pending step as it was; the new step
                                            waits for the next window.
trigger during a refresh                    Held one deep, and starts the next refresh after this one's
                                            commit. A second one is lost and sets STATUS.OVERRUN.
symbol returned while the start queue is    Discarded whole (see :doc:`plan`, Start-up).
empty
request in the first cycle after a reset    Accepted once the port's own synchronized reset and its view of
ends                                        the core's reset have both ended, and then performed normally.
GUARD or WSTART written while RUN is 1      Stored, used at the next arm.
=========================================== =================================================================

Port timing
-----------

Budgets are against the mean clock arrival at the port's registers.
Every input is driven by sg13g2_buf_4, every output loads 20 fF.

============================== ======================= ====================================
ports                          ``func``                ``shift`` and ``capture``
============================== ======================= ====================================
``smp_valid``, ``smp_data``    input 4.0 ns            10 ns in and out, against the shift
``fft_in``                     input 3.2 ns            clock of the group that holds the
``win_*``                      output 3.6 ns           port's register
``fft_out``                    output 4.5 ns
``reg_*``                      15 ns in and out,
                               against ``reg_clk``
``scan_*``                     4.5 ns in and out
============================== ======================= ====================================

In ``func``, ``scan_mode`` and ``scan_en`` are 0 by case analysis.
