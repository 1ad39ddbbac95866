Run 2: first placement on the planned rows
==========================================

The synthesized netlist of run 1 was placed on the plan's four macro
rows (``make place``, 8 threads), with the outline held at 1.4:1 and
sized so that the north row's four 1024x64 buffers fit between three
channels of 100 to 130 um. Clocks are ideal and wires are estimated from
placement.

=============================== ===================================
figure                          value
=============================== ===================================
die                             3,627.84 x 2,600.64 um
core                            3,597.12 x 2,570.40 um, 1.40:1
utilization (cells and macros)  50.2%
setup WNS / TNS, slow, func     +0.880 ns / 0
hold WNS                        -0.616 ns on SRAM inputs (before the tree)
instances                       82,947
=============================== ===================================

The ten worst setup paths are all buffer SRAM reads into the
``read_word`` register, for example::

   0.880  g_buffer[1].u_buffer.u_memory.u_macro/A_DOUT[31] -> g_buffer[1].u_buffer.read_word[31]$_DFF_P_/D

The worst logic path is the engine's product to power stage, at
+1.03 ns.

Utilization misses the 64% target. At 64% and 1.4:1 the measured area
gives a core 3,187 um wide, while the north row's four buffers alone are
3,138 um. The next run sizes the core from the measured area with the
scan flops included, and narrows the channels to what is left. The
hold misses on SRAM inputs are for the clock tree stage, where the
SRAMs' clock pins are clocked early.
