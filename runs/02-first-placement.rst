Run 2: first placement at CLUSTERS = 3
======================================

``make place`` at ``CLUSTERS = 3`` at commit 4dd2755: synthesis,
floorplan, power grid, scan flop swap, global placement, scan stitching
and detailed placement, at 8 threads, in under two minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die
     - 2,725.9 x 1,704.8 um, 2,746.1 x 1,727.5 um (1.6:1)
   * - placed cells
     - 98,718 (1.77 mm2 of cells, 1.15 mm2 of macros)
   * - utilization
     - 62.7%
   * - setup at slow, ideal clocks, with the grade
     - WNS +0.12 ns, TNS 0.00 ns
   * - SRAM read paths
     - worst +0.12 ns (``u_estimator.estimate_read_data``)
   * - DOUT load
     - largest 50.0 fF of 64 fF allowed, 512 pins
   * - scan chains
     - 10 chains of 1,589 to 1,590 flip-flops
   * - floorplan check
     - 47 passed, 0 failed
   * - early sign-off
     - PARTIAL: lock, sdc (23 of 23), constrained (19 of 19) and
       exceptions (3 of 3) pass
   * - equivalence of the placed netlist with the RTL
     - equivalent (functional mode, scan held off)

Findings on the way
-------------------

The first floorplan at this size stopped because the plan's macro plan
left 74 um between D1 and H0, less than two 40 um halos. Neighbouring
macros now share one halo, as D0 and D1 already did. D0 and E0 also face
the pins of C0 and C1 across the 52 um west gap, where their 40 um halos
took the rows that the read registers of C0 and C1 need; their halos on
that side are 10 um. The floorplan check knows both exceptions.

The early sign-off could not read the placed DEF at first: the power grid
used a via rule that only the kit's own technology LEF has, and the
sign-off reads the flow platform's views of the kit. The layout now reads
the same views as the sign-off.

The worst path after placement runs from a feedback cluster's partial sum
into the slicer's total (a four-input 36-bit sum in one cycle). It met
by 0.12 ns here, and missed by 0.21 ns in the run before the floorplan
fixes, so it is the first path to watch after the clock tree.

Not checked yet: hold (no clock tree), routing, the shift mode in layout,
and the SRAM read paths with a real clock tree.

.. image:: ../doc/img/placed.png
   :width: 640
