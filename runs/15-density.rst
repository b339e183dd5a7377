Run 15: the kit's density rules on the filled GDS
=================================================

``make density`` in the clone of the first release attempt (commit
b602736, run 14), beside that attempt and on its GDS, which holds the
same records as run 14's apart from dates. It runs ``signoff run
signoff/dfe.density.toml --only drc``, the sign-off's DRC with the kit's
density deck added, in 1,648 s::

    FAIL  drc          3 of 4 items passed, 1648 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1373.52, 863.73) in dfe
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The GDS held to the database (no shape or cell missing), and the deck ran
590 rules. Every density rule of a layer that the block owns passed, the
global ones and the fill rules over 800 um windows (``MxFil.h`` and
``MxFil.k``) alike. The one marker is TopMetal2's global minimum, which
is the chip's: the block draws nothing on TopMetal2
(``doc/integration.rst``).

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - kit's range
     - release 1.1, no fill (run 13)
   * - Activ
     - 35.47%
     - 35 to 55%
     - 34.37%
   * - GatPoly
     - 22.15%
     - at least 15%
     - 21.50%
   * - Metal1
     - 37.14%
     - 35 to 60%
     - 29.52%
   * - Metal2
     - 37.23%
     - 35 to 60%
     - 16.59%
   * - Metal3
     - 36.52%
     - 35 to 60%
     - 19.13%
   * - Metal4
     - 38.54%
     - 35 to 60%
     - 17.06%
   * - Metal5
     - 37.31%
     - 35 to 60%
     - 11.69%
   * - TopMetal1
     - 34.21%
     - 25 to 70%
     - 12.97%
   * - TopMetal2
     - 0.00%
     - 25 to 70%
     - 0.00%

Activ passes its minimum by 0.47 points only, Metal3 by 1.52 and Metal1
by 2.14. A change to the placement or the routing can move these figures,
so each layout needs this run again.
