Run 45: density rules on the Release 1.6 layout
===============================================

``make density`` in the working build on the filled GDS of the mended RTL
(run 43), from 15:17 to 15:40 UTC, beside the release run's layout. The
release run rebuilt the same GDS (runs 44 and 46)::

    FAIL  drc          3 of 4 items passed, 1367 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1380.48, 867.51) in dfe

As in Release 1.5, every rule of the layers that the block owns passes,
the 800 um windows included, and only TopMetal2's global minimum, which
is the chip's, stands (``doc/integration.rst``, Fill and density).

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - Release 1.5 (run 39)
     - rule
   * - Activ
     - 35.58%
     - 35.57%
     - 35 to 55%
   * - GatPoly
     - 21.93%
     - 21.98%
     - at least 15%
   * - Metal1
     - 37.07%
     - 37.09%
     - 35 to 60%
   * - Metal2
     - 36.45%
     - 36.74%
     - 35 to 60%
   * - Metal3
     - 37.23%
     - 37.34%
     - 35 to 60%
   * - Metal4
     - 38.89%
     - 38.77%
     - 35 to 60%
   * - Metal5
     - 38.20%
     - 37.64%
     - 35 to 60%
   * - TopMetal1
     - 34.42%
     - 34.42%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70% (the chip's)

Activ keeps the least margin, 0.58 points.
