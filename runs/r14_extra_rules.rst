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
flattened GDS. The run ended at 13:49 after 2 h 36 min:

============ ============================================ ======== ==============
part         rules                                        markers  finished
============ ============================================ ======== ==============
density      global and windowed density, every layer     0        11:53
wells        NWell and NBL rules (9)                      0        12:01
front        front-end rules (Act, AFil, Gat, GFil, LU,   0        12:13
             pSD, PWB, TGO and more; 41)
back         back-end rules, Metal1 to TopMetal2, fill,   0        12:27
             grid and angle checks (542)
extra        the kit's maximal deck with recommended      283      13:49
             rules
============ ============================================ ======== ==============

.. code-block:: text

   FAIL  drc          3 of 8 items passed, 9326 s
         fail rule/M1Fil.b: 1 of 'Min. Metal1:filler space = 0.42' at (3015.78, 1997.51) in fwt
         fail rule/M2Fil.b: 124 of 'Min. Metal2:filler space = 0.42' at (1917.47, 1110.61) in fwt, (1802.11, 1635.23) in fwt, (2853.39, 1990.69) in fwt and 121 more
         fail rule/M3Fil.b: 71 of 'Min. Metal3:filler space = 0.42' at (646.95, 417.14) in fwt, (769.84, 467.83) in fwt, (696.88, 502.19) in fwt and 68 more
         fail rule/M4Fil.b: 84 of 'Min. Metal4:filler space = 0.42' at (2345.47, 903.72) in fwt, (2345.47, 903.73) in fwt, (2898.02, 727.81) in fwt and 81 more
         fail rule/M5Fil.b: 3 of 'Min. Metal5:filler space = 0.42' at (929.72, 805.63) in fwt, (929.73, 805.63) in fwt, (1378.86, 1128.42) in fwt
   SIGNOFF FAIL fwt_extra (not signed off): 0 passed; failed: drc

Every marker is a space under 0.42 um between two fill shapes of the
same metal layer, which only the maximal deck checks; the main rules,
which every sign-off run applies, pass. The fill of ``flow/fill.py``
keeps 0.42 um from drawn shapes, and each later pattern is fitted into
the space that the earlier ones left. The markers point to fill shapes
of two passes, or of two neighbouring tiles, that end up closer than
the fill's own spacing. This was found at the end of the session and
has not been traced to the shapes or fixed. The fix belongs in the fill
script, which must keep the space between its own shapes as well, and
then needs another run of several hours. Until then the run stays open
in ``signoff/pending`` with its count.

Two earlier runs were stopped before they ended. A preview on the 1.0
layout without fill found no marker in the main rules, the latch-up
rules LU.a, LU.d and LU.d1 and the back-end set, so the markers come
with the fill.
