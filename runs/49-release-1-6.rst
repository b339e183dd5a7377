Run 49: Release 1.6
===================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
729562e, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 21:32 to 00:56 UTC (26 to 27 December). It built the
mended RTL to the filled GDS, wrote the parasitics, clock and crosstalk
reports and the hand-off views with their read-back, ran the whole
sign-off under the release bars with the ten timed netlist runs beside
it, and then every own check. ``make signoff`` ended with::

    make signoff-layout: dfe sign-off and own checks pass
    make signoff exit 0

729562e differs from run 46's commit afdf207 in the classifier of the
timed netlist runs (run 48), the pending row of the placement stage's
setup estimate, and documents. Beside it ran only, after the sign-off's
verdict, a short script that hashed the GDS records. The layout is
run 43's and run 46's: the DEF (``bf1503f488a4``) and the routed netlist
(``1da383c43c83``) are equal byte for byte, and the GDS record for record
but for the dates of its library and cell records (``6dbf96d4eee3`` over
17,741,682 records, the dates left out). The picture
``doc/img/routed.png`` was drawn from that DEF. The density rules (run
45) and the kit's extra DRC rules (run 47) ran on run 43's GDS.

The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 bench_echo_lags_matched=3
      bench_mbist_cycles=55300 synth_cells=89154 die_area_um2=4.7903e+06
      core_area_um2=4.6932e+06 cell_area_um2=1.9099e+06 wire_length_um=6.3742e+06
      power_mw=104.14 period_ns=8 setup_slack_ns=0.25487 hold_slack_ns=0.085232
      timed_endpoints=92120 exceptions=7 excepted_endpoints=50
    PASS  mutants      2 of 2 items passed, 1530 s   (survivors 11, 19, 24, 96, 99)
    PASS  lvs          12 of 12 items passed, 2016 s
    PASS  ir           2 of 2 items passed, 1999 s
    PASS  drc          3 of 3 items passed, 2118 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 2123 s
    PASS  faults       23 of 23 items passed, 836 s
    PASS  record       22 of 22 items passed, 0 s

Setup is +0.255 ns at slow and hold +0.085 ns at fast. Every figure of
the sign-off equals run 46's. The output of the hand-off read-back and of
every own check was compared line by line with run 46's and differs only
in times; 2,938 cells carry the hold repair's names in
``build/dfe/final.v``, counted as in run 46.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-handoff``
     - the abstract routed in a small top (173 of 173 nets, 1,041 and
       1,044 vias to the TopMetal2 straps), and the models bound the flat
       netlist on every arc by 0.7 to 21.5 ps (the late arc of
       ``m_axis_tdata[7]`` at slow, 0.3 ns edges, the largest)
   * - ``sizes``, ``crossing``
     - 0 of the last 3,000 decisions wrong at 3, 8 and 10 clusters; 0
       edges load differently for a read and both write orders
   * - ``scan-sim``
     - ten chains, 3,318 cycles
   * - ``reset-sim``
     - no unknown control output after reset, on the RTL and the routed
       netlist
   * - ``check-floorplan``
     - 61 checks, utilization 63.5% placed
   * - ``check-route``
     - no router violation, every net routed and joined, three
       trunk nets with 0.3 um off the rule (``signoff/pending``)
   * - ``check-clock``
     - 1.591 to 2.061 ns and 0.470 ns skew at slow, 0.726 to 0.920 ns and
       0.194 ns at fast
   * - ``check-sources``
     - the feed points of ``signoff/dfe.sources.toml``
   * - ``check-em``
     - worst ratio 0.439 (``clknet_0__000573_`` on Metal1)
   * - ``check-crosstalk``
     - delivered parasitics: setup +0.200 ns, hold +0.060 ns; with the
       fill: +0.078 and +0.064 ns; late with the fill against early
       without: +0.035 ns at slow, hold +0.036 ns in shift and +0.052 ns
       functional at fast
   * - ``power-em``, ``power-em-fault``
     - drop 0.059% and 0.055% at slow in the layout tool, grid ratio 0.20
       at most; the planted single crossing fails as it must
   * - ``power-mbist``
     - 147.6 mW with all ten SRAMs in the self-test; drop 0.077% and
       0.062% at sign-off, 0.076% and 0.084% (slow) and 0.078% and 0.087%
       (fast) in the layout tool; grid ratio 0.35 at most
   * - ``fill-guards``
     - 9 of 9 planted cases
   * - ``equivalence``
     - ``EQUIVALENT``: the routed netlist against the RTL, with scan held
       off
   * - ``netlist-sim``
     - all ten pass (below)

The timed netlist runs
----------------------

From ``build/dfe/netlist_sim/summary.txt``::

    move at slow: PASS symbols 34102/34102 latency 22 ..., 87 violations, 87 inside the reset windows in 3 classes, 0 after the synchronized release, 6531 s
    move_reset at slow: PASS symbols 16476/16476 latency 22 ..., 197 violations, 197 inside the reset windows in 6 classes, 0 after the synchronized release, 3822 s
    placement at slow: PASS symbols 39264/39264 latency 22 ..., 87 violations, 87 inside the reset windows in 3 classes, 0 after the synchronized release, 8295 s
    workload at slow: PASS symbols 3076/3076 latency 22 ..., 87 violations, 87 inside the reset windows in 3 classes, 0 after the synchronized release, 847 s
    move at fast: PASS symbols 34102/34102 latency 22 ..., 11 violations, 11 inside the reset windows in 2 classes, 0 after the synchronized release, 6194 s
    mbist at slow: PASS symbols 250/250 latency 22 ..., 247 violations, 247 inside the reset windows in 8 classes, 0 after the synchronized release, 295 s
    mbist at fast: PASS symbols 250/250 latency 22 ..., 11 violations, 11 inside the reset windows in 2 classes, 0 after the synchronized release, 309 s
    mbist_abort at slow: PASS symbols 77/77 latency 22 ..., 6680 violations, 6680 inside the reset windows in 12 classes, 0 after the synchronized release, 290 s
    echo at slow: PASS symbols 33877/33877 latency 22 ..., 87 violations, 87 inside the reset windows in 3 classes, 0 after the synchronized release, 4132 s
    echo at fast: PASS symbols 33877/33877 latency 22 ..., 11 violations, 11 inside the reset windows in 2 classes, 0 after the synchronized release, 3709 s

Every case keeps latency 22, compares every symbol and has no violation
after a synchronized release. ``mbist_abort`` at slow sorts its 6,680
violations into the same 12 classes as run 48. The runs took longer than
run 46's on the same netlist (``placement`` at slow 8,295 s against 6,845
s); why was not looked into.
