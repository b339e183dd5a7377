Run 21: the kit's density rules on the Release 1.3 GDS
======================================================

``make density`` in the clone of the Release 1.3 run (commit a8b0aaa,
run 20), started by a script once that run's GDS and its stamp existed,
and run beside the run's sign-off on the same file: the GDS had SHA-256
``2bca85fb7546`` before and after. It runs ``signoff run
signoff/dfe.density.toml --only drc``, the sign-off's DRC with the kit's
density deck added, in 1,264 s::

    FAIL  drc          3 of 4 items passed, 1264 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1380.72, 867.51) in dfe
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The deck's report holds that one marker and no other: every density rule
of a layer that the block owns passes, the global ones and the fill rules
over 800 um windows alike. TopMetal2's global minimum is the chip's: the
block draws nothing on TopMetal2 (``doc/integration.rst``).

.. list-table::
   :header-rows: 1

   * - layer
     - Release 1.3 (this run)
     - 748f0fc (run 19)
     - Release 1.2 (run 15)
     - kit's range
   * - Activ
     - 35.56%
     - 35.57%
     - 35.47%
     - 35 to 55%
   * - GatPoly
     - 21.95%
     - 21.94%
     - 22.15%
     - at least 15%
   * - Metal1
     - 37.06%
     - 37.14%
     - 37.14%
     - 35 to 60%
   * - Metal2
     - 36.43%
     - 36.56%
     - 37.23%
     - 35 to 60%
   * - Metal3
     - 37.54%
     - 37.74%
     - 36.52%
     - 35 to 60%
   * - Metal4
     - 38.40%
     - 38.67%
     - 38.54%
     - 35 to 60%
   * - Metal5
     - 38.02%
     - 37.94%
     - 37.31%
     - 35 to 60%
   * - TopMetal1
     - 34.42%
     - 34.42%
     - 34.21%
     - 25 to 70%

The layout differs from run 19's by the scan stitch of commit 32e121d,
which ends every chain on a flip-flop with a reset (DEF ``563f77da475e``
against ``f812cb3efe5f``). Activ keeps a margin of 0.56 points only, and
Metal2 of 1.43.
