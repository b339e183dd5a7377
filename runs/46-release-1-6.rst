Run 46: the Release 1.6 candidate
=================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
afdf207, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 16:22 to 18:56 UTC. It built the mended RTL to the
filled GDS, wrote the parasitics, clock and crosstalk reports and the
hand-off views with their read-back, ran the whole sign-off under the
release bars with the ten timed netlist runs beside it, and then every
own check. The sign-off passed and every own check passed but one, the
timed netlist run of ``mbist_abort`` at slow, so ``make signoff`` failed
and the commit is a candidate, not a release::

    mbist_abort at slow: FAIL symbols 77/77 latency 22 ...: FAIL timing checks: 6680 violations,
      5132 inside the reset windows in 7 classes, 0 after the synchronized release, 257 problems, 170 s
    make signoff-layout: dfe FAIL

The 257 problems are setup checks on the history SRAM ``u_h1`` that the
simulator reports with a limit of -67 ps, which fits no SDF limit of that
SRAM, so the classifier could not put them to a pin. Nothing in the run
fell after a synchronized release. The classifier is mended in run 48,
which passes this case on this run's netlist.

The layout is run 43's: the DEF (``bf1503f488a4``) and the routed netlist
(``1da383c43c83``) are equal byte for byte, and the GDS record for record
but for the dates of its library and cell records (run 47). The picture
``doc/img/routed.png`` was drawn from that DEF by ``flow/layout_image.tcl`` and scaled to 640 pixels. The density rules (run 45)
and the kit's extra DRC rules (run 47) ran on run 43's GDS. The kit's
extra DRC rules ran beside this run, with the host's out-of-memory
priority set on them, after run 44 had lost its sign-off to the host's
memory.

The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 bench_echo_lags_matched=3
      bench_mbist_cycles=55300 synth_cells=89154 die_area_um2=4.7903e+06
      core_area_um2=4.6932e+06 cell_area_um2=1.9099e+06 wire_length_um=6.3742e+06
      power_mw=104.14 period_ns=8 setup_slack_ns=0.25487 hold_slack_ns=0.085232
      timed_endpoints=92120 exceptions=7 excepted_endpoints=50
    PASS  mutants      2 of 2 items passed, 1314 s   (survivors 11, 19, 24, 96, 99)
    PASS  lvs          12 of 12 items passed, 1561 s
    PASS  ir           2 of 2 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 1684 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1725 s
    PASS  faults       23 of 23 items passed, 675 s
    PASS  record       22 of 22 items passed, 0 s

The record passes against run 34's figures (setup +0.303 ns and hold
+0.089 ns there), since the new layout moves them by less than the
bounds.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.5 (run 41)
     - Release 1.6
   * - setup at slow, sign-off
     - +0.330 ns
     - +0.255 ns
   * - hold at fast, sign-off
     - +0.083 ns
     - +0.085 ns
   * - synthesized cells
     - 89,210
     - 89,154
   * - standard cells placed, without fill and diodes
     - 110,218
     - 111,122
   * - cells with the hold repair's names
     - 2,265
     - 2,938
   * - wire length
     - 6.399 m
     - 6.374 m
   * - power at the workload, in the self-test
     - 104.5 mW, 148.7 mW
     - 104.1 mW, 147.6 mW
   * - static drop at sign-off, ``VDD`` and ``VSS``
     - 0.044%, 0.046%
     - 0.047%, 0.041%
   * - worst transition at slow
     - 0.64 ns
     - 0.72 ns
   * - routed ``clk`` insertion and skew at slow
     - 1.723 to 2.120 ns, 0.397 ns
     - 1.591 to 2.061 ns, 0.470 ns
   * - clock trunk nets off the rule
     - 2 of 620, 0.9 um
     - 3 of 625, 0.3 um

The hold cells were counted after the run by instance name in
``build/dfe/final.v`` (``grep -cE '^ *sg13g2_\S+ +hold[0-9]+ '``), 2,686
buffers and 252 delay cells, the same count giving run 41's 2,265. Their
chains were not traced.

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
     - nine of ten pass; ``mbist_abort`` at slow fails on 257 checks
       that the classifier could not put to a pin (below, and run 48)

The timed netlist runs
----------------------

::

    move at slow: PASS symbols 34102/34102 latency 22 ..., 87 violations, 87 inside the reset windows in 3 classes, 0 after the synchronized release, 5339 s
    move_reset at slow: PASS symbols 16476/16476 latency 22 ..., 197 violations, 197 inside the reset windows in 6 classes, 0 after the synchronized release, 3209 s
    placement at slow: PASS symbols 39264/39264 latency 22 ..., 87 violations, 87 inside the reset windows in 3 classes, 0 after the synchronized release, 6845 s
    workload at slow: PASS symbols 3076/3076 latency 22 ..., 87 violations, 87 inside the reset windows in 3 classes, 0 after the synchronized release, 594 s
    move at fast: PASS symbols 34102/34102 latency 22 ..., 11 violations, 11 inside the reset windows in 2 classes, 0 after the synchronized release, 5027 s
    mbist at slow: PASS symbols 250/250 latency 22 ..., 247 violations, 247 inside the reset windows in 8 classes, 0 after the synchronized release, 185 s
    mbist at fast: PASS symbols 250/250 latency 22 ..., 11 violations, 11 inside the reset windows in 2 classes, 0 after the synchronized release, 173 s
    mbist_abort at slow: FAIL symbols 77/77 latency 22 ...: FAIL timing checks: 6680 violations, 5132 inside the reset windows in 7 classes, 0 after the synchronized release, 257 problems, 170 s
    echo at slow: PASS symbols 33877/33877 latency 22 ..., 87 violations, 87 inside the reset windows in 3 classes, 0 after the synchronized release, 3598 s
    echo at fast: PASS symbols 33877/33877 latency 22 ..., 11 violations, 11 inside the reset windows in 2 classes, 0 after the synchronized release, 3305 s

Every case keeps latency 22 and compares every symbol. The runs find
more violations inside the reset windows than Release 1.5's (87 against 41
in ``move`` at slow, 11 against 0 at fast), and none after a synchronized
release. Why the new layout gives more was not looked into.

Release 1.6 is run 49, at commit 729562e with the mended classifier: the
same layout, every own check passing.
