Run 19: the kit's density rules on the self-test layout
========================================================

``make density`` (``signoff run signoff/dfe.density.toml --only drc``,
the sign-off's DRC with the kit's density deck added) on two filled GDS
files of the self-test layout, in ``build/dfe``, beside the whole
sign-off of run 18.

The first, of the layout of run 18 (DEF ``9b41faa2921b``, built at
commit 4bb5ad2; run 18's GDS holds the same records apart from dates),
failed on Metal5::

    FAIL  drc          3 of 5 items passed
            fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (1380.72, 867.51) in dfe
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1380.72, 867.51) in dfe

The self-test's buses run across the die on Metal3 to Metal5, and fill
keeps 1.3 um from every Metal5 wire, so the fill on Metal5 fell from
1.22 mm2 (Release 1.2) to 1.05 mm2. Fill now keeps 1.0 um from Metal5
wires, 1.1 um from Metal4 and 0.5 um from Metal3 (commit 748f0fc), the
largest spaces that put each of the three above 36% (fill stage alone on
the routed database: 1.21, 0.99 and 0.86 mm2). The ECO stage extracts
that fill too, so it ran again (six stronger drivers), and
``make check-crosstalk`` passes on the result. The second GDS, of
748f0fc (DEF ``f812cb3efe5f``), in 1,613 s::

    FAIL  drc          3 of 4 items passed, 1613 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1380.72, 867.51) in dfe

Every other rule of the deck passed, the 800 um windows among them.
TopMetal2 is the chip's.

.. list-table::
   :header-rows: 1

   * - layer
     - Release 1.2 (run 15)
     - 59af19b
     - 748f0fc
     - kit's range
   * - Activ
     - 35.47%
     - 35.56%
     - 35.57%
     - 35 to 55%
   * - GatPoly
     - 22.15%
     - 21.95%
     - 21.94%
     - at least 15%
   * - Metal1
     - 37.14%
     - 37.14%
     - 37.14%
     - 35 to 60%
   * - Metal2
     - 37.23%
     - 36.58%
     - 36.56%
     - 35 to 60%
   * - Metal3
     - 36.52%
     - 35.40%
     - 37.74%
     - 35 to 60%
   * - Metal4
     - 38.54%
     - 35.88%
     - 38.67%
     - 35 to 60%
   * - Metal5
     - 37.31%
     - 34.73%
     - 37.94%
     - 35 to 60%
   * - TopMetal1
     - 34.21%
     - 34.42%
     - 34.42%
     - 25 to 70%

Activ keeps a margin of 0.57 points only. The kit's extra DRC rules were
not run on either GDS: a first attempt beside the release-bar run took
the machine's memory down to 2 GB and was stopped.

The layout of 748f0fc
---------------------

On the new fill, in ``build/dfe`` (no whole sign-off yet):
``make check-crosstalk`` passes in both modes on all three sets of
parasitics. At the bound, setup at slow is +0.197 ns on the delivered
parasitics, +0.100 ns with the fill grounded and +0.052 ns with the fill
on the late side alone; hold at fast is +0.069, +0.073 and +0.051 ns in
the functional mode, and +0.017 ns with the fill on the late side alone
in scan shift. ``make check-clock`` passes: ``clk`` insertion 1.665 to
2.077 ns (skew 0.412 ns) at slow and 0.727 to 0.935 ns (skew 0.209 ns)
at fast. With the fill grounded it is 1.784 to 2.186 ns (skew 0.402 ns)
at slow and 0.782 to 0.983 ns (skew 0.200 ns) at fast. Routing and the
ECO stage end with no router violation, and the trunk rule stands as in
run 17 (three nets, 3.1 um).
