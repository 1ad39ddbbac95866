Run 1: first synthesis at full size
===================================

The RTL of commit 775a01a was synthesized at the slow corner
(slow_1p08V_125C) with ENGINES = 8, the func constraints and the
layers' wire estimates (``make synth``, 8 threads, 14 s of CPU).

=========================== ==============
figure                      value
=========================== ==============
cells                       75,171
registers                   13,152
cell area                   1.22 mm2
macro area                  3.42 mm2
total                       4.64 mm2
worst slack before repair   -2.03 ns (ideal clocks, wires by fan-out)
=========================== ==============

A trial of the refresh side alone put one engine at 6,067 cells and
863 registers. With ENGINES = 4 the design would synthesize to about
75,200 - 4 x 6,070 = 51,000 cells. Scan flops, the clock tree and timing
repair add to the synthesized count, so eight engines come nearest to
the planned 100,000 placed cells, and we keep ENGINES = 8.

The synthesized cell area is about a third of what the plan assumed
(6.7 mm2 placed, of which 3.42 mm2 are macros). Run 2 shows what that
does to the outline.

The worst slack before repair lies in the engines' rounding step after
the multiplier, where synthesis chose small ripple adders for the 9 ns
clock. Placement and repair clear it (run 2).
