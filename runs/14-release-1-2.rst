Run 14: make signoff for release 1.2
====================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
84e5ce6, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads. It rebuilt the block from the RTL to the filled GDS, built
the parasitics, the routed clock reports, the crosstalk reports and the
hand-off views with their read-back, ran the whole sign-off under the
release bars, and then every own check. The DEF has SHA-256
``967694a26cde``. ``doc/img/routed.png`` shows its cells and macros
without wires and fill (``flow/layout_image.tcl`` on the DEF), and
``doc/img/fill.png`` shows Metal2 and Metal3 with their fill, hatched, at
the north-east corner of the ``D1`` SRAM (``flow/gds_image.py`` on the
GDS with ``--area 1640 110 1760 182 --layers Metal2 Metal3``). Both were
reduced with ImageMagick to 640 and 960 pixels wide and 64 and 32
colours.

An earlier attempt at commit b602736 (the same code without the
``extra-drc`` target) was lost: the kit's extra DRC rules and the density
run, started beside it, took the memory, and the kernel stopped the
sign-off during its ``macros`` check. Its layout is this one (same DEF);
its GDS differs only in the dates of its library and cell records, which
a record-by-record comparison that leaves those dates out showed. The
density run 15 read that GDS.

The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 synth_cells=85453
      die_area_um2=4.7454e+06 core_area_um2=4.6487e+06 cell_area_um2=1.8424e+06
      wire_length_um=5.5456e+06 power_mw=102.3 period_ns=8 setup_slack_ns=0.28274
      hold_slack_ns=0.076285 timed_endpoints=88652 exceptions=7
      excepted_endpoints=46 max_delays_ns=8 latency_spread_cycles=0
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  lvs          12 of 12 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 1408 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       19 of 19 items passed, 590 s
    PASS  record       18 of 18 items passed, 0 s

DRC and LVS ran on the filled GDS that is delivered. From the reports:
worst transition 0.635 ns at slow (limit 0.8), worst SRAM output load
52.4 fF (limit 64), static drop 0.053% on ``VDD`` (0.641 mV) and 0.040%
on ``VSS`` (0.485 mV). The flow's timer reads setup +0.2826 ns and hold
+0.0776 ns on the same parasitics, within 1.5 ps of the sign-off. The
record check found all 18 figures of ``runs/signoff.csv`` (run 10) within
their bounds, so the file was not renewed.

Crosstalk bound
---------------

With the fill grounded on the late side only, run 13's layout missed
setup at the bound by 0.0071 ns on one path, from
``u_feedback.g_cluster[0].u_cluster.psum[5]`` to ``u_slicer.total[35]``.
The cause is a ``sg13g2_buf_1`` (``rebuffer5971``) that drives five loads
over a long wire, 63 fF without fill and 90 fF with it, a 0.53 ns stage
at a 0.55 ns transition. Route repair never sees the fill. Three attempts
are recorded:

1. A setup margin of 0.26 ns in route repair, at the bound without fill.
   Before repair the bound's worst setup was already 0.26 ns and this
   path's slack is higher, so the repair could not reach it without
   resizing every path below it. The run was stopped before routing and
   not kept.
2. The layout tool's own setup repair at the mixed bound, on the routed
   database with the fill extracted grounded, first by sizing alone and
   then with buffering and an area allowance of 30. Both left every cell
   as it was, finding that no step gained more than it cost.
