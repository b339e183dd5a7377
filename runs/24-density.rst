Run 24: the kit's density rules beside the Release 1.3 run
==========================================================

``make density`` in the clone of the Release 1.3 run (commit ce2d177,
run 23), started by a script once that run's GDS and its stamp existed,
and run beside the run's sign-off on the same file, from 07:21 to 07:45
UTC: the GDS had SHA-256 ``99ee21d892f3`` before and after. It runs
``signoff run signoff/dfe.density.toml --only drc``, the sign-off's DRC
with the kit's density deck added, in 1,410 s::

    FAIL  drc          3 of 4 items passed, 1410 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1380.72, 867.51) in dfe
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

As in run 21, every density rule of a layer that the block owns passes,
the global ones and the fill rules over 800 um windows alike, and the
one marker is TopMetal2's global minimum, which is the chip's: the block
draws nothing on TopMetal2 (``doc/integration.rst``). The global
densities equal run 21's to the hundredth of a point:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - kit's range
   * - Activ
     - 35.56%
     - 35 to 55%
   * - GatPoly
     - 21.95%
     - at least 15%
   * - Metal1
     - 37.06%
     - 35 to 60%
   * - Metal2
     - 36.43%
     - 35 to 60%
   * - Metal3
     - 37.54%
     - 35 to 60%
   * - Metal4
     - 38.40%
     - 35 to 60%
   * - Metal5
     - 38.02%
     - 35 to 60%
   * - TopMetal1
     - 34.42%
     - 25 to 70%

Activ keeps a margin of 0.56 points only.
