Run 1: cluster count
====================

The first synthesis of the whole RTL, at the plan's ``CLUSTERS = 8``, came
to 152,732 cells with 29,742 registers, and 178,058 cells once placed with
scan flip-flops, repair buffers and the scan-enable tree (``make place
CLUSTERS=8 DESIGN_BUILD=build/dfe8`` at commit c02743e). That is 1.7 times
the specification's 105,000 placed cells, and above the 150,000 that the
sign-off command handles in one level at 130 nm.

A second synthesis at ``CLUSTERS = 3`` gave 85,443 cells. The two counts
put a feedback cluster at about 13,500 synthesized cells, twice the plan's
7,000, on a base of about 45,000. Each cluster holds 2,700 flip-flops,
where the plan counted only its coefficients and window (1,550): the lane
pipelines and the two pending error registers make up the rest. Placement
adds 16% to the synthesized count.

.. list-table::
   :header-rows: 1

   * - CLUSTERS
     - synthesized
     - placed
     - against 105,000
   * - 3
     - 85,443
     - 98,718 (run 2)
     - -6.0%
   * - 4
     - about 99,000 (projected)
     - about 115,000 (projected)
     - +9.5%
   * - 8
     - 152,732
     - 178,058
     - +70%

``CLUSTERS = 3`` comes nearest the specification's size and is the new
default. It lies at the bottom of the accepted range of 3 to 10, so the
feedback clusters cover 192 of the 4,096 lags of the decision history.
The cell area at 8 clusters was 3.25 mm2 against the plan's 1.9 mm2; at 3
it is 1.77 mm2.
