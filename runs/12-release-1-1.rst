Run 12: make signoff for release 1.1
====================================

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
b625feb, with ``build/`` linked to an empty folder and an empty ``HOME``,
eight threads, 93 minutes in all (most of it the timed netlist runs). It
rebuilt the block from the RTL to GDS, built the extracted parasitics, the
routed clock reports and the hand-off views with their read-back, ran the
whole sign-off under the release bars, and then every own check. The
layout is run 9's: the DEF (SHA-256 ``45e6e729893b``) and the routed
netlist (``8a366430``) are byte for byte those of runs 9 to 11, so the
picture ``doc/img/routed.png`` is this layout too.

The last line of ``make signoff`` was ``make signoff: sign-off and own
checks pass``. The sign-off's verdict::

    SIGNOFF PASS dfe: 31 passed; not applicable: frozen, rebuilt, levels
    figures: bench_latency_cycles=22 bench_symbol_cycles=11 synth_cells=85453
      die_area_um2=4.7454e+06 core_area_um2=4.6487e+06 cell_area_um2=1.8396e+06
      wire_length_um=5.5427e+06 power_mw=102.29 period_ns=8 setup_slack_ns=0.28253
      hold_slack_ns=0.07465 timed_endpoints=88652 exceptions=7
      excepted_endpoints=46 max_delays_ns=8 latency_spread_cycles=0
    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 275 s
    PASS  crossings    10 of 10 items passed, 282 s
    PASS  slack        36 of 36 items passed, 285 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  lvs          12 of 12 items passed, 1223 s
    PASS  drc          3 of 3 items passed, 1259 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       16 of 16 items passed, 614 s
    PASS  record       18 of 18 items passed, 0 s

From its reports: worst transition 0.638 ns at slow (limit 0.8), worst
SRAM output load 52.3 fF (limit 64), static drop 0.053% on ``VDD``
(0.641 mV) and 0.040% on ``VSS`` (0.485 mV) with the chip's 435 and 396
TopMetal2 crossings as sources. The lock check ran against the locked
limits and passed, and the record check found all 18 figures of
``runs/signoff.csv`` (run 10) within their bounds.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-handoff`` (built before the sign-off)
     - the abstract placed and routed in a top (170 of 170 signal nets,
       1,013 ``VDD`` and 1,044 ``VSS`` TopMetal2 vias, no violation); the
       delivered netlist, SPEF and SDC give setup +0.282 ns at slow and
       hold +0.074 ns at fast; the models against the flat netlist within
       0.6 ps on setup and hold and 2.3 ps on early clock-to-output; late
       clock-to-output up to 14.7 ps long at slow and 38.8 ps short at
       fast (the grade's clock derate, ``doc/integration.rst``)
   * - ``scan-sim``
     - 10 chains of 1,589 to 1,590 flops, one lockup latch, a pattern
       through all in 3,244 cycles
   * - ``reset-sim``
     - no unknown control output after reset, on the RTL and the routed
       netlist
   * - ``check-floorplan``
     - 51 passed, among them the grid's layers (Metal1 rails; 46 Metal5
       straps of 2.0 um and 73 TopMetal1 straps of 5.0 um, each net every
       75.6 um)
   * - ``check-route``
     - no router violation; 106,457 nets routed and joined; 531,860
       supply pins on their nets and grid; tree-stage insertion 2.096 to
       2.494 ns, skew 0.398 ns at slow; flow setup +0.28 ns after the
       routed repair; trunk rule listed (``clock_trunk_layers``: 1 of 651
       trunk nets, 0.1 um of wire)
   * - ``check-clock``
     - routed and extracted: slow 2.255 to 2.703 ns, skew 0.447 ns; fast
       0.923 to 1.146 ns, skew 0.223 ns (both trees and the SRAM clock
       pins)
   * - ``check-sources``
     - the committed feed points equal those of the routed design
   * - ``netlist-sim``
     - five cases on the routed netlist, all passed (below)

