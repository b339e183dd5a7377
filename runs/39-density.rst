Run 39: density rules on the Release 1.5 layout
===============================================

``make density`` in the clone of the release run (run 38), on its filled
GDS, after the sign-off. It runs
the sign-off's DRC with the kit's density deck (``signoff/dfe.density.toml``),
from 06:57 to 07:23 UTC, beside the release run's own checks and timed
netlist runs::

    FAIL  drc          3 of 4 items passed, 1504 s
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
     - 35.57%
     - 35 to 55%
   * - GatPoly
     - 21.98%
     - at least 15%
   * - Metal1
     - 37.09%
     - 35 to 60%
   * - Metal2
     - 36.74%
     - 35 to 60%
   * - Metal3
     - 37.34%
     - 35 to 60%
   * - Metal4
     - 38.77%
     - 35 to 60%
   * - Metal5
     - 37.64%
     - 35 to 60%
   * - TopMetal1
     - 34.42%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 25 to 70% (the chip's)

Activ keeps the least margin, 0.57 points, as in Release 1.4 (0.56).
