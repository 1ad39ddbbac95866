Integration notes
=================

``fwt`` sits between the front-end resamplers, the FFT array and the
diversity combiner. It is one hardened block with 18 SRAM macros,
clocked by ``core_clk`` at 111 MHz and ``reg_clk`` at 27 MHz, which are
asynchronous to each other.

What the block needs from its neighbours
----------------------------------------

* The resamplers deliver a sample of all eight branches with one
  ``smp_valid``, at 64/7 Msps, with valids at least three cycles apart
  and at most 2,047 valids in any 22,500 ``core_clk`` cycles.
* The FFT array returns the carriers of each window in increasing
  order, at most one a cycle, and the windows in the order in which they
  left. It returns the first carrier of a symbol within 20,000 cycles
  of the cycle in which the last sample of its window leaves on
  ``win_data``. The phase field carries the
  symbol's scattered-pilot phase (l mod 4).
* The receiver's acquisition writes the first window start (WSTART)
  relative to the first sample after the arm, and must place it so that
  the first path's useful part starts within 341 - (G/8 + 8) samples
  of G/2 after it (325, 317, 301 and 269 samples for the guards 1/32,
  1/16, 1/8 and 1/4), because the loop settles a single path anywhere
  within G/8 + 8 samples of G/2. A start 683 samples off
  gives a profile that the loop cannot tell from the right one, and it
  will stay there.
* The host writes the twiddle table (256 words) while ``RUN`` is 0,
  after power-up and after every core reset, before the arm. A guard
  change is a new arm: clear ``RUN``, write GUARD and WSTART, set ``RUN``.
* On parts of versions 1.0 to 1.2, wait at least 2,100 ``core_clk``
  cycles (19 us, one window read) between clearing and setting ``RUN``.
  Without the wait, about 8% of re-arms set ``RUN`` while a window is
  read, and that window reaches the FFT array with some of its samples
  replaced by the new arm's. Version 1.3 finishes the window whole, and
  needs no wait when WSTART is at least 170 (see :doc:`plan`, Re-arm
  inside a window). The wait is harmless on 1.3.
* Both resets are held low for at least four ``reg_clk`` periods.

Start-up sequence
-----------------

1. Release both resets.
2. Write TW_ADDR = 0 and the 256 twiddle words through TW_DATA.
3. Write GUARD, WSTART, GAIN, LIMIT and THRESHOLD.
4. Write CTRL = 1, and start or keep the sample stream. Sample 0 is the
   first valid sample after the write has been acknowledged or, if
   samples already flow, the first one after the core performed it.
5. Window 0 begins once sample WSTART + 2047 has arrived. The loop first
   steps after the refresh of the fourth symbol, and that step reaches a
   window about two symbols later.

Outline and pins
----------------

The block is a 3,288 x 2,358.72 um rectangle (7.755 mm2), long side
east-west, with its origin at the lower left. The core sits 15.36 um
inside the west and east edges and 15.12 um inside the north and south
edges. Every pin is a 0.3 x 1 um rectangle at the die edge.
Neighbouring pins alternate between two layers, so each layer carries
every second pin.

===== ======================================= ================ ===================
edge  ports, in order                         layers           span (um)
===== ======================================= ================ ===================
west  ``win_valid``, ``win_first``,           Metal3, Metal5   y 1,616.6-1,785.8
      ``win_data[159:0]``, ``win_refresh``,
      ``win_update``
west  ``fft_in[205:0]``                       Metal3, Metal5   y 1,786.7-1,993.3
east  ``fft_out[205:0]``, level with          Metal3, Metal5   y 1,786.7-1,993.3
      ``fft_in``
north ``smp_data[159:0]``, ``smp_valid``      Metal2, Metal4   x 800.6-2,487.4
      at x 1,644.0
south ``reg_req``, ``reg_we``,                Metal2, Metal4   x 1,459.7-1,598.0
      ``reg_addr``, ``reg_wdata``,
      ``reg_rdata``, ``reg_ack``
south ``reg_rst_n``, ``reg_clk``,             Metal4           x 1,621.0-1,667.0
      ``core_clk``, ``core_rst_n``
south ``scan_mode``, ``scan_en``,             Metal2, Metal4   x 1,690.1-1,761.1
      ``scan_clk[3:0]``, ``scan_in[15:0]``,
      ``scan_out[15:0]``
===== ======================================= ================ ===================

The exact positions are in the abstract, ``views/fwt.lef``.

Keep-outs
---------

The abstract obstructs Metal1 to Metal5, TopMetal1 and TopMetal2 over
the whole block, apart from the supply taps, so the chip routes nothing
across it. The block's TopMetal2 straps are 10 um wide and run
east-west, and they end 15.36 um inside the west and east edges. The
outermost straps lie 22.6 um inside the south edge and 26.1 um inside
the north edge. The kit's TM2.bR rule asks for 5 um between TopMetal2
lines that run side by side for over 50 um where one is wider than
5 um. A chip line outside the block therefore keeps that distance
without further care.

