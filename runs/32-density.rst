Run 32: the kit's density rules beside the Release 1.4 run
==========================================================

``make ECO=1 density`` in the clone of the Release 1.4 run (commit
45d7908, run 31), started once that run's ECO GDS and its stamp existed,
and run beside the run's sign-off on the same file, from 14:21 to 14:51
UTC (GDS SHA-256 ``08d0cf607002``)::

    FAIL  drc          3 of 4 items passed, 1776 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1380.72, 867.51) in dfe
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Every density rule of a layer that the block owns passes, and the one
marker is TopMetal2's global minimum, which is the chip's. The global
densities equal runs 24 and 29 to the hundredth of a point: Activ 35.56%,
GatPoly 21.95%, Metal1 37.06%, Metal2 36.43%, Metal3 37.54%, Metal4
38.40%, Metal5 38.02% and TopMetal1 34.42%.
