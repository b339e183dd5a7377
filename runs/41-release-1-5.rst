Run 41: Release 1.5
===================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
ef720ef, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 09:29 to 11:59 UTC. It built the mended RTL to the
filled GDS, wrote the parasitics, clock and crosstalk reports and the
hand-off views with their read-back, ran the whole sign-off under the
release bars with the ten timed netlist runs beside it, and then every
own check. ``make signoff`` ended with::

    make signoff-layout: dfe sign-off and own checks pass

ef720ef differs from run 38's commit only in the classifier of the timed
netlist runs (run 40) and in documents. The layout is run 38's: the DEF
(``b2427d36ed5d``) and the routed netlist (``5d92228478d0``) are equal
byte for byte, and the GDS record for record but for the dates of its
library and cell records (run 42). Every figure below equals run 38's.
The picture ``doc/img/routed.png`` was drawn from that DEF in run 38. The
density rules (run 39) and the kit's extra DRC rules (run 42) ran on run
38's GDS.

The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 bench_echo_lags_matched=3
      bench_mbist_cycles=55300 synth_cells=89210 die_area_um2=4.7903e+06
      core_area_um2=4.6932e+06 cell_area_um2=1.9043e+06 wire_length_um=6.3993e+06
      power_mw=104.5 period_ns=8 setup_slack_ns=0.3296 hold_slack_ns=0.083008
      timed_endpoints=92120 exceptions=7 excepted_endpoints=50
    PASS  mutants      2 of 2 items passed, 1345 s   (survivors 11, 19, 24, 96, 99)
    PASS  lvs          12 of 12 items passed, 1543 s
    PASS  ir           2 of 2 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 1662 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1680 s
    PASS  faults       23 of 23 items passed, 525 s
    PASS  record       22 of 22 items passed, 0 s

Setup is +0.330 ns at slow and hold +0.083 ns at fast.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-handoff``
     - the abstract routed in a small top (173 of 173 nets, 1,041 and
       1,044 vias to the TopMetal2 straps), and the models bound the flat
       netlist on every arc by 0.7 to 31.5 ps (the hold arc of
       ``s_axil_bready`` at slow, 0.3 ns edges, the largest)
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
     - no router violation, every net routed and joined, two
       trunk nets with 0.9 um off the rule (``signoff/pending``)
   * - ``check-clock``
     - 1.723 to 2.120 ns and 0.397 ns skew at slow, 0.759 to 0.923 ns and
       0.164 ns at fast
   * - ``check-sources``
     - the feed points of ``signoff/dfe.sources.toml``
   * - ``check-em``
     - worst ratio 0.522 (``clknet_4_0_0_clk`` on Metal1)
   * - ``check-crosstalk``
     - delivered parasitics: setup +0.227 ns, hold +0.068 ns; with the
       fill: +0.129 and +0.071 ns; late with the fill against early
       without: +0.071 ns at slow, hold +0.048 ns in shift and +0.065 ns
       functional at fast
   * - ``power-em``, ``power-em-fault``
     - drop 0.063% and 0.061% at slow in the layout tool, grid ratio 0.22
       at most; the planted single crossing fails as it must
   * - ``power-mbist``
     - 148.7 mW with all ten SRAMs in the self-test; drop 0.051% and
       0.059% at sign-off, 0.079% and 0.095% (slow) and 0.082% and 0.098%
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

::

    move at slow: PASS symbols 34102/34102 latency 22 ..., 41 violations, 41 inside the reset windows in 2 classes, 0 after the synchronized release, 4460 s
    move_reset at slow: PASS symbols 16476/16476 latency 22 ..., 164 violations, 164 inside the reset windows in 7 classes, 0 after the synchronized release, 2830 s
    placement at slow: PASS symbols 39264/39264 latency 22 ..., 41 violations, 41 inside the reset windows in 2 classes, 0 after the synchronized release, 5787 s
    workload at slow: PASS symbols 3076/3076 latency 22 ..., 41 violations, 41 inside the reset windows in 2 classes, 0 after the synchronized release, 787 s
    move at fast: PASS symbols 34102/34102 latency 22 ..., 0 violations, 0 inside the reset windows in 0 classes, 0 after the synchronized release, 4260 s
    mbist at slow: PASS symbols 250/250 latency 22 ..., 176 violations, 176 inside the reset windows in 9 classes, 0 after the synchronized release, 281 s
    mbist at fast: PASS symbols 250/250 latency 22 ..., 0 violations, 0 inside the reset windows in 0 classes, 0 after the synchronized release, 246 s
    mbist_abort at slow: PASS symbols 77/77 latency 22 ..., 923 violations, 923 inside the reset windows in 8 classes, 0 after the synchronized release, 211 s
    echo at slow: PASS symbols 33877/33877 latency 22 ..., 41 violations, 41 inside the reset windows in 2 classes, 0 after the synchronized release, 2557 s
    echo at fast: PASS symbols 33877/33877 latency 22 ..., 0 violations, 0 inside the reset windows in 0 classes, 0 after the synchronized release, 2329 s

Each run annotated 107,932 of 107,932 cells, 426,552 of 426,552 paths,
every timing check (286,994 at slow, 286,993 at fast) and 283,400 of
283,472 wires. ``mbist_abort`` at slow sorts its 923 violations into the
same 8 classes as run 40.

Hold buffers
------------

Counted after the run on its routed netlist (``build/dfe/final.v``), by
instance name, with a short script that was not kept: 2,265 cells carry
the hold repair's names (2,021 buffers and 244 delay cells), in 1,765
chains. 1,244 chains end only at scan data inputs (SCD), 11 at SCD and D,
139 at flip-flop data inputs, 282 at SRAM inputs (195 of them ``A_DIN``)
and 87 in other logic. On the Release 1.3 layout the route stages had
added about 3,300 (run 25).
