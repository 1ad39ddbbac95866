Run 24: the metal fix on the 1.2 layout
=======================================

Version 1.2 is treated as taped out, so the fix of the re-arm inside a
window (design review D1) goes into Metal1 to Metal3 alone, on the
spare cells that 1.1 placed. The 1.2 layout was first built again from
the unchanged RTL and scripts: in a copy of commit 283b3fb with no git
history, ``make gds`` gave a synthesized netlist, final DEF and final
netlist byte-identical to run 21's (``make check-base`` against
``eco/base_1p2.sha256``). ``make metal-fix`` then works on that layout.

The change
----------

The fixed RTL loads ``ring_accept`` with ``accept && (idle ||
window_begun)``. Synthesis keeps ``idle`` as its complement (the flop
``u_window.idle$_DFFE_PN1P_`` resets to 1 but is an sdfrbpq_1, which
resets to 0), so the plan's o21ai_1 and inv_1 do not fit. With the
complement, ``idle || window_begun`` is a nand of the stored value and
an inverted ``window_begun``, and the and gate goes next to the flop.
The three registers lie far apart: ``window_begun`` at (1,499, 529) um,
``idle`` at (1,500, 1,074) and ``ring_accept`` at (1,669, 1,701), beyond
the lower row of branch buffers. Each gate therefore sits at the
cluster nearest to its own register, which leaves two long nets:

========================== ============ ============= ======================
spare                      cluster      from its pin  job
========================== ============ ============= ======================
``spare_B0_04_inv_1_0``    B0_04        192.5 um      ``window_begun`` inverted
``spare_G05_nand2_1_1``    G05          197.0 um      ``idle || window_begun``
``spare_A0_04_and2_1_0``   A0_04        55.4 um       D of ``ring_accept``
========================== ============ ============= ======================

``eco/metal_fix.py`` finds the registers, their nets and the nearest
free spares by query, takes the spares' inputs off their tie nets and
makes the connections. Nine nets change: three new ones, the accept
net that gives the flop's D pin to the and gate, the ``idle`` and
``window_begun`` nets that gain a load, and three tie nets that lose
inputs. The two kept nets run on Metal4 and Metal5 and keep that
wiring; each gains a branch from its pin nearest to the new load.

Routing
-------

In a scratch layout from the 1.2 DEF every other net (78,245) is held as
special wiring, and the router, limited to Metal1 to Metal3, draws the
nine nets (the two branches as nets of their own from their anchor
pins). Their wiring is spliced into a copy of the 1.2 DEF, which keeps
every other line. The router drew 2,196 um (Metal2 1,327, Metal3 863,
Metal1 5) and 95 vias, with no violation on any net it drew. The long
net from the nand gate crosses the lower branch-buffer row through the
channel at x = 1,626 to 1,634 um on Metal2. The router's final check
also lists about 108,000 items on the held special wiring (minimum
area of the split shapes and spacing inside one net), which belong to
the scratch representation and not to the layout.
``make check-metal-fix`` counts only items on the nets it drew.

======================================= ========== ===========
figure                                  1.2        1.3 trial
======================================= ========== ===========
setup, slow, func (ns)                  +1.301     +1.301
hold, fast (ns)                         +0.082     +0.082
setup of the new path, slow (ns)        \-         +4.190
load of the nand output (fF)            \-         155
load of the inverter output (fF)        \-         126
GDS layers changed                      \-         7 of 44
======================================= ========== ===========

The new path runs from ``window_begun`` through the inverter, the nand
and the and gate, 3.1 ns at slow, and the nand's 1.6 ns into its long
net is the largest stage. The GDS layers that differ from 1.2 are
Metal1, Via1, Metal2 with its fill, Via2 and Metal3 with its fill. The
fill script ran on every layer as in 1.2 and gave the same Activ,
Metal1, Metal4 and Metal5 fill, since those layers' shapes did not
change.

Trial sign-off
--------------

``signoff run signoff/fwt_metal_fix.toml --only
frozen,equiv,rtl,slack,electrical,antenna,drc,clocks,routing`` on the
fixed layout (patched RTL only, before the bench patch existed):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  electrical   28 of 28 items passed, 225 s
   PASS  slack        57 of 57 items passed, 233 s
   PASS  frozen       15 of 15 items passed, 305 s
   PASS  clocks       36 of 36 items passed, 442 s
   PASS  rtl          7 of 7 items passed, 767 s
   PASS  routing      6 of 6 items passed, 1969 s
   PASS  drc          3 of 3 items passed, 1970 s

The frozen check gave cells added, removed, resized and moved 0, nets
rerouted 9, and no change in ports, pins, pin order, outline, placement,
clock tree, base layers, or Via3 and every layer above it. The first
route was the one kept.
