Run 36: density rules on the first attempt's layout
===================================================

``make density`` in the clone of the first attempt (run 35), on its
filled GDS, whose DEF is run 34's byte for byte. It runs
the sign-off's DRC with the kit's density deck (``signoff/dfe.density.toml``),
from 04:13 to 04:36 UTC, beside the first attempt's last steps and the second attempt's layout::

    FAIL  drc          3 of 4 items passed, 1367 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1380.48, 867.51) in dfe

Every rule of the layers that the block owns passes, the 800 um windows
included. TopMetal2 carries nothing of the block, and its global minimum
is the chip's (``doc/integration.rst``, Fill and density).

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - rule
   * - Activ
     - 35.59%
     - 35 to 55%
   * - GatPoly
     - 21.91%
     - at least 15%
   * - Metal1
     - 37.11%
     - 35 to 60%
   * - Metal2
     - 36.70%
     - 35 to 60%
   * - Metal3
     - 37.32%
     - 35 to 60%
   * - Metal4
     - 38.75%
     - 35 to 60%
   * - Metal5
     - 37.58%
     - 35 to 60%
   * - TopMetal1
     - 34.42%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 25 to 70% (the chip's)

Activ keeps the least margin, 0.59 points, as in Release 1.4 (0.56).

The release's layout (run 38) differs from this one from the scan stitch
on, so its density was measured again (run 39).
