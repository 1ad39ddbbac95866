Run 14: the kit's extra DRC rules
=================================

A release of over 10,000 cells runs the kit's main DRC rules alone, so
version 1.0 listed the extra rules as not run. Run 14 runs them once on
the 1.1 layout, in a configuration of its own that differs from
``signoff/fwt.toml`` only in ``decks.extra_rules = true``:

.. code-block:: text

   signoff run signoff/fwt_extra.toml -D build=BUILD --only drc -j 2 --out OUT

BUILD held copies of ``synth/fwt.v`` and ``final/`` of the working build
on commit f93a65f, whose GDS is byte-identical to the GDS of the record
run (run 12). The run started at 11:14 on seven cores, beside runs 12
and 13. Two earlier attempts, on the layout before the final clock ECO,
were stopped when the record run ran short of memory.

Sign-off splits the deck into parts, each a KLayout run on the
flattened GDS:

============ ============================================ ======== ==============
part         rules                                        markers  finished
============ ============================================ ======== ==============
density      global and windowed density, every layer     0        11:53
wells        NWell and NBL rules (9)                      0        12:01
front        front-end rules (Act, AFil, Gat, GFil, LU,   0        12:13
             pSD, PWB, TGO and more; 41)
back         back-end rules, Metal1 to TopMetal2, fill,   0        12:27
             grid and angle checks (542)
extra        the kit's maximal deck with recommended      \-       not ended
             rules
============ ============================================ ======== ==============

The maximal deck runs on one core over the flattened 3.3 x 2.4 mm die
with its 1.4 million fill shapes. When this record was written, at
13:20, it had run for 2 hours of CPU time and had not ended, and the
run had given no verdict. Two earlier runs were stopped before they
ended. A preview on the 1.0 layout without fill found no marker in the
main rules, the latch-up rules LU.a, LU.d and LU.d1 and the back-end
set. A run on the layout with decap cells before the final clock ECO
found none in the density, LU.c and LU.c1 parts, and none in the
front-end set as far as TGO.a. No rule has shown a marker so far, so
nothing needed a fix. The run stays open in ``signoff/pending`` until
one ends with a verdict, which needs a run of several hours of its own.
