Run 23: make signoff for Release 1.3
====================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
ce2d177, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, started at 06:54 UTC once the extra DRC run (run 22) had
ended. It rebuilt the block from the RTL to the filled GDS, built the
parasitics, the routed clock reports, the crosstalk reports and the
hand-off views with their read-back, ran the whole sign-off under the
release bars, and then every own check, the eight timed netlist runs
among them. Every part passed: this is Release 1.3.

The layout is run 20's: the DEF has the same SHA-256
(``563f77da475e``), and the GDS (``99ee21d892f3``) holds the same
17,724,888 records as run 20's apart from the dates of its library and
cell records, which a record-by-record comparison that leaves those
dates out showed. ``doc/img/routed.png`` shows this DEF's cells and
macros without wires and fill (``flow/layout_image.tcl``). The density
rules ran beside the sign-off on this GDS (run 24).

The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 bench_mbist_begin_ns=1.1176e+05
      bench_mbist_end_ns=5.5416e+05 bench_mbist_cycles=55300 synth_cells=89111 die_area_um2=4.7912e+06
      core_area_um2=4.694e+06 cell_area_um2=1.9062e+06 wire_length_um=6.3844e+06 power_mw=104.4
      period_ns=8 setup_slack_ns=0.23546 hold_slack_ns=0.07709 timed_endpoints=91958 exceptions=7
      excepted_endpoints=46 max_delays_ns=8 latency_spread_cycles=0
    PASS  ir           2 of 2 items passed, 1110 s
    PASS  lvs          12 of 12 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 1284 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       21 of 21 items passed, 413 s
    PASS  record       21 of 21 items passed, 0 s

Every figure and every check's items equal run 20's; the own checks
before the timed runs printed the same lines as in run 20 (their table
is in ``runs/20-release-1-3-attempt.rst``). In short: setup +0.235 ns at
slow (an SRAM read, ``u_estimator.u_c0.u_macro/A_DOUT[17]``), hold
+0.077 ns at fast, worst transition 0.732 ns, static drop 0.034% and
0.045% at 104.4 mW; the hand-off models bound the flat netlist on every
arc; scan shift through all ten chains in 3,310 cycles; no unknown
output after reset on the RTL or the routed netlist; 61 floorplan checks;
clock insertion at most 2.067 ns and skew 0.391 ns without fill (2.181
and 0.394 ns with it grounded); worst electromigration ratio 0.525 on
nets and 0.223 on the grid; the crosstalk bound met with setup +0.057 ns
and hold +0.0055 ns at its tightest; nine fill guards. The record check
found every figure within its bound of ``runs/signoff.csv`` (run 17), so
the file was not renewed.

Timed netlist runs
------------------

Beside the sign-off, four at a time on one thread each::

    move at slow: PASS symbols 34102/34102 latency 22 annotation [108986 of 108986 cells,
      426662 of 426662 paths, 284414 of 284486 wires, 286280 of 286280 checks], 112 violations,
      112 inside the reset windows in 4 classes, 0 after the synchronized release, 3329 s
    move_reset at slow: PASS symbols 16476/16476 latency 22 ..., 295 violations,
      295 inside the reset windows in 8 classes, 0 after the synchronized release, 2059 s
    placement at slow: PASS symbols 39264/39264 latency 22 ..., 112 violations,
      112 inside the reset windows in 4 classes, 0 after the synchronized release, 4276 s
    workload at slow: PASS symbols 3076/3076 latency 22 ..., 112 violations,
      112 inside the reset windows in 4 classes, 0 after the synchronized release, 551 s
    move at fast: PASS symbols 34102/34102 latency 22 ..., 0 violations, 2969 s
    mbist at slow: PASS symbols 250/250 latency 22 ..., 251 violations,
      251 inside the reset windows in 11 classes, 0 after the synchronized release, 113 s
    mbist at fast: PASS symbols 250/250 latency 22 ..., 0 violations, 110 s
    mbist_abort at slow: PASS symbols 77/77 latency 22 ..., 2534 violations,
      2534 inside the reset windows in 8 classes, 0 after the synchronized release, 100 s
    PASS netlist simulation: 8 cases

The annotation line is the same in every case (at fast 286,279 checks).
Every case compared all its symbols with latency 22. The classes at
slow are setup at power-on (``sg13g2_sdfrbpq_1`` D 8, SCD 102,
``sg13g2_sdfrbpq_2`` SCD 1, ``sg13g2_slgcp_1`` GATE 1, in every slow
case), setup after an ``rst_n`` assertion in the cases that assert it,
and in ``mbist`` the self-test's class: setup at D of 19
``sg13g2_sdfrbpq_1`` and one ``sg13g2_sdfrbpq_2`` at the first edge of
the hold (run 20 says why it is harmless). One violation each in
``mbist`` and ``mbist_abort`` is classed under ``D/SCD``, inside its
``rst_n`` window. Nothing at the fast corner. The last line of ``make
signoff`` was ``make signoff: sign-off and own checks pass`` (exit 0),
at 08:48 UTC.

Hand-off
--------

The views of this run are those that ``doc/integration.rst`` gives
(insertion, slack of the delivered views, model margins and port
figures): ``check-handoff`` printed the same lines as in run 20.
