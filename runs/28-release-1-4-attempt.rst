Run 28: the first Release 1.4 attempt
=====================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
8c45046, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, from 12:13 UTC. It rebuilt Release 1.3's layout from the
RTL, checked it, applied the ECO, built the ECO's GDS, parasitics, clock
and crosstalk reports and hand-off views, ran the whole ``dfe-eco1``
sign-off under the release bars with the ten timed netlist runs beside it,
and then every own check. Every part passed but one own check,
``power-mbist``, whose target named the self-test's bench run as
``case=mbist``; in the ECO's bench the run is ``case=mbist,cases=``,
because every run carries the folder of the copy's cases. Commit 45d7908
names it so, and run 31 repeats the release.

The base and the ECO::

    PASS base DEF 563f77da475eb7684e84d633b0d42f2d94097794e5a7196904af52e52200a155 is release 1.3's
    registers changed: 3
    cells added: 12
    cells swept: 12
    eco: after the first routing, worst setup 0.0568 ns, worst hold 0.0543 ns at the bound with the fill
    router violations: 0

The ECO's DEF equals run 27's byte for byte, and its GDS has the same
records as run 27's apart from dates (``c96ed6b99682`` over 17,725,641
records). The sign-off::

    SIGNOFF PASS dfe-eco1: 32 passed; not applicable: rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 bench_echo_lags_matched=3
      synth_cells=89256 die_area_um2=4.7912e+06 core_area_um2=4.694e+06 cell_area_um2=1.9062e+06
      wire_length_um=6.3847e+06 power_mw=103.91 period_ns=8 setup_slack_ns=0.23546
      hold_slack_ns=0.07709 timed_endpoints=91958 exceptions=7 excepted_endpoints=46
    PASS  mutants      2 of 2 items passed, 791 s   (survivors 11, 19, 92, 95, 98)
    PASS  frozen       7 of 7 items passed, 816 s   (placement: frozen.except allows 12 changes)
    PASS  ir           2 of 2 items passed, 1409 s  (VDD 0.0335%, VSS 0.0449%)
    PASS  lvs          12 of 12 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1651 s
    PASS  rtl          7 of 7 items passed, 1681 s
    PASS  goals        7 of 7 items passed          (cells_added 12, cells_moved 0, bench_echo_lags_matched 3)
    PASS  faults       23 of 23 items passed, 511 s
    PASS  record       22 of 22 items passed

The failing own check::

    ERROR power        0 of 1 items passed, 158 s
            error run: power.workload is plusargs, or one of the bench's runs: case=workload,cases=, ...
    FAIL make power-mbist

The configuration that the target writes was tried by hand with the run's
right name in the working build before run 31 started: the self-test's
power came out at 147.33 mW, as in Release 1.3. The density rules ran
beside this run (run 29), and the extra DRC rules on the same layout
before it (run 30).
