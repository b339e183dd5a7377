Run 34: the mended RTL laid out in the working build, and its record
====================================================================

The mended RTL of commit 9457744 was taken through synthesis and layout
to the filled GDS in the working build, eight threads, with the layout
scripts of Release 1.3. Parts of the sign-off then ran on it, each with
its own output folder:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - gatesim, equiv, rtl, crossings, structure, electrical, macros,
       grid, antenna, sdc, clocks, parasitics
     - all 12 pass
   * - size, placement, routing, power, slack, constrained, exceptions,
       bench, goals, corners, with ``--record``
     - all pass but goals: ``fail die_area_um2: 4.8049e+06 (at most
       4.8e+06)``

The new registers (the capture register of the read value, the
handshake records, the subtractors of the clear-on-read registers) add
0.004 mm2 of cells, and at the outline's 62.5% utilization the die grew
to 2,763.36 x 1,738.80 um. Commit e5740d9 draws the outline at 62.6%,
within the project's 62.0 to 63.0%, which gives 2,760.96 x 1,735.02 um.
The layout was built again and the ten checks with ``--record`` passed;
their figures are in ``runs/signoff.csv`` (commit 50992f3):

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.4 (run 31)
     - 62.5%, commit 9457744
     - 62.6%, commit e5740d9
   * - synthesized cells
     - 89,256
     - 89,210
     - 89,210
   * - die (mm2)
     - 4.791
     - 4.805
     - 4.790
   * - setup, slow (ns)
     - +0.235
     - +0.279
     - +0.303
   * - hold, fast (ns)
     - +0.077
     - +0.077
     - +0.089
   * - power at the workload (mW)
     - 103.9
     - 104.4
     - 104.7
   * - wire length (m)
     - 6.385
     - 6.360
     - 6.420

On the 62.6% layout the floorplan check passes its 61 checks
(utilization 63.5% placed), the routed-design check passes, and the
trunk check finds one trunk net with 0.5 um off the rule, so the row in
``signoff/pending`` was rewritten (it held three nets and 2.0 um). The
IR feed points are those of ``signoff/dfe.sources.toml`` unchanged. The
first two release attempts (runs 35 and 37) rebuilt this DEF byte for
byte.
