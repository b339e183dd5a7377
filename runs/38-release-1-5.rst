Run 38: the Release 1.5 candidate
=================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
313e06a, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 05:39 UTC. It built the mended RTL to the filled GDS
(DEF ``b2427d36ed5d``), wrote the parasitics, clock and crosstalk reports
and the hand-off views with their read-back, ran the whole sign-off under
the release bars with the ten timed netlist runs beside it, and then
every own check. The sign-off passed and every own check passed but one,
the timed netlist run of ``mbist_abort`` at slow, so ``make signoff``
failed at 07:58 UTC and the commit is a candidate, not a release. The
density rules ran on the same GDS (run 39).

The layout differs from run 37's from the scan stitch on. Every chain now
ends on a flip-flop with a reset::

    scan stitch: chain 2 has 1627 flops, ends on u_input.shift$_DFF_PN0_
    scan stitch: chain 4 has 1627 flops, ends on u_slicer.m_axis_tvalid$_DFF_PN0_
    scan stitch: 16267 flops in 10 chains, 1 lockup latches

The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 bench_echo_lags_matched=3
      synth_cells=89210 die_area_um2=4.7903e+06 core_area_um2=4.6932e+06 cell_area_um2=1.9043e+06
      wire_length_um=6.3993e+06 power_mw=104.5 period_ns=8 setup_slack_ns=0.3296
      hold_slack_ns=0.083008 timed_endpoints=92120 exceptions=7 excepted_endpoints=50
    PASS  mutants      2 of 2 items passed, 1187 s   (27 of 30, 18 of 20; survivors 11, 19, 24, 96, 99)
    PASS  ir           2 of 2 items passed, 1350 s   (VDD 0.044%, VSS 0.046%)
    PASS  lvs          12 of 12 items passed, 1411 s
    PASS  rtl          7 of 7 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 1553 s
    PASS  faults       23 of 23 items passed, 519 s
    PASS  record       22 of 22 items passed

Setup is +0.330 ns at slow and hold +0.083 ns at fast. The record passes
against run 34's figures (setup +0.303 ns and hold +0.089 ns there), since
the change from the scan stitch on moves them by less than the bounds.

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
       trunk nets with 0.9 um off the rule (``signoff/pending``, rewritten
       for this layout after the run)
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
     - nine of ten pass; ``mbist_abort`` at slow fails (below)

Release 1.5's own sign-off records the same figures as run 34 within the
record's bounds, so ``runs/signoff.csv`` was not written again.

The timed netlist runs
----------------------

::

    workload at slow: PASS symbols 3076/3076 latency 22 ..., 41 violations, 41 inside the reset win(dows)
    move at fast: PASS symbols 34102/34102 latency 22 ..., 0 violations
    mbist at slow: PASS symbols 250/250 latency 22 ..., 176 violations, 176 inside the reset window(s)
    echo at slow: PASS symbols 33877/33877 latency 22 ..., 41 violations, 41 inside the reset windows
    echo at fast: PASS symbols 33877/33877 latency 22 ..., 0 violations
    mbist_abort at slow: FAIL symbols 77/77 latency 22 ...: FAIL timing checks: 923 violations, 532 inside the reset windows in 6 classes, 0 after the synchronized release, 256 problems, 158 s

``move``, ``move_reset`` and ``placement`` at slow and ``mbist`` at fast
passed as well. In ``mbist_abort``, ``rst_n`` falls in every cycle of
the self-test's first element and in the cycles either side, 258 times.
The bench passed (every symbol, latency 22), and no violation falls after
a synchronized release. The classifier could not assign 256 violations to
a pin: setup checks with a limit of 0 ps on the history SRAMs
``u_history.u_h0`` and ``u_h1``, which match no pin of the SDF::

    problem: $setup at 669517930 ps on u_history.u_h0.u_macro (RM_IHPSG13_2P_512x16_c2_bm_bist): limit 0 ps fits pins [] of the SDF, the trace shows none of them changing

and setup checks on the self-test's history address register
``u_mbist.u_history.address[0]``, whose pin the SDF leaves open between D
and SCD. The classifier asks for a pin trace only when nothing else
fails, so that trace did not run. In Release 1.4 the same case sorted all
2,534 of its violations into the reset windows (run 31). Run 37's layout,
which differs from this one from the scan stitch on, gave the same kind
of failure (2,142 violations, 640 problems). The cause was not found
before the session's end, and no further release run was possible.

The cause was found after this run: the classifier did not match the
simulator's limit of 0 to the SRAMs' negative SDF limits (run 40).
