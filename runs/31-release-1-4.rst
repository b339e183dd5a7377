Run 31: make signoff for Release 1.4
====================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
45d7908, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 13:43 UTC. It rebuilt Release 1.3's layout from the
RTL and held its DEF to run 23's, applied the ECO, built the ECO's filled
GDS, parasitics, clock and crosstalk reports and hand-off views with their
read-back, ran the whole ``dfe-eco1`` sign-off under the release bars
with the ten timed netlist runs beside it, and then every own check on the
ECO's layout. Every part passed: this is Release 1.4. The density rules
ran beside it on the same GDS (run 32).

The base and the ECO::

    PASS base DEF 563f77da475eb7684e84d633b0d42f2d94097794e5a7196904af52e52200a155 is release 1.3's
    registers changed: 3
    cells added: 12
    cells swept: 12
    eco: after the first routing, worst setup 0.0568 ns, worst hold 0.0543 ns at the bound with the fill
    router violations: 0
    antenna violations: 0

Since the base DEF is run 23's byte for byte, Release 1.3's own sign-off
stands on run 23, and ``make signoff`` did not run it again. The ECO's DEF
(``13be2ce4859a``) equals runs 27's and 28's, and its GDS
(``08d0cf607002``) holds their records apart from dates (``c96ed6b99682``
over 17,725,641 records), so the extra DRC rules of run 30 and the
picture (``doc/img/routed.png``, ``doc/img/eco.png``) are of this layout.

The sign-off's verdict::

    SIGNOFF PASS dfe-eco1: 32 passed; not applicable: rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 bench_echo_lags_matched=3
      synth_cells=89256 die_area_um2=4.7912e+06 core_area_um2=4.694e+06 cell_area_um2=1.9062e+06
      wire_length_um=6.3847e+06 power_mw=103.91 period_ns=8 setup_slack_ns=0.23546
      hold_slack_ns=0.07709 timed_endpoints=91958 exceptions=7 excepted_endpoints=46
    PASS  frozen       7 of 7 items passed, 992 s
            note: placement: frozen.except allows 12 changes
    PASS  mutants      2 of 2 items passed, 1063 s   (28 of 30, 17 of 20; survivors 11, 19, 92, 95, 98)
    PASS  ir           2 of 2 items passed, 1455 s   (VDD 0.0335%, VSS 0.0449%)
    PASS  lvs          12 of 12 items passed, 1578 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  rtl          7 of 7 items passed, 1692 s
    PASS  goals        7 of 7 items passed           (cells_added 12, cells_moved 0, bench_echo_lags_matched 3)
    PASS  faults       23 of 23 items passed, 474 s
    PASS  record       22 of 22 items passed

Setup is +0.235 ns at slow (an SRAM read,
``u_estimator.u_c0.u_macro/A_DOUT[17]``) and hold +0.077 ns at fast, as
in Release 1.3: the ECO's gates lie off every worst path. The frozen
check found ports, pins, pin order, outline and clock tree unchanged and
no start cell moved, with the twelve swept gates under ``except``; its
figures are ``cells_added=12 cells_removed=12 cells_resized=0
cells_moved=0 nets_rerouted=41``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-handoff``
     - the views of the ECO's database; the abstract routed in a small
       top (173 of 173 nets, 1,041 and 1,044 vias to the TopMetal2
       straps), and the models bound the flat netlist on every arc by
       0.7 to 25.6 ps
   * - ``scan-sim``
     - ten chains, 3,310 cycles
   * - ``reset-sim``
     - no unknown control output after reset, on the patched RTL and the
       ECO's netlist
   * - ``check-floorplan``
     - 61 checks on the routed DEF
   * - ``check-route``
     - no router violation or antenna in the ECO stage, its worst setup
       +0.06 ns, every net routed and joined, the same three trunk nets
       with 2.0 um off the rule as Release 1.3
   * - ``check-clock``
     - 1.676 to 2.067 ns and 0.391 ns at slow, 0.742 to 0.930 ns at fast
   * - ``check-sources``, ``check-em``
     - feed points as committed; worst net ratio 0.525
       (``clknet_leaf_2_clk``)
   * - ``check-crosstalk``
     - setup +0.057 ns (func, slow) and hold +0.0055 ns (shift, fast) at
       the bound with the fill on the late side
   * - ``power-em``, ``power-em-fault``
     - drop 0.067% and 0.062% at slow, grid ratio 0.223 at fast; the
       planted single feed fails
   * - ``fill-guards``
     - 9 of 9
   * - ``power-mbist``
     - 147.33 mW; drop 0.053% and 0.089% at sign-off, 0.075% and 0.098%
       in the layout tool; grid ratio 0.374 at fast
   * - ``equivalence``
     - the ECO's routed netlist equal to the patched RTL
   * - ``netlist-sim``
     - ten cases passing, six at a time on one thread each (below)

Not run in this run: Release 1.3's own sign-off (the base DEF is run
23's), the extra DRC rules (run 30, same records), and the density rules
(run 32, beside it).

Timed netlist runs
------------------

Beside the sign-off, six at a time::

    move at slow: PASS symbols 34102/34102 latency 22 112 violations, 112 inside the reset windows in 4 classes, 0 after the synchronized release, 4095 s
    move_reset at slow: PASS symbols 16476/16476 latency 22 292 violations, 292 inside the reset windows in 8 classes, 0 after the synchronized release, 2677 s
    placement at slow: PASS symbols 39264/39264 latency 22 112 violations, 112 inside the reset windows in 4 classes, 0 after the synchronized release, 5200 s
    workload at slow: PASS symbols 3076/3076 latency 22 112 violations, 112 inside the reset windows in 4 classes, 0 after the synchronized release, 716 s
    move at fast: PASS symbols 34102/34102 latency 22 0 violations, 3944 s
    mbist at slow: PASS symbols 250/250 latency 22 251 violations, 251 inside the reset windows in 11 classes, 0 after the synchronized release, 172 s
    mbist at fast: PASS symbols 250/250 latency 22 0 violations, 401 s
    mbist_abort at slow: PASS symbols 77/77 latency 22 2534 violations, 2534 inside the reset windows in 8 classes, 0 after the synchronized release, 218 s
    echo at slow: PASS symbols 33877/33877 latency 22 112 violations, 112 inside the reset windows in 4 classes, 0 after the synchronized release, 2377 s
    echo at fast: PASS symbols 33877/33877 latency 22 0 violations, 2239 s
    PASS netlist simulation: 10 cases

Both ``echo`` runs print ``FIGURE echo_lags_matched 3``: on the routed
netlist, at the slow corner's delays and at the fast corner's minimum
ones, the placement moves clusters onto all three echoes. Every
annotation is complete as in run 23. The classes are those of run 23;
``move_reset`` counts 292 violations at power-on and after its
``rst_n`` assertions where run 23 counted 295, since its case was
regenerated with the new sequence. ``make signoff`` ended::

    make signoff-layout: dfe-eco1 sign-off and own checks pass
    make signoff: sign-off and own checks pass

in 126 minutes.