Because the abstract is closed, the chip's fill must stay off the
block. The block's GDS holds its own fill and decap cells, and the
whole die meets the kit's density rules alone (Activ 38.9%, Metal1 to
Metal5 41 to 48%, TopMetal1 and TopMetal2 39%, from the density report
of run 20). The kit's extra rules, its maximal deck with the fill rules
included, found no marker in the block (run 22, on the 1.2 release
GDS).

Supply
------

VDD and VSS enter only through five taps a rail, each a 10 um square on
the outermost TopMetal2 strap of its rail, at 15, 50 and 85% of the
north edge and 30 and 70% of the south edge. The abstract's supply pins
are these squares and nothing else, and the chip's supply must land on
them from its own straps or pad openings. A join to the squares has not
been tried at a chip level.

==== ======== =================================================
rail strap y  tap centres x (um)
==== ======== =================================================
VDD  2,302.62 493.2, 1,644.0, 2,794.8 (north)
VDD  52.62    986.4, 2,301.6 (south)
VSS  2,327.62 493.2, 1,644.0, 2,794.8 (north)
VSS  27.62    986.4, 2,301.6 (south)
==== ======== =================================================

The specification allows 2% of the supply per rail at 1.25 times the
power of the sustained workload and of the scan shift. The block's own
drop, with ideal sources at the taps, is given in the table, from run
20. The chip grid's drop to the taps adds to it, so the grid must hold
its own share within the rest of the 2%.

===== ============== ============= =============== ==================
mode  power (1.25x)  VDD drop      VSS drop        left for the grid
===== ============== ============= =============== ==================
func  110.2 mW       0.935%        0.724%          1.06%
shift 71.5 mW        0.345%        0.307%          1.65%
===== ============== ============= =============== ==================

Clocks
------

``core_clk`` and ``reg_clk`` enter on the south edge. They are
asynchronous to each other. Each reaches its registers through a
``fwt_clock_mux`` at the root of its group and a balanced tree. The
SRAMs' clock pins sit on an early branch, about 0.8 ns ahead of the
registers at slow, so that the SRAM inputs' hold is met by the inputs'
negative setup. The insertion delays below run from the clock port to
the register clock pins, as the flow's clock report on the final layout
gives them.

========= ====== ======= ======= ======= ============ ========================
clock     corner minimum mean    maximum port regs    SRAMs ahead of the mean
========= ====== ======= ======= ======= ============ ========================
core_clk  slow   2.386   2.532   2.645   within 0.120  0.636-1.041
core_clk  typ    1.554   1.640   1.699   within 0.075  0.412-0.667
core_clk  fast   0.929   0.982   1.010   within 0.040  0.239-0.386
reg_clk   slow   3.011   3.012   3.013   within 0.001  \-
reg_clk   typ    1.900   1.901   1.902   within 0.001  \-
reg_clk   fast   1.161   1.162   1.163   within 0.001  \-
========= ====== ======= ======= ======= ============ ========================

All figures are in ns. The chip should balance ``core_clk`` at the
block's port against the rest of its tree with the mean insertion delay
of the corner. The register port's crossing needs no relation between
the two clocks.

Port timing
-----------

Each port's budget, driver and load are in :doc:`interface` (Port
timing), against the mean clock arrival at the port's registers. The
Liberty models ``views/fwt_slow.lib``, ``fwt_typ.lib`` and
``fwt_fast.lib`` give the same ports in ``func`` as arcs from the
block's clock pins: setup and hold for 424 inputs and clock-to-output
for 419 outputs. ``make views-check`` times each model in a wrapper with
the budgets and compares every port with flat timing of the routed
netlist at the same corner. Worst port slacks agree within 10 ps. The
largest difference is 60 ps at slow, on ``scan_in[7]``, whose long wire
the model lumps into its pin capacitance.

========= ================= =================
corner    worst setup (ns)  worst hold (ns)
          flat / model      flat / model
========= ================= =================
slow      2.167 / 2.173     0.240 / 0.248
typ       2.926 / 2.927     0.130 / 0.132
fast      3.386 / 3.381     0.070 / 0.065
========= ================= =================

The ``core_rst_n`` arcs are written from flat timing, as the reset's
arrival and recovery at its synchronizers without clock latency, and
``make views-check`` fails where one lets the reset arrive over 5 ps
later than flat timing does at any corner. ``scan_mode`` and
``scan_en`` have no arcs, since they are held at 0 in ``func``. The
test modes are timed by their own constraints, with 10 ns budgets on
every port.

Resets
------

Both resets are active low, asserted asynchronously and released
through a synchronizer in their own domain. Each must be held low for
at least four ``reg_clk`` periods and at least 17 ``core_clk`` periods
(148.2 ns at the rated clocks), which
outlasts the other side's synchronizer and the access it may be
completing.