3. A stage of its own after route repair (``flow/route_eco.tcl``, stage
   ``9_route_eco``). It lays the fill as the fill stage does, extracts it
   grounded, takes it out again, and then, while the worst path at the
   mixed bound is under 0.03 ns, gives the slowest stage of that path
   whose cell has a stronger drive that drive, keeping it only when the
   path gains. On this layout one round set ``rebuffer5971`` to
   ``sg13g2_buf_2`` (-0.0071 to +0.1630 ns at the stage's own view), and
   the incremental routing left no router violation or antenna. This is
   kept.

``make check-crosstalk`` (func mode; shift has more margin in every
case)::

    parasitics                      setup slow   hold slow   setup fast   hold fast
    delivered, nominal              0.2826       0.2343      2.9424       0.0776
    delivered, bound                0.2757       0.1930      2.8535       0.0667
    fill grounded both, nominal     0.2893       0.2344      2.8654       0.0798
    fill grounded both, bound       0.1811       0.2159      2.7758       0.0693
    late fill, early none, bound    0.1630       0.1101      2.7198       0.0376

Against run 13, the delivered bound's setup rose from +0.2337 and the
filled bound's from +0.0972, and the nominal figures did not move. The
last row is the bound of the delivered layout and passes. Trunk nets
couple 0.00015 fF/um, leaves 0.0050 and signal nets 0.039. At the bound
on the delivered parasitics no ``clk`` sink moves more than 9 ps and the
skew by 5 ps.

Fill, clock and electromigration
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - without fill
     - with the fill grounded
   * - ``clk`` insertion, skew at slow
     - 2.255 to 2.703 ns, 0.447 ns
     - 2.419 to 2.868 ns, 0.448 ns
   * - ``clk`` insertion, skew at fast
     - 0.923 to 1.146 ns, 0.223 ns
     - 0.988 to 1.207 ns, 0.219 ns

``make check-em``: every net passes, worst ratio 0.464
(``clknet_0__000601_``, Metal1 pin wire of 0.16 um, 31.8 uA against a
graded 68 uA). ``make power-em``: drop 0.301% (``VDD``) and 0.395%
(``VSS``) at slow, 0.307% and 0.395% at fast, and no grid wire or via
over its graded limit. ``make power-em-fault`` (one feed a net) failed as
it must, with Metal1 at 3.86 and Via1 at 2.52 times their limits, and
``make fill-guards`` passed its five cases.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-handoff`` (before the sign-off)
     - passed: delivered netlist, SPEF and SDC give setup +0.283 ns at
       slow and hold +0.077 ns at fast; models against the flat netlist
       within 0.6 ps on setup and hold, late clock-to-output up to 14.7 ps
       long at slow and 38.8 ps short at fast (as in 1.1)
   * - ``scan-sim``
     - 10 chains of 1,589 to 1,590 flops, one lockup latch, 3,244 cycles
   * - ``reset-sim``
     - no unknown control output after reset, RTL and routed netlist
   * - ``check-floorplan``, ``check-sources``
     - passed
   * - ``check-route``
     - no router violation in any routing stage; 106,758 nets routed and
       joined; trunk rule listed (``clock_trunk_layers``: 1 of 653 trunk
       nets, 0.1 um)
   * - ``check-clock``
     - as the table above, without fill
   * - ``check-em``, ``check-crosstalk``, ``power-em``,
       ``power-em-fault``, ``fill-guards``
     - passed, as above
   * - ``netlist-sim``
     - five cases on the routed netlist, all passed (below)

The timed netlist runs, beside the sign-off, four at a time on one
thread each::

    move at slow: PASS symbols 34102/34102 latency 22 annotation [103230 of 103230
      cells, 410310 of 410310 paths, 273133 of 273203 wires, 280705 of 280705 checks],
      684 violations, 684 inside the reset windows in 6 classes, 0 after the
      synchronized release, 4408 s
    move_reset at slow: PASS symbols 16476/16476 latency 22 ..., 703 violations,
      703 inside the reset windows in 8 classes, 0 after the synchronized release, 2508 s
    placement at slow: PASS symbols 39264/39264 latency 22 ..., 684 violations,
      684 inside the reset windows in 6 classes, 0 after the synchronized release, 5361 s
    workload at slow: PASS symbols 3076/3076 latency 22 ..., 684 violations,
      684 inside the reset windows in 6 classes, 0 after the synchronized release, 519 s
    move at fast: PASS symbols 34102/34102 latency 22 ..., 0 violations, 3905 s
    PASS netlist simulation: 5 cases

The classes are those of run 11: setup at power-on on ``sdfrbpq_1`` D
165, SCD 479, SCE 29 and on ``sdfrbpq_2`` D 5, SCD 3, SCE 3 in each slow
case, and in ``move_reset`` setup at D of 18 ``sdfrbpq_1`` and one
``sdfrbpq_2`` after the ``rst_n`` assertion. Only SCD at power-on moved,
from 469 to 479, with the new hold repair on the scan paths; run 11 says
why the class is harmless. The last line of ``make signoff`` was ``make
signoff: sign-off and own checks pass``.

The routed block has 106,180 standard cells without fill cells and
antenna diodes, 90 antenna diodes and the ten SRAMs. Route repair added
1,727 hold buffers.
