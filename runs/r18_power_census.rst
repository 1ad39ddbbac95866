Run 18: where the 1.1 power goes, and the register census
=========================================================

Version 1.1 draws 128.17 mW on the workload at typ (run 16). Before the
RTL was opened for release 1.2 we broke that figure down by unit and by
kind, checked that sign-off charges a gated clock net at its enable's
rate, and counted how often each register group loads on the workload.
The breakdown is ``make power-breakdown`` (``scripts/power_breakdown.py``)
on run 16's per-instance power and final netlist. The census is ``make
census``: the bench's workload run with a counter bound to every clock
gate (``tests/census.sh``), joined with the flops on each gate's clock
in the synthesized netlist (``scripts/census.py``).

Power of version 1.1
--------------------

By kind, from run 16 (316,622 instances, the sum equals sign-off's
``power_mw`` and its sequential, clock and macro figures exactly):

===================================== ======= ========
kind                                  cells   mW
===================================== ======= ========
flops and latches                     13,371  56.52
clock tree leaf buffers               1,734   14.65
clock tree above the leaves           501     7.43
gates, muxes and the flow's clock     71      1.01
cells (SRAM pairs, stages, delays)
logic                                 56,983  8.00
repair and hold buffers               14,001  6.76
SRAMs                                 18      33.66
fill, decap, antenna, ties, spares    229,943 0.14
total                                         128.17
===================================== ======= ========

Flop power by unit: engines 22.94 mW, branch buffers 17.84, pilot tap
5.45, bus stages 3.85, window controller 2.88, register file 1.16,
tracker 1.08, twiddle store 0.57, merge 0.36, sequencer 0.18, search
0.08. The 3,960 buffer flops draw 4.51 uW each (4.39 uW internal),
although a sample arrives in one cycle of 12, so most of it is the clock
pin of a flop that holds. The 412 bus-stage flops draw 9.35 uW each,
since their data changes in every cycle.

Gated clock nets
----------------

1.1 already had nine gates: one in front of each engine, open for 72.1%
of the workload's ``core_clk`` edges (census below), and one in front of
the merge and search, open for 10.1%. A flop that holds on an ungated
clock draws 4.39 uW of internal power (branch buffers). If sign-off
charges a gated clock at its enable's rate, a gated flop should draw
that share of it plus what its data adds:

============== ======= ============ ============ =====================
flops          gate    predicted    measured     data activity
               rate    clock (uW)   internal     
============== ======= ============ ============ =====================
engines, 5,764 0.721   3.16         3.68         every cycle in IFFT
merge, 457     0.101   0.44         0.78         read-out sums
search, 169    0.101   0.44         0.48         scan of the profile
============== ======= ============ ============ =====================

The search flops, whose data changes least, land within 0.04 uW of the
gate's rate, so a gated net is charged at its enable's rate, clock pins
and buffers below the gate included. The clock buffers below the nine
gates draw 7.51 mW and those on ungated clocks 15.52 mW.

Register census
---------------

Every register group of 8 bits or more was read from the RTL with its
load condition. The census run counted, at each gate of the gated RTL
(commit 592bef0), the ``core_clk`` edges that its enable let through on
the workload run (367,937 edges). The enables are the load conditions
of the 1.1 groups, and the bench's figures and windows are cycle for
cycle those of 1.1, so the rates are those of 1.1's groups. The table
of gates, enables, flops and rates is in :doc:`../doc/plan`
(Register clock gates).

=========================================== ========= ================
load condition                              flops     rate of the gates
=========================================== ========= ================
written enable (settings, results, pack,    5,447     0.0001 to 0.353
ring, pilot, stash, capture, queue, engine
slots and write data, twiddle port)
valid bit that travels with the data        5,322     0.0001 to 0.668
(CORDIC, read data, multipliers, windowed
samples, decision and gain, half sums)
below the nine 1.1 gates alone              1,283     0.101 and 0.721
every cycle, left ungated                   1,364     1
=========================================== ========= ================

The groups left on an ungated clock are: the bus stages (410 flops,
``fft_out`` is ``fft_in`` two cycles later in every cycle), the port
sample ``sample_input`` (160, its valid arrives 4.0 ns into the cycle),
the register port's held words and ``read_data`` (96), the counters and
state that change in most cycles of a window or a load (``req_word``,
``send_word``, ``margin``, ``prepare``, the read and select counters),
and small written-enable groups under 17 bits each (``start_value``,
``running_start``, ``windows``, ``ring_base``, ``pending``, the
tracker's results, the sequencer's ``q0`` and ``ir_valid``).

The 179 new gates remove 7,120 of the 12,870 flop clock edges a cycle
that the nine existing gates leave (55.3%), against about 41% for the
written enables alone and about 60% with the valid-qualified pipelines
in the plan's estimate. At 4.39 uW a flop and 1.10 uW of leaf tree a
flop (14.65 mW over 13,368 flops) that is 39.0 mW, less about 0.65 mW
for the new gates' own clock pins, so the census predicts about 90 mW
for 1.2.

SRAM accesses
-------------

Stage 0 of each engine's IFFT read 1,024 operands, and 455 of them,
the addresses beyond the last pilot, were replaced by zero after the
read. 1.2 no longer reads them. The other SRAM accesses of the workload
(buffer loads, ring and pilot writes, window reads, twiddle reads,
read-out and search) are all used. The trial layout of run 19 puts the
engines' SRAMs at 26.55 mW against 27.09 mW.

Not done
--------

The census counts edges at the gates, not at every register group, so
the rate of an ungated group is taken as 1 without a measurement. Data
activity of flops is not split from clock activity: the figures above
compare internal power, which holds both.