* ``core_rst_n`` alone resets the core: ``RUN`` goes to 0, no window,
  refresh or pilot capture runs, and the memories count as unwritten.
  The window outputs are 0 while it is low. The register port sees the
  reset through a two-flop synchronizer: it accepts no request and
  raises no ``reg_ack`` from the third ``reg_clk`` edge after
  ``core_rst_n`` falls to the second after it rises. A transfer
  acknowledged before that edge was performed before the reset; a
  request still pending then is performed once the core is out of
  reset. The host must then reload the twiddle table and arm
  again.
* ``reg_rst_n`` alone lowers ``reg_ack`` and the register side's request.
  The core keeps running. A transfer in flight may or may not take
  effect, and it is not acknowledged.
* The port accepts its first request once both resets have ended.

FFT array
---------

The FFT array must return the carriers of each window in increasing
order, at most one a cycle, and the windows in the order in which they
left, with the first carrier of a symbol within 20,000 ``core_clk``
cycles of the cycle in which the last sample of its window leaves on
``win_data``. A symbol whose first pilot
finds no window start queued is discarded whole, which is what happens
to symbols still in the array after a core reset. ``fft_out`` is
``fft_in`` two cycles later, through two register stages in the block.

Scan
----

In test, ``scan_mode`` is 1 and static. It selects ``scan_clk[g]`` at
the root of clock group g and bypasses the reset synchronizers.
``scan_en`` selects shift. In ``shift`` the tester raises group g's clock
at 10g ns of a 40 ns period; in ``capture`` the four clocks rise
together. There are 16 chains from ``scan_in[c]`` to ``scan_out[c]``.
Where a chain passes from group g to group g + 1 a lockup latch
(sg13g2_dllrq_1, named ``scan_lockup_*``) on the launching group's clock
holds the bit for half a period. No chain crosses the other way.

======== ====== ======================= ==================
chains   flops  groups                  lockup latch
======== ====== ======================= ==================
0-3      853    0                       \-
4        853    0 (94), then 1 (759)    after flop 93
5-7      853    1                       \-
8        853    1 (325), then 2 (528)   after flop 324
9-11     853    2                       \-
12       853    2 (335), then 3 (518)   after flop 334
13-15    852    3                       \-
======== ====== ======================= ==================

Each ``scan_in`` and ``scan_out`` is budgeted against the shift clock of
the group that holds its chain's first or last flop, so ``scan_in[4]``,
``scan_in[8]`` and ``scan_in[12]`` go with ``scan_clk0``, ``scan_clk1``
and ``scan_clk2``, and ``scan_out[4]``, ``scan_out[8]`` and
``scan_out[12]`` with the next group's clock.

Group sizes are 3,506, 3,643, 3,422 and 3,074 flops. The full chain
and group description, flop by flop in shift order, is
``doc/scan_chains.json``, which ``make scan-description`` writes from the
stitcher's output.

Spare cells and metal-only changes
----------------------------------

The layout holds 62 clusters of spare cells for fixes after tape-out,
with 1,240 spare cells and 434 tie cells in all. Each cluster holds two
each of inv_1, buf_2, nand2_1, nor2_1, a22oi_1, o21ai_1 and sdfrbpq_1,
and one each of a21oi_1, xnor2_1, xor2_1, and2_1, or2_1 and mux2_1, with
seven sg13g2_tielo cells that hold every input low. Outputs are open.
``spares/spare_map.csv`` gives each cluster's centre and cells, and is
written by ``make spare-map`` from the final layout. Every logic cell
outside the channels lies within 220 um of a cluster's centre (206.5 um
at most). The 247 logic cells in the channels, mostly the input buffers
of the north edge, lie up to 453.5 um from one, since the channels take
no spares. The spares come to 1.60% of the 77,337 logic cells. No spare
is used; the map's ``used`` column names those that a metal-only change
connects.

A metal-only change uses the spares as follows:

* Choose the cells from the nearest clusters in the map, and keep the
  wires short. A net that crosses an SRAM row runs east-west on Metal5
  or through the gaps between the macros.
* For each spare input that the change uses, disconnect it from its tie
  net and connect it to the new driver. Unused inputs of a used cell
  stay on their tie. The clusters hold no tie-high cell, so an input
  that must be high takes the output of a spare inverter whose input
  stays tied.
* A spare flop is sdfrbpq_1 with its clock, reset, data and scan inputs
  tied low. To use it, connect ``CLK`` to a leaf net of the clock tree
  near it and ``RESET_B`` to the reset of the registers that it joins,
  and tie ``SCE`` low. It stays off the scan chains, so a flop added this
  way is not scanned and lowers the coverage a little.
* Route the nets whose pins changed in a scratch layout made from the
  final DEF, with every other net held as special wiring and the router
  kept to Metal1 to Metal3, and splice their wiring into a copy of the
  DEF. A kept net that gains a load keeps its wiring and gains a branch
  from its pin nearest to the load. Routed again on the database, the
  nets would move their neighbours and lose their Metal4 and Metal5
  shapes. Then extract, time every mode and corner, and run the full
  sign-off on the changed layout. ``eco/metal_fix.py`` does this for
  1.3, where only Metal1 to Metal3 and Via1 and Via2 change.
