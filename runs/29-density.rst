Run 29: the kit's density rules beside the Release 1.4 run
==========================================================

``make ECO=1 density`` in the clone of the Release 1.4 run (commit
8c45046, run 28), started once that run's ECO GDS and its stamp existed,
and run beside the run's sign-off on the same file, from 13:08 to 13:33
UTC. It runs the sign-off's DRC with the kit's density deck added, on
``signoff/dfe_eco1.density.toml``. The first start stopped at the
configuration, because that file gave the ECO's configuration a name of
its own, which an included configuration that sets its name does not
allow. The run took the file as commit 8d90440 corrects it, written into
the clone, and changed nothing else::

    FAIL  drc          3 of 4 items passed, 1451 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1380.72, 867.51) in dfe
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

As in runs 21 and 24, every density rule of a layer that the block owns
passes, and the one marker is TopMetal2's global minimum, which is the
chip's. The global densities equal run 24's to the hundredth of a point
(Activ 35.56%, GatPoly 21.95%, Metal1 37.06%, Metal2 36.43%, Metal3
37.54%, Metal4 38.40%, Metal5 38.02%, TopMetal1 34.42%), since the ECO
changed twelve cells and 41 nets and laid the fill again with the same
rules. Activ keeps its margin of 0.56 points.