The timed netlist runs, four at a time on one thread each::

    move at slow: PASS symbols 34102/34102 latency 22 annotation [102929 of 102929
      cells, 410009 of 410009 paths, 272832 of 272902 wires, 280705 of 280705 checks],
      674 violations, 674 inside the reset windows in 6 classes, 0 after the
      synchronized release, 3907 s
    move_reset at slow: PASS symbols 16476/16476 latency 22 ..., 693 violations,
      693 inside the reset windows in 8 classes, 0 after the synchronized release, 2429 s
    placement at slow: PASS symbols 39264/39264 latency 22 ..., 674 violations,
      674 inside the reset windows in 6 classes, 0 after the synchronized release, 4964 s
    workload at slow: PASS symbols 3076/3076 latency 22 ..., 674 violations,
      674 inside the reset windows in 6 classes, 0 after the synchronized release, 548 s
    move at fast: PASS symbols 34102/34102 latency 22 ..., 280703 of 280703 checks],
      0 violations, 0 inside the reset windows in 0 classes, 0 after the
      synchronized release, 3529 s
    PASS netlist simulation: 5 cases

The classes are those of run 11, count for count: at power-on, setup at
``sdfrbpq_1`` D 165, SCD 469, SCE 29 and at ``sdfrbpq_2`` D 5, SCD 3,
SCE 3 in each slow case; after the ``rst_n`` assertion in ``move_reset``,
setup at D of 18 ``sdfrbpq_1`` and one ``sdfrbpq_2``. Run 11 says why each
is harmless.

What release 1.1 adds to 1.0
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - at release 1.1
     - run
   * - clock trunk rule
     - 1 of 651 trunk nets keeps 0.09 um of default-width Metal5 at a via
       (1.0: 249 nets, 2.7 mm); listed after three recorded attempts
     - 9, 12
   * - grid
     - Metal5 core straps (2.0 um, each net every 75.6 um, five TopVia1
       cuts a crossing) across the TopMetal1 straps; the floorplan check
       holds the layers; drop 0.053% and 0.040%
     - 9, 12
   * - clocks at the pins
     - clk to aclk within 0.1 ns, timed in both modes; one insertion
       figure per corner, equal to the models'
     - 9, 12
   * - flow timer
     - flow +0.28 ns setup at slow and +0.07 ns hold at fast after the
       routed repair, sign-off +0.283 and +0.075
     - 9, 12
   * - test ports
     - ``scan_en`` timed in shift mode with arcs in the shift models,
       both test ports buffered; 90 input antenna diodes
     - 9, 12
   * - extra DRC rules
     - 862 rules, 0 markers on this layout
     - 9
   * - surviving mutants
     - proofs and the readback bench in ``tests/mutants``,
       ``make mutant-proofs`` in CI
     - 6, 10
   * - timed netlist runs
     - every timing-check violation classed, none after a synchronized
       release; ``move`` at the fast corner
     - 11, 12

Kept from 1.0: setup +0.283 ns at slow (1.0: +0.182), hold +0.075 ns at
fast (+0.050), worst data transition 0.64 ns (0.63), insertion at most
2.703 ns and skew at most 0.447 ns (limits 3.0 and 0.6), the die
(4.7454 mm2), ten chains, 22 cycles of latency.

Beside the run
--------------

A stricter copy of the kit's antenna deck, in which a diode counts only
where the net's own lower metal joins it (made at run time from the
installed deck, not committed), ran on this release's GDS in 33 minutes
on one core and gave no marker. It was not tried on a planted fault, so
it is no check of the project's; it is noted here only as a run that was
made.

Not run
-------

The kit's extra DRC rules and the metal density rules were not run in
this release run (the extra rules were run on the same layout in run 9;
density never). No typical corner is simulated on the netlist. The RTL is
unchanged since its freeze at c02743e.
